# Equivalence of the ECO 2 routed netlist with its edited netlist before routing, by the released job of
# final_equivalence.tcl, and its self-test. The used spare cells stay in both copies and are compared.
ECO2_FINAL_EQUIV := $(ECO2_CHECKS)/equivalence_final
ECO2_FINAL_EQUIV_INPUTS := $(ECO2)/edit/$(TOP).v $(ECO2)/finish/$(TOP).v $(FINAL_EQUIV_SCRIPT) flow/settings.tcl \
  constraints/func.sdc

.PHONY: eco2-equivalence-final eco2-equivalence-final-selftest

$(ECO2_FINAL_EQUIV)/inputs.key: $(ECO2)/edit/$(TOP).odb $(ECO2)/finish/$(TOP).odb FORCE
	$(call content_key,$(ECO2_FINAL_EQUIV_INPUTS))

$(ECO2_FINAL_EQUIV)/passed: $(ECO2_FINAL_EQUIV)/inputs.key
	@echo "ECO 2 equivalence of the routed netlist with the edited one"
	@rm -f $@
	@$(FINAL_EQUIV_RUN) $(ECO2)/edit/$(TOP).v $(ECO2)/finish/$(TOP).v $(ECO2_FINAL_EQUIV)/job \
	  > $(ECO2_FINAL_EQUIV)/equivalence.log 2>&1 || { tail -20 $(ECO2_FINAL_EQUIV)/equivalence.log; exit 1; }
	@touch $@

eco2-equivalence-final: $(ECO2_FINAL_EQUIV)/passed
	@grep -v '^claim' $(ECO2_FINAL_EQUIV)/job/result.txt

# One AND gate on a data path of the routed netlist made an OR must end the job as not equivalent (exit 1) at
# the register that the gate feeds.
ECO2_FINAL_EQUIV_FAULT := $(ECO2_CHECKS)/equivalence_final_selftest

eco2-equivalence-final-selftest: $(ECO2_FINAL_EQUIV)/passed scripts/swap_gate.py
	@echo "ECO 2 equivalence of a routed netlist with one gate swapped"
	@rm -rf $(ECO2_FINAL_EQUIV_FAULT)
	@mkdir -p $(ECO2_FINAL_EQUIV_FAULT)
	@python3 -B scripts/swap_gate.py --netlist $(ECO2)/finish/$(TOP).v --out $(ECO2_FINAL_EQUIV_FAULT)/faulty.v \
	  > $(ECO2_FINAL_EQUIV_FAULT)/fault.txt
	@if $(FINAL_EQUIV_RUN) $(ECO2)/edit/$(TOP).v $(ECO2_FINAL_EQUIV_FAULT)/faulty.v $(ECO2_FINAL_EQUIV_FAULT)/job \
	  > $(ECO2_FINAL_EQUIV_FAULT)/equivalence.log 2>&1; then \
	  cat $(ECO2_FINAL_EQUIV_FAULT)/fault.txt; echo "not caught: the faulty netlist passed"; exit 1; fi
	@register=$$(sed -n 's/.* drives D of //p' $(ECO2_FINAL_EQUIV_FAULT)/fault.txt); \
	  result=$(ECO2_FINAL_EQUIV_FAULT)/job/result.txt; \
	  if grep -qx 'exit_code 1' $$result && grep -qx 'verdict NOT-EQUIVALENT' $$result \
	    && grep -qxF "difference $$register:data" $$result; then \
	    echo "caught: $$(cat $(ECO2_FINAL_EQUIV_FAULT)/fault.txt)"; grep '^why' $$result; \
	  else cat $(ECO2_FINAL_EQUIV_FAULT)/fault.txt; tail -20 $(ECO2_FINAL_EQUIV_FAULT)/equivalence.log; \
	    echo "failed otherwise: not a difference at $$register"; exit 1; fi
