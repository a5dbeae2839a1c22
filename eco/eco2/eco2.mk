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

# the route of the changed nets on the routed database of 1.2, once the edit is proved; it writes the ECO's
# database, layout, netlist, parasitics and scan chains in the finish folder
.PHONY: eco2-route

$(ECO2)/finish/inputs.key: $(ECO2_START) $(ECO2)/edit/$(TOP).odb $(ECO2_EQUIV)/passed FORCE
	$(call content_key,$(ECO2_START) $(ECO2)/edit/edits.txt $(ECO2)/edit/chains.txt $(ECO2)/edit/spares_used.tsv \
	  eco/eco2/route.tcl $(ECO2_FLOW_INPUTS))

$(ECO2)/finish/$(TOP).odb: $(ECO2)/finish/inputs.key
	@echo "ECO 2 route"
	@$(call ECO2_PNR_SCRIPT,eco/eco2/route.tcl) > $(@D)/route.log 2>&1 || { rm -f $@; tail -20 $(@D)/route.log; exit 1; }

$(ECO2)/finish/$(TOP).def $(ECO2)/finish/$(TOP).v $(ECO2)/finish/slow.spef $(ECO2)/finish/chains.txt: $(ECO2)/finish/$(TOP).odb

eco2-route: $(ECO2)/finish/$(TOP).odb
	@cat $(ECO2)/finish/summary.txt

# stream-out with the kit's layouts
.PHONY: eco2-gds eco2-views

$(ECO2)/gds/$(TOP).gds: $(ECO2)/finish/$(TOP).odb flow/gds.py
	@echo "ECO 2 gds"
	@mkdir -p $(@D)
	@$(PYTHON_EXE) flow/gds.py $(ECO2)/finish/$(TOP).def $(ECO2)/finish/layout_views.txt $(TOP) $@ > $(@D)/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(@D)/gds.log; exit 1; }

eco2-gds: $(ECO2)/gds/$(TOP).gds

# hand-off views: abstract, Liberty of each corner in a session of its own, netlist, parasitics, constraints
# of both modes and the scan chains
$(ECO2)/views/$(TOP).lef: $(ECO2)/finish/$(TOP).odb eco/eco2/views.tcl $(ECO2_FLOW_INPUTS)
	@echo "ECO 2 views"
	@mkdir -p $(@D)
	@for mode in func shift; do \
	  VIEW_MODE=$$mode $(call ECO2_PNR_SCRIPT,eco/eco2/views.tcl) > $(@D)/views_$$mode.log 2>&1 \
	    || { rm -f $@; tail -20 $(@D)/views_$$mode.log; exit 1; }; \
	done

$(ECO2)/views/$(TOP)_%.lib: $(ECO2)/finish/$(TOP).odb eco/eco2/timing_view.tcl $(ECO2_FLOW_INPUTS)
	@echo "ECO 2 timing view $*"
	@mkdir -p $(@D)
	@VIEW_CORNER=$* $(call ECO2_PNR_SCRIPT,eco/eco2/timing_view.tcl) > $(@D)/timing_view_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(@D)/timing_view_$*.log; exit 1; }

# the written constraints of both modes against the ECO's netlist, by the released view check
$(ECO2)/views/sdc_checked: $(ECO2)/views/$(TOP).lef scripts/check_view_sdc.tcl
	@for mode in func shift; do \
	  VIEW_SDC=$(@D)/$(TOP)_$$mode.sdc VIEW_NETLIST=$(@D)/$(TOP).v $(CHECK_RUN) scripts/check_view_sdc.tcl \
	    > $(@D)/check_sdc_$$mode.log 2>&1; status=$$?; grep -E "^(PASS|FAIL)" $(@D)/check_sdc_$$mode.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS" $(@D)/check_sdc_$$mode.log; then \
	    tail -3 $(@D)/check_sdc_$$mode.log; exit 1; fi; \
	done
	@touch $@

ECO2_TIMING_VIEWS := $(foreach corner,slow typ fast,$(ECO2)/views/$(TOP)_$(corner).lib)
eco2-views: $(ECO2)/views/$(TOP).lef $(ECO2)/views/sdc_checked $(ECO2_TIMING_VIEWS) eco2-gds
	@ls $(ECO2)/views

