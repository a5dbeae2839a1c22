# mutant 91 of release 1.2: the access result gate of the crossing held open, against the original crossing
RESULT_GATE := build/checks/result_gate
RESULT_GATE_LIMIT := 600
RESULT_GATE_FILES := tests/formal/result_gate_miter.sby tests/formal/result_gate_miter.sv tests/formal/initial_step.v \
  tests/formal/clock_gate_cell.sv tests/formal/result_gate_mutant.patch rtl/hds_pkg.sv rtl/hds_sync.sv \
  rtl/hds_clock_gate.sv rtl/hds_apb_regs.sv rtl/hds_cdc.sv
RESULT_GATE_FAULT := tests/faults/result_gate_finish_dropped.patch

# folder, patch
define result_gate_copy
	@rm -rf $(1)
	@mkdir -p $(1)/src
	@cp --parents rtl/hds_cdc.sv $(1)/src/
	@patch -s -p1 -d $(1)/src < $(2) || { echo "$(2) does not apply"; exit 1; }
	@sed -i 's/^module hds_cdc$$/module hds_cdc_mutant/' $(1)/src/rtl/hds_cdc.sv
	@grep -q '^module hds_cdc_mutant$$' $(1)/src/rtl/hds_cdc.sv || { echo "the crossing's module line was not found"; exit 1; }
endef

# folder, tasks; each task leaves its log and prints its time and result
define result_gate_tasks
	@for task in $(2); do \
	  start=$$(date +%s); \
	  RESULT_GATE_COPY=$(1)/src/rtl/hds_cdc.sv timeout $(RESULT_GATE_LIMIT) \
	    sby -f -d $(1)/$$task tests/formal/result_gate_miter.sby $$task > $(1)/$$task.log 2>&1; \
	  printf '%-14s %4d s  %s\n' $$task $$(( $$(date +%s) - start )) "$$(grep -m1 -o 'DONE (.*' $(1)/$$task.log || echo 'no result')"; \
	done
endef

.PHONY: prove-result-gate prove-result-gate-selftest

# Both miters are proved by k-induction, and each must reach a read that returns data.
prove-result-gate: $(RESULT_GATE_FILES)
	@echo "access result gate proof"
	$(call result_gate_copy,$(RESULT_GATE)/mutant,tests/formal/result_gate_mutant.patch)
	$(call result_gate_tasks,$(RESULT_GATE)/mutant,crossing apb crossing_reach apb_reach)
	@status=0; for task in crossing apb; do \
	  log=$(RESULT_GATE)/mutant/$$task.log; \
	  if grep -q 'DONE (PASS, rc=0)' $$log && grep -q 'summary: successful proof by k-induction' $$log; then \
	    echo "$$task: $$(grep 'Trying induction in step' $$log | tail -1 | grep -o 'step [0-9]*'), $$(grep -o 'Temporal induction successful' $$log)"; \
	  else tail -20 $$log; echo "$$task: proof failed or did not finish"; status=1; fi; \
	done; \
	for task in crossing_reach apb_reach; do \
	  log=$(RESULT_GATE)/mutant/$$task.log; \
	  if grep -q 'DONE (PASS, rc=0)' $$log && grep -q 'reached cover statement' $$log; then \
	    echo "$$task: $$(grep -m1 -o 'reached cover statement.*' $$log)"; \
	  else tail -20 $$log; echo "$$task: the read was not reached"; status=1; fi; \
	done; exit $$status

# The faulty copy must leave the induction undecided and end in a counterexample of pdr at an output.
prove-result-gate-selftest: prove-result-gate $(RESULT_GATE_FAULT)
	@echo "access result gate proof on a faulty copy of the crossing"
	$(call result_gate_copy,$(RESULT_GATE)/selftest,$(RESULT_GATE_FAULT))
	$(call result_gate_tasks,$(RESULT_GATE)/selftest,crossing apb crossing_pdr apb_pdr)
	@status=0; for task in crossing apb; do \
	  log=$(RESULT_GATE)/selftest/$$task.log; \
	  if grep -Eq 'DONE \((UNKNOWN, rc=4|FAIL, rc=2)\)' $$log && grep -q 'failed assertion' $$log; then \
	    echo "$$task: not proved, $$(grep -m1 -o 'failed assertion.*' $$log)"; \
	  else tail -20 $$log; echo "$$task: not caught: $(RESULT_GATE_FAULT)"; status=1; fi; \
	done; \
	for task in crossing_pdr apb_pdr; do \
	  log=$(RESULT_GATE)/selftest/$$task.log; \
	  if grep -q 'DONE (FAIL, rc=2)' $$log \
	    && grep -Eq 'failed assertion result_gate_(apb_)?miter\.same_(done|err|rdata|pready|pslverr|prdata) ' $$log; then \
	    echo "caught: $$(grep -m1 -Eo 'failed assertion result_gate_(apb_)?miter\.same_.*' $$log)"; \
	  else tail -20 $$log; echo "$$task: not caught: $(RESULT_GATE_FAULT)"; status=1; fi; \
	done; exit $$status
