# ECO 1, minimum residual: the released sources with the ECO's patches, in a copy in the build folder
ECO1 := build/$(TOP)_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(wildcard eco/eco1/*.patch)
ECO1_SOURCES := $(wildcard rtl/*.sv) $(wildcard model/*.sv) $(wildcard tb/*.sv)
ECO1_RTL_FILES := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco1-src

$(ECO1_SRC)/inputs.key: FORCE
	$(call content_key,$(ECO1_SOURCES) $(ECO1_PATCHES))

# rtl.patch changes rtl/, bench.patch model/ and tb/
$(ECO1_SRC)/patched: $(ECO1_SRC)/inputs.key
	@echo "ECO 1 sources"
	@rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/model $(ECO1_SRC)/tb
	@cp -r rtl model tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  patch -s -p1 -d $(ECO1_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

eco1-src: $(ECO1_SRC)/patched

# synthesis of the patched copy with the released script
ECO1_DESIGN := design_eco1.json
ECO1_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')
ECO1_SYNTH := $(ECO1)/synth

.PHONY: eco1-synth

$(ECO1_SYNTH)/inputs.key: $(ECO1_SRC)/patched FORCE
	$(call content_key,$(ECO1_FILES) tools/synth.tcl flow/settings.tcl constraints/func.sdc constraints/environment.sdc)

$(ECO1_SYNTH)/$(TOP).v: $(ECO1_SYNTH)/inputs.key
	@echo "ECO 1 synthesis"
	@$(SYNTH_RUN) $(@D) $(ECO1_FILES) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.txt

eco1-synth: $(ECO1_SYNTH)/$(TOP).v
	@{ echo "figure 1.0 1.1"; paste -d' ' $(BUILD)/synth/summary.txt <(cut -d' ' -f2 $(ECO1_SYNTH)/summary.txt); } | column -t

# registers whose cones changed, and the edit list of the routed database
ECO1_CHANGES := $(ECO1)/changes
ECO1_LIBERTY := $(shell echo 'source flow/settings.tcl; puts [concat [list $$slow_lib] $$macro_slow_libs]' | tclsh)

.PHONY: eco1-changes eco1-netlist

# The routed netlist of 1.0 offers nets that the copied cones can reuse, with scan_en held at 0 as in equivalence.
ECO1_CHANGES_INPUTS := $(BUILD)/synth/$(TOP).v $(ECO1_SYNTH)/$(TOP).v $(BUILD)/finish/$(TOP).v scripts/eco_cones.py \
  $(ECO1_LIBERTY)

$(ECO1_CHANGES)/inputs.key: $(BUILD)/synth/$(TOP).v $(ECO1_SYNTH)/$(TOP).v $(BUILD)/finish/$(TOP).odb FORCE
	$(call content_key,$(ECO1_CHANGES_INPUTS))

$(ECO1_CHANGES)/edits.txt: $(ECO1_CHANGES)/inputs.key
	@echo "ECO 1 changes"
	@python3 -B scripts/eco_cones.py --old $(BUILD)/synth/$(TOP).v --new $(ECO1_SYNTH)/$(TOP).v --liberty $(ECO1_LIBERTY) \
	  --layout $(BUILD)/finish/$(TOP).v --constant scan_en=0 --prefix eco1 --out $(@D)/registers.txt --edits $@.new \
	  > $(@D)/changes.log 2>&1 || { cat $(@D)/changes.log; rm -f $@.new; exit 1; }
	@mv $@.new $@

eco1-changes: $(ECO1_CHANGES)/edits.txt
	@grep -v '^  ' $(ECO1_CHANGES)/registers.txt

# the edit made on the routed database of 1.0, before placement
ECO1_NETLIST := $(ECO1)/netlist

$(ECO1_NETLIST)/inputs.key: $(ECO1_CHANGES)/edits.txt $(BUILD)/finish/$(TOP).odb FORCE
	$(call content_key,$(ECO1_CHANGES)/edits.txt $(BUILD)/finish/$(TOP).odb eco/eco1/netlist.tcl tools/backend_hooks.tcl \
	  $(FLOW_INPUTS))

$(ECO1_NETLIST)/$(TOP).odb: $(ECO1_NETLIST)/inputs.key
	@echo "ECO 1 netlist"
	@$(call PNR_SCRIPT,eco/eco1/netlist.tcl) > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }

eco1-netlist: $(ECO1_NETLIST)/$(TOP).odb
	@cat $(ECO1_NETLIST)/summary.txt

include eco/eco1/backend.mk

# the edited netlist against the fresh synthesis, register by register, scan_en held at 0
include tools/eco.mk
ECO1_EQUIV := $(ECO1)/equivalence
ECO1_EQUIV_INPUTS := $(ECO1_SYNTH)/$(TOP).v $(ECO1_NETLIST)/$(TOP).v $(ECO_EQUIV_SCRIPT) flow/settings.tcl \
  constraints/func.sdc

.PHONY: eco1-equivalence eco1-equivalence-selftest

$(ECO1_EQUIV)/inputs.key: $(ECO1_NETLIST)/$(TOP).odb FORCE
	$(call content_key,$(ECO1_EQUIV_INPUTS))

$(ECO1_EQUIV)/passed: $(ECO1_EQUIV)/inputs.key
	@echo "ECO 1 equivalence"
	@rm -f $@
	@$(ECO_EQUIV_RUN) $(ECO1_SYNTH)/$(TOP).v $(ECO1_NETLIST)/$(TOP).v $(ECO1_EQUIV)/job \
	  > $(ECO1_EQUIV)/equivalence.log 2>&1 || { tail -20 $(ECO1_EQUIV)/equivalence.log; exit 1; }
	@touch $@

eco1-equivalence: $(ECO1_EQUIV)/passed
	@grep -v '^claim' $(ECO1_EQUIV)/job/result.txt

# One gate of a copied cone that alone drives a flip-flop's D pin, given another function, must end the job as
# not equivalent (exit 1) at that register, not in an error, a refusal or a time-out.
ECO1_FAULT := $(ECO1)/equivalence_selftest

eco1-equivalence-selftest: $(ECO1_EQUIV)/passed scripts/eco_fault.py
	@echo "ECO 1 equivalence with one copied gate changed"
	@rm -rf $(ECO1_FAULT)
	@mkdir -p $(ECO1_FAULT)
	@python3 -B scripts/eco_fault.py --netlist $(ECO1_NETLIST)/$(TOP).v --prefix eco1_ --out $(ECO1_FAULT)/faulty.v \
	  > $(ECO1_FAULT)/fault.txt
	@if $(ECO_EQUIV_RUN) $(ECO1_SYNTH)/$(TOP).v $(ECO1_FAULT)/faulty.v $(ECO1_FAULT)/job \
	  > $(ECO1_FAULT)/equivalence.log 2>&1; then \
	  cat $(ECO1_FAULT)/fault.txt; echo "not caught: the faulty netlist passed"; exit 1; fi
	@register=$$(sed -n 's/.* drives D of //p' $(ECO1_FAULT)/fault.txt); \
	  result=$(ECO1_FAULT)/job/result.txt; \
	  if grep -qx 'exit_code 1' $$result && grep -qx 'verdict NOT-EQUIVALENT' $$result \
	    && grep -qxF "difference $$register:data" $$result; then \
	    echo "caught: $$(cat $(ECO1_FAULT)/fault.txt)"; grep '^why' $$result; \
	  else cat $(ECO1_FAULT)/fault.txt; tail -20 $(ECO1_FAULT)/equivalence.log; \
	    echo "failed otherwise: not a difference at $$register"; exit 1; fi