# The gate that makes the C6 valid bit's next state, given the other function (NAND in place of NOR), must end
# the job as not equivalent at that register, not in an error, a refusal or a time-out.
ECO2_FAULT := $(ECO2)/equivalence_selftest

eco2-equivalence-selftest: $(ECO2_EQUIV)/passed
	@echo "ECO 2 equivalence with one spare gate of another function"
	@rm -rf $(ECO2_FAULT)
	@mkdir -p $(ECO2_FAULT)
	@cell=$$(awk -F'\t' '$$4 ~ /^u_class.c6_valid next/ {print $$2}' $(ECO2)/edit/spares_used.tsv); \
	  [ -n "$$cell" ] || { echo "no spare gate makes u_class.c6_valid's next state"; exit 1; }; \
	  sed "s/^\( *\)sg13g2_nor2_1 $$cell /\1sg13g2_nand2_1 $$cell /" $(ECO2)/edit/$(TOP).v > $(ECO2_FAULT)/faulty.v; \
	  if cmp -s $(ECO2)/edit/$(TOP).v $(ECO2_FAULT)/faulty.v; then echo "$$cell is no NOR2 in the netlist"; exit 1; fi; \
	  if $(ECO_EQUIV_RUN) $(ECO2_SYNTH)/$(TOP).v $(ECO2_FAULT)/faulty.v $(ECO2_FAULT)/job $(ECO2)/edit/equivalence_names.txt \
	    > $(ECO2_FAULT)/equivalence.log 2>&1; then echo "not caught: $$cell as NAND2 passed"; exit 1; fi; \
	  result=$(ECO2_FAULT)/job/result.txt; \
	  if grep -qx 'exit_code 1' $$result && grep -qx 'verdict NOT-EQUIVALENT' $$result \
	    && grep -q '^difference u_class.c6_valid' $$result; then \
	    echo "caught: $$cell as NAND2 ($$(grep -m1 '^difference' $$result))"; \
	  else tail -20 $(ECO2_FAULT)/equivalence.log; cat $$result; echo "failed otherwise: not a difference at u_class.c6_valid"; exit 1; fi

# where the ECO's spare cells and changed wires lie, as a picture in runs/
.PHONY: eco2-picture
eco2-picture: $(ECO2)/finish/$(TOP).def scripts/eco2_picture.py
	@python3 -B scripts/eco2_picture.py --def $(ECO2)/finish/$(TOP).def --spares $(ECO2)/finish/spares_used.tsv \
	  --nets $(ECO2)/finish/rerouted_nets.txt --start $(BUILD)/finish/$(TOP).def \
	  $(foreach master,$(MACRO_MASTERS),--lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(master).lef) --out runs/eco2.png

# CI: the ECO's function on the patched copy
.PHONY: eco2-signoff-ci signoff-eco2
eco2-signoff-ci: eco2-src
	signoff run signoff/$(TOP)_eco2.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-eco2

# the ECO's sign-off, after its proof, layout, views and own checks; make signoff runs it after release 1.2's
signoff-eco2: eco2-views eco2-equivalence-selftest
	$(MAKE) eco2-cones eco2-cones-selftest eco2-checks eco2-compat eco2-compat-selftest eco2-spare-table-selftest
	signoff run signoff/$(TOP)_eco2.toml $(SIGNOFF_FLAGS)

# the spare table with the cells in use
include eco/eco2/docs.mk

include eco/eco2/checks.mk

# the new paths and the sinks of the new flip-flop's leaf, timed on the routed layouts of 1.2 and of the ECO with
# their extracted parasitics, for the record
.PHONY: eco2-routed-paths
eco2-routed-paths: $(ECO2)/finish/$(TOP).odb eco/eco2/routed_paths.tcl
	@for layout in release eco; do \
	  ROUTED_PATHS=$$layout $(call ECO2_PNR_SCRIPT,eco/eco2/routed_paths.tcl) > $(ECO2)/finish/routed_paths_$$layout.log 2>&1 \
	    || { tail -20 $(ECO2)/finish/routed_paths_$$layout.log; exit 1; }; \
	done
	@paste $(ECO2)/finish/routed_paths_eco.tsv | column -t -s "$$(printf '\t')"

