# Equivalence of the finished netlist with the placed one, and its self-test. Both read the netlists as the
# layout flow left them and never start a stage of it.
FINAL_EQUIV_SCRIPT := tools/final_equivalence.tcl
FINAL_EQUIV_RUN = tclsh $(FINAL_EQUIV_SCRIPT)
FINAL_EQUIV := $(BUILD)/equivalence_final
FINAL_EQUIV_INPUTS := $(BUILD)/place/$(TOP).v $(BUILD)/finish/$(TOP).v $(FINAL_EQUIV_SCRIPT) flow/settings.tcl \
  constraints/func.sdc

.PHONY: equivalence-final equivalence-final-selftest

$(FINAL_EQUIV)/inputs.key: FORCE
	$(call content_key,$(FINAL_EQUIV_INPUTS))

$(FINAL_EQUIV)/passed: $(FINAL_EQUIV)/inputs.key
	@echo "equivalence of the finished netlist with the placed one"
	@rm -f $@
	@$(FINAL_EQUIV_RUN) $(BUILD)/place/$(TOP).v $(BUILD)/finish/$(TOP).v $(FINAL_EQUIV)/job \
	  > $(FINAL_EQUIV)/equivalence.log 2>&1 || { tail -20 $(FINAL_EQUIV)/equivalence.log; exit 1; }
	@grep -v '^claim' $(FINAL_EQUIV)/job/result.txt
	@touch $@

equivalence-final: $(FINAL_EQUIV)/passed

# One AND gate on a data path made an OR must end the job as not equivalent (exit 1) at the register that the
# gate feeds, not in an error, a refusal or a time-out.
FINAL_EQUIV_FAULT := $(BUILD)/equivalence_final_selftest

equivalence-final-selftest: $(FINAL_EQUIV)/passed scripts/swap_gate.py
	@echo "equivalence of a finished netlist with one gate swapped"
	@rm -rf $(FINAL_EQUIV_FAULT)
	@mkdir -p $(FINAL_EQUIV_FAULT)
	@python3 -B scripts/swap_gate.py --netlist $(BUILD)/finish/$(TOP).v --out $(FINAL_EQUIV_FAULT)/faulty.v \
	  > $(FINAL_EQUIV_FAULT)/fault.txt
	@if $(FINAL_EQUIV_RUN) $(BUILD)/place/$(TOP).v $(FINAL_EQUIV_FAULT)/faulty.v $(FINAL_EQUIV_FAULT)/job \
	  > $(FINAL_EQUIV_FAULT)/equivalence.log 2>&1; then \
	  cat $(FINAL_EQUIV_FAULT)/fault.txt; echo "not caught: the faulty netlist passed"; exit 1; fi
	@register=$$(sed -n 's/.* drives D of //p' $(FINAL_EQUIV_FAULT)/fault.txt); \
	  result=$(FINAL_EQUIV_FAULT)/job/result.txt; \
	  if grep -qx 'exit_code 1' $$result && grep -qx 'verdict NOT-EQUIVALENT' $$result \
	    && grep -qxF "difference $$register:data" $$result; then \
	    echo "caught: $$(cat $(FINAL_EQUIV_FAULT)/fault.txt)"; grep '^why' $$result; \
	  else cat $(FINAL_EQUIV_FAULT)/fault.txt; tail -20 $(FINAL_EQUIV_FAULT)/equivalence.log; \
	    echo "failed otherwise: not a difference at $$register"; exit 1; fi
