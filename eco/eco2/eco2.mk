include tools/eco2.mk

# Release 1.3, ECO 2, discard marking: the released sources of 1.2 with the ECO's patches, in a copy in the
# build folder; the released files are not edited
ECO2 := build/$(TOP)_eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(wildcard eco/eco2/*.patch)
ECO2_SOURCES := $(wildcard rtl/*.sv) $(wildcard model/*.sv) $(wildcard tb/*.sv)

.PHONY: eco2-src eco2-synth

$(ECO2_SRC)/inputs.key: FORCE
	$(call content_key,$(ECO2_SOURCES) $(ECO2_PATCHES))

# rtl.patch changes rtl/, bench.patch model/ and tb/
$(ECO2_SRC)/patched: $(ECO2_SRC)/inputs.key
	@echo "ECO 2 sources"
	@rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/model $(ECO2_SRC)/tb
	@cp -r rtl model tb $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  patch -s -p1 -d $(ECO2_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

eco2-src: $(ECO2_SRC)/patched

# synthesis of the patched copy with the released script: the reference of the ECO's equivalence
ECO2_DESIGN := design_eco2.json
ECO2_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))')
ECO2_SYNTH := $(ECO2)/synth

$(ECO2_SYNTH)/inputs.key: $(ECO2_SRC)/patched FORCE
	$(call content_key,$(ECO2_FILES) tools/synth.tcl flow/settings.tcl constraints/func.sdc constraints/environment.sdc)

$(ECO2_SYNTH)/$(TOP).v: $(ECO2_SYNTH)/inputs.key
	@echo "ECO 2 synthesis"
	@$(SYNTH_RUN) $(@D) $(ECO2_FILES) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.txt

eco2-synth: $(ECO2_SYNTH)/$(TOP).v
	@{ echo "figure 1.2 1.3"; paste -d' ' $(BUILD)/synth/summary.txt <(cut -d' ' -f2 $(ECO2_SYNTH)/summary.txt); } | column -t

# the edit on the routed database of 1.2, timed before routing
ECO2_FLOW_INPUTS := flow/settings.tcl flow/load.tcl flow/backend_settings.tcl flow/backend_load.tcl \
  flow/schedule_procs.tcl constraints/func.sdc constraints/shift.sdc constraints/environment.sdc \
  eco/eco2/settings.tcl eco/eco2/procs.tcl eco/eco2/timing.tcl $(ECO2_PNR_INPUTS)
ECO2_START := $(BUILD)/finish/$(TOP).odb $(BUILD)/finish/slow.spef $(BUILD)/finish/fast.spef \
  $(BUILD)/scan_stitch/chains.txt

.PHONY: eco2-edit

$(ECO2)/edit/inputs.key: $(ECO2_START) FORCE
	$(call content_key,$(ECO2_START) eco/eco2/edit.tcl $(ECO2_FLOW_INPUTS))

$(ECO2)/edit/$(TOP).odb: $(ECO2)/edit/inputs.key
	@echo "ECO 2 edit"
	@$(call ECO2_PNR_SCRIPT,eco/eco2/edit.tcl) > $(@D)/edit.log 2>&1 || { rm -f $@; tail -20 $(@D)/edit.log; exit 1; }

eco2-edit: $(ECO2)/edit/$(TOP).odb
	@cat $(ECO2)/edit/summary.txt

# the edited netlist against the fresh synthesis, register by register, scan_en held at 0, before any routing
include tools/eco.mk
ECO2_EQUIV := $(ECO2)/equivalence
ECO2_EQUIV_INPUTS := $(ECO2_SYNTH)/$(TOP).v $(ECO2)/edit/$(TOP).v $(ECO2)/edit/equivalence_names.txt \
  $(ECO_EQUIV_SCRIPT) flow/settings.tcl constraints/func.sdc

.PHONY: eco2-equivalence eco2-equivalence-selftest

$(ECO2_EQUIV)/inputs.key: $(ECO2)/edit/$(TOP).odb $(ECO2_SYNTH)/$(TOP).v FORCE
	$(call content_key,$(ECO2_EQUIV_INPUTS))

$(ECO2_EQUIV)/passed: $(ECO2_EQUIV)/inputs.key
	@echo "ECO 2 equivalence"
	@rm -f $@
	@$(ECO_EQUIV_RUN) $(ECO2_SYNTH)/$(TOP).v $(ECO2)/edit/$(TOP).v $(ECO2_EQUIV)/job $(ECO2)/edit/equivalence_names.txt \
	  > $(ECO2_EQUIV)/equivalence.log 2>&1 || { tail -20 $(ECO2_EQUIV)/equivalence.log; exit 1; }
	@touch $@

eco2-equivalence: $(ECO2_EQUIV)/passed
	@grep -v '^claim' $(ECO2_EQUIV)/job/result.txt