# The registers whose cones differ between the synthesis of 1.2 and that of the patched copy must be exactly the
# three of the plan: the C6 valid bit, bit 11 of the held status register, and the new flag. Cones that differ in
# structure are compared on all values of their leaves or on random words; the proof that the others are equal
# is the edited netlist's equivalence with the patched synthesis.
ECO2_CONES := $(ECO2)/cones
ECO2_LIBERTY := $(shell echo 'source flow/settings.tcl; puts [concat [list $$slow_lib] $$macro_slow_libs]' | tclsh)

# old netlist, new netlist, folder
define eco2_cones
	@mkdir -p $(3)
	@python3 -B scripts/eco_cones.py --old $(1) --new $(2) --liberty $(ECO2_LIBERTY) --prefix eco2 \
	  --out $(3)/registers.txt --edits $(3)/edits.txt > $(3)/cones.log 2>&1 || { cat $(3)/cones.log; exit 1; }
	@awk '/^(changed|new|removed) [0-9]+$$/ {kind = $$1; next} /^[a-z]/ {kind = ""} kind != "" && /^  / \
	  {name = $$1; sub(/\$$_[A-Z0-9_]+_$$/, "", name); print kind, name}' $(3)/registers.txt | sort > $(3)/found.txt
endef

.PHONY: eco2-cones eco2-cones-selftest
eco2-cones: $(BUILD)/synth/$(TOP).v $(ECO2_SYNTH)/$(TOP).v scripts/eco_cones.py eco/eco2/changed_registers.txt
	@echo "registers whose cones the ECO changes"
	$(call eco2_cones,$(BUILD)/synth/$(TOP).v,$(ECO2_SYNTH)/$(TOP).v,$(ECO2_CONES))
	@if diff <(sort eco/eco2/changed_registers.txt) $(ECO2_CONES)/found.txt > $(ECO2_CONES)/diff.txt; then \
	  sed 's/^/PASS: /' $(ECO2_CONES)/found.txt; \
	else cat $(ECO2_CONES)/diff.txt; echo "FAIL: the changed registers are not those of eco/eco2/changed_registers.txt"; exit 1; fi

# A faulty copy in which a discard sets LOSS changes more cones, which the list must show.
ECO2_CONES_FAULT := tests/faults/discard_sets_loss.patch
ECO2_CONES_BROKEN := $(ECO2_CONES)/selftest

eco2-cones-selftest: eco2-cones $(ECO2_CONES_FAULT)
	@echo "registers whose cones a faulty copy changes"
	@rm -rf $(ECO2_CONES_BROKEN)
	@mkdir -p $(ECO2_CONES_BROKEN)/synth
	@cp -r $(ECO2_SRC) $(ECO2_CONES_BROKEN)/src
	@patch -s -p1 -d $(ECO2_CONES_BROKEN)/src < $(ECO2_CONES_FAULT) || { echo "$(ECO2_CONES_FAULT) does not apply"; exit 1; }
	@$(SYNTH_RUN) $(ECO2_CONES_BROKEN)/synth $(subst $(ECO2_SRC),$(ECO2_CONES_BROKEN)/src,$(ECO2_FILES)) \
	  > $(ECO2_CONES_BROKEN)/synth/synth.log 2>&1 || { tail -20 $(ECO2_CONES_BROKEN)/synth/synth.log; exit 1; }
	$(call eco2_cones,$(BUILD)/synth/$(TOP).v,$(ECO2_CONES_BROKEN)/synth/$(TOP).v,$(ECO2_CONES_BROKEN))
	@if diff <(sort eco/eco2/changed_registers.txt) $(ECO2_CONES_BROKEN)/found.txt > $(ECO2_CONES_BROKEN)/diff.txt; then \
	  echo "not caught: $(ECO2_CONES_FAULT)"; exit 1; fi
	@echo "caught: $(ECO2_CONES_FAULT) ($$(grep -c '^>' $(ECO2_CONES_BROKEN)/diff.txt) more registers, such as $$(grep -m1 '^>' $(ECO2_CONES_BROKEN)/diff.txt | cut -c3-))"
