# survivor 18 of release 1.4: the profile write enable of channel 3 held at 1, against the original channel
PROFILE_WRITE := build/checks/profile_write
PROFILE_WRITE_LIMIT := 600
PROFILE_WRITE_FILES := tests/formal/profile_write_miter.sby tests/formal/profile_write_miter.sv tests/formal/initial_step.v \
  tests/formal/RM_IHPSG13_2P_512x32_one_word.sv tests/formal/clock_gate_cell.sv tests/formal/profile_write_mutant.patch \
  rtl/hds_pkg.sv rtl/hds_sync.sv rtl/hds_reset_sync.sv rtl/hds_clock_gate.sv rtl/hds_sram_2p_512x32.sv \
  rtl/hds_bist_collar.sv rtl/hds_run_builder.sv rtl/hds_channel.sv
PROFILE_WRITE_FAULT := tests/faults/profile_sweep_write_dropped.patch

# Folder, patch. The reader does not take the run builder's concurrent assertion on run_pop, which the miter ties
# low, so the run builder is read from a copy without that line.
define profile_write_copy
	@rm -rf $(1)
	@mkdir -p $(1)/src
	@cp --parents rtl/hds_channel.sv $(1)/src/
	@patch -s -p1 -d $(1)/src < $(2) || { echo "$(2) does not apply"; exit 1; }
	@sed -i 's/^module hds_channel$$/module hds_channel_mutant/' $(1)/src/rtl/hds_channel.sv
	@grep -q '^module hds_channel_mutant$$' $(1)/src/rtl/hds_channel.sv || { echo "the channel's module line was not found"; exit 1; }
	@grep -v '^  assert property (@(posedge clk) run_pop |-> run_avail);$$' rtl/hds_run_builder.sv > $(1)/src/hds_run_builder.sv
	@test $$(( $$(wc -l < rtl/hds_run_builder.sv) - $$(wc -l < $(1)/src/hds_run_builder.sv) )) -eq 1 \
	  || { echo "the run builder's assertion on run_pop was not found once"; exit 1; }
endef

# folder, tasks; each task leaves its log and prints its time and result
define profile_write_tasks
	@for task in $(2); do \
	  start=$$(date +%s); \
	  PROFILE_WRITE_COPY=$(1)/src/rtl/hds_channel.sv PROFILE_WRITE_SEQUENCER=$(1)/src/hds_run_builder.sv \
	    timeout $(PROFILE_WRITE_LIMIT) sby -f -d $(1)/$$task tests/formal/profile_write_miter.sby $$task > $(1)/$$task.log 2>&1; \
	  printf '%-14s %4d s  %s\n' $$task $$(( $$(date +%s) - start )) "$$(grep -m1 -o 'DONE (.*' $(1)/$$task.log || echo 'no result')"; \
	done
endef

.PHONY: prove-profile-write prove-profile-write-selftest

# The miter is proved by k-induction, and a bounded search must reach a taken set above its MINRES and a taken
# read that met the mutant's extra write, both after the clear sweep.
prove-profile-write: $(PROFILE_WRITE_FILES)
	@echo "profile write proof"
	$(call profile_write_copy,$(PROFILE_WRITE)/mutant,tests/formal/profile_write_mutant.patch)
	$(call profile_write_tasks,$(PROFILE_WRITE)/mutant,proof reach_above reach_rewrite)
	@status=0; log=$(PROFILE_WRITE)/mutant/proof.log; \
	if grep -q 'DONE (PASS, rc=0)' $$log && grep -q 'summary: successful proof by k-induction' $$log; then \
	  echo "proof: $$(grep -o 'Temporal induction successful' $$log)"; \
	else tail -20 $$log; echo "proof: failed or did not finish"; status=1; fi; \
	for task in reach_above reach_rewrite; do \
	  log=$(PROFILE_WRITE)/mutant/$$task.log; \
	  if grep -q 'DONE (FAIL, rc=2)' $$log && grep -q "failed assertion profile_write_miter\.$$task " $$log; then \
	    echo "$$task: reached at $$(grep -m1 -o 'step [0-9]*$$' $$log)"; \
	  else tail -20 $$log; echo "$$task: not reached"; status=1; fi; \
	done; exit $$status

# The faulty copy must fail the proof and give a taken set whose outputs differ in the bounded search.
prove-profile-write-selftest: prove-profile-write $(PROFILE_WRITE_FAULT)
	@echo "profile write proof on a faulty copy of the channel"
	$(call profile_write_copy,$(PROFILE_WRITE)/selftest,$(PROFILE_WRITE_FAULT))
	$(call profile_write_tasks,$(PROFILE_WRITE)/selftest,proof outputs)
	@status=0; log=$(PROFILE_WRITE)/selftest/proof.log; \
	if grep -Eq 'DONE \((UNKNOWN, rc=4|FAIL, rc=2)\)' $$log && grep -q 'failed assertion' $$log; then \
	  echo "proof: not proved, $$(grep -m1 -o 'failed assertion.*' $$log)"; \
	else tail -20 $$log; echo "proof: not caught: $(PROFILE_WRITE_FAULT)"; status=1; fi; \
	log=$(PROFILE_WRITE)/selftest/outputs.log; \
	if grep -q 'DONE (FAIL, rc=2)' $$log \
	  && grep -Eq 'failed assertion profile_write_miter\.same_(flag|leave_est|above|pres) ' $$log; then \
	  echo "caught: $$(grep -m1 -Eo 'failed assertion profile_write_miter\.same_.*' $$log)"; \
	else tail -20 $$log; echo "outputs: not caught: $(PROFILE_WRITE_FAULT)"; status=1; fi; \
	exit $$status
