SHELL := /bin/bash
include tools/tools.mk

DESIGN_JSON ?= design_150.json
TOP := hds_top

# two levels from one synthesized netlist: the strip of release 1.5, and the outline for a 3 mm slot
LEVELS := hds_top_150 hds_top_3mm
DEFAULT_LEVEL := hds_top_150
LEVEL ?= $(DEFAULT_LEVEL)
export LEVEL
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif
SYNTH_BUILD := build/$(TOP)/synth
BUILD := $(if $(filter hds_top_150,$(LEVEL)),build/$(TOP),build/$(LEVEL))
LEVEL_SETTINGS := flow/levels/$(LEVEL).tcl
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# a plain setting of the level by name, and the level as a make argument on generated pages, empty for the default
level_setting = $(shell sed -n 's/^set $(1) //p' $(LEVEL_SETTINGS))
LEVEL_ARGUMENT := $(if $(filter-out $(DEFAULT_LEVEL),$(LEVEL)), LEVEL=$(LEVEL))

.PHONY: signoff readme-picture recovery-picture all synth floorplan place picture ci-flow equivalence early check-floorplan check-floorplan-selftest \
  prove-grouper prove-grouper-selftest prove-object-id prove-object-id-selftest signoff-ci ci clean FORCE
all: ci-flow

# A stage is redone when the content of its inputs changes. Its key file is rewritten only when the hashes of its
# inputs and the tool versions differ from those that built it, and make compares the key's date alone.
define content_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(TOOL_VERSIONS); } 2>&1 | sha256sum > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# synthesis
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl flow/settings.tcl constraints/func.sdc constraints/environment.sdc

$(SYNTH_BUILD)/inputs.key: FORCE
	$(call content_key,$(SYNTH_INPUTS))

$(SYNTH_BUILD)/$(TOP).v: $(SYNTH_BUILD)/inputs.key
	@echo "synthesis"
	@$(SYNTH_RUN) $(@D) $(RTL_FILES) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.txt

synth: $(SYNTH_BUILD)/$(TOP).v

# floorplan, scan swap, pins, power grid, global placement, scan stitch, tie cells, placement
FLOW_INPUTS := flow/settings.tcl $(LEVEL_SETTINGS) flow/load.tcl tools/stage.tcl constraints/func.sdc constraints/environment.sdc

# stage, database it starts from
define stage
$(BUILD)/$(1)/inputs.key: $(2) FORCE
	$$(call content_key,$(2) flow/$(1).tcl $(FLOW_INPUTS))

$(BUILD)/$(1)/$(TOP).odb: $(BUILD)/$(1)/inputs.key
	@echo "$(1)"
	@$$(call PNR_SCRIPT,flow/$(1).tcl) > $$(@D)/$(1).log 2>&1 || { tail -20 $$(@D)/$(1).log; exit 1; }
endef

$(eval $(call stage,floorplan,$(SYNTH_BUILD)/$(TOP).v))
$(eval $(call stage,scan_swap,$(BUILD)/floorplan/$(TOP).odb))
$(eval $(call stage,pins,$(BUILD)/scan_swap/$(TOP).odb))
$(eval $(call stage,power_grid,$(BUILD)/pins/$(TOP).odb))
$(eval $(call stage,global_place,$(BUILD)/power_grid/$(TOP).odb))
$(eval $(call stage,scan_stitch,$(BUILD)/global_place/$(TOP).odb))
$(eval $(call stage,ties,$(BUILD)/scan_stitch/$(TOP).odb))
$(eval $(call stage,place,$(BUILD)/ties/$(TOP).odb))

floorplan: $(BUILD)/power_grid/$(TOP).odb

place: $(BUILD)/place/$(TOP).odb
	@cat $(BUILD)/place/summary.txt

$(BUILD)/picture/inputs.key: $(BUILD)/place/$(TOP).odb FORCE
	$(call content_key,$(BUILD)/place/$(TOP).def flow/picture.tcl flow/settings.tcl $(LEVEL_SETTINGS))

$(BUILD)/place/layout.png: $(BUILD)/picture/inputs.key
	@QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(BUILD)/picture/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/picture/picture.log; exit 1; }

picture: $(BUILD)/place/layout.png

ci-flow: place picture

# equivalence of the placed netlist (scan_en at 0) with the RTL
EQUIVALENCE_INPUTS := $(RTL_FILES) $(SYNTH_BUILD)/$(TOP).v $(BUILD)/place/$(TOP).v $(EQUIV_SCRIPT) flow/settings.tcl $(LEVEL_SETTINGS)

$(BUILD)/equivalence.key: $(BUILD)/place/$(TOP).odb FORCE
	$(call content_key,$(EQUIVALENCE_INPUTS))

$(BUILD)/equivalence/passed: $(BUILD)/equivalence.key
	@echo "equivalence"
	@$(EQUIV_RUN) $(SYNTH_BUILD)/$(TOP).v $(BUILD)/place/$(TOP).v $(SYNTH_BUILD)/stages $(RTL_FILES) \
	  > $(BUILD)/equivalence.log 2>&1 || { tail -20 $(BUILD)/equivalence.log; exit 1; }
	@touch $@

equivalence: $(BUILD)/equivalence/passed

# sign-off's early checks on the placed layout
early: $(BUILD)/place/$(TOP).odb
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/place/$(TOP).def --out build/signoff-early-$(LEVEL)

# the placed layout and the settings against the floorplan and scan targets
check-floorplan: $(BUILD)/place/$(TOP).odb scripts/check_floorplan.tcl
	@openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -v "^\[INFO ODB\|^\[WARNING ODB"; \
	  test $${PIPESTATUS[0]} -eq 0

# each broken layout or floorplan report must fail the check with the failure written beside it, and each broken
# constraints file the flow's constraints check
SELFTEST := $(BUILD)/check_selftest
check-floorplan-selftest: $(BUILD)/place/$(TOP).odb scripts/make_bad_inputs.tcl scripts/check_floorplan.tcl
	@rm -rf $(SELFTEST)
	@openroad -no_splash -exit scripts/make_bad_inputs.tcl > $(BUILD)/make_bad_inputs.log 2>&1 \
	  || { tail -20 $(BUILD)/make_bad_inputs.log; exit 1; }
	@mv $(BUILD)/make_bad_inputs.log $(SELFTEST)/make_bad_inputs.log
	@shopt -s nullglob; for input in $(SELFTEST)/*.def $(SELFTEST)/*.txt $(SELFTEST)/*.tcl; do \
	  stem=$${input%.*}; \
	  case $${input##*.} in def) variable=LAYOUT ;; txt) variable=FLOORPLAN_REPORT ;; tcl) variable=PIN_ORDER_REFERENCE ;; esac; \
	  if env $$variable=$$input openroad -no_splash -exit scripts/check_floorplan.tcl > $$stem.log 2>&1; then \
	    echo "not caught: $$input"; exit 1; fi; \
	  test -f $$stem.expect || { echo "no expected failure for $$input"; exit 1; }; \
	  found=$$(grep '^FAIL: ' $$stem.log | grep -m1 -F -- "$$(cat $$stem.expect)"); \
	  test -n "$$found" || { echo "failed for another reason: $$input ($$(grep -m1 '^FAIL: ' $$stem.log))"; exit 1; }; \
	  echo "caught: $$(basename $$input) ($$found)"; \
	done
	@SDC=constraints/func.sdc $(call PNR_SCRIPT,scripts/check_constraints.tcl) > $(SELFTEST)/func.log 2>&1 \
	  || { echo "the functional constraints fail the constraints check"; exit 1; }
	@for sdc in $(SELFTEST)/*.sdc; do \
	  if SDC=$$sdc $(call PNR_SCRIPT,scripts/check_constraints.tcl) > $${sdc%.sdc}.log 2>&1; then \
	    echo "not caught: $$sdc"; exit 1; fi; \
	  echo "caught: $$(basename $$sdc)"; \
	done

# proof that a track boundary never meets a run operation or a merge in the grouper
PROOF := build/checks/grouper_boundary
PROOF_FILES := tests/formal/grouper_boundary.sby tests/formal/grouper_boundary.sv tests/formal/clock_gate_cell.sv rtl/hds_clock_gate.sv \
  tests/formal/RM_IHPSG13_2P_512x32_c2_bm_bist.sv rtl/hds_pkg.sv rtl/hds_first_set.sv rtl/hds_sram_2p_512x32.sv \
  rtl/hds_bist_collar.sv rtl/hds_grouper.sv

prove-grouper: $(PROOF_FILES)
	@echo "grouper boundary proof"
	@mkdir -p $(PROOF)
	@timeout 600 sby -f -d $(PROOF)/run tests/formal/grouper_boundary.sby > $(PROOF)/sby.log 2>&1; \
	  if grep -q 'DONE (PASS, rc=0)' $(PROOF)/sby.log; then grep 'summary: engine_0' $(PROOF)/sby.log | head -1; \
	  else tail -20 $(PROOF)/sby.log; echo "grouper boundary proof failed or did not finish"; exit 1; fi

# The deliberate fault must end in a counterexample, not in an error or a time-out.
PROOF_FAULT := tests/faults/grouper_boundary_early.patch

prove-grouper-selftest: prove-grouper $(PROOF_FAULT)
	@echo "grouper boundary proof on a faulty copy of the RTL"
	@rm -rf $(PROOF)/selftest
	@mkdir -p $(PROOF)/selftest/src
	@cp --parents rtl/hds_grouper.sv $(PROOF)/selftest/src/
	@patch -s -p1 -d $(PROOF)/selftest/src < $(PROOF_FAULT) || { echo "$(PROOF_FAULT) does not apply"; exit 1; }
	@sed 's|^rtl/hds_grouper.sv$$|$(PROOF)/selftest/src/rtl/hds_grouper.sv|' tests/formal/grouper_boundary.sby \
	  > $(PROOF)/selftest/faulty.sby
	@timeout 600 sby -f -d $(PROOF)/selftest/run $(PROOF)/selftest/faulty.sby > $(PROOF)/selftest/sby.log 2>&1; \
	  if grep -q 'DONE (FAIL, rc=2)' $(PROOF)/selftest/sby.log && grep -q 'failed assertion' $(PROOF)/selftest/sby.log; then \
	    echo "caught: $$(grep -m1 -o 'failed assertion.*' $(PROOF)/selftest/sby.log)"; \
	  else tail -20 $(PROOF)/selftest/sby.log; echo "not caught: $(PROOF_FAULT)"; exit 1; fi

# object number survivor: the slice against a copy with bit 1 of s0_id inverted at the register output
OBJECT_ID := build/checks/object_id
OBJECT_ID_FILES := tests/formal/object_id_miter.sby tests/formal/object_id_miter.sv \
  tests/formal/RM_IHPSG13_2P_256x32_c2_bm_bist.sv tests/formal/object_id_mutant.patch \
  rtl/hds_pkg.sv rtl/hds_sram_2p_256x32.sv rtl/hds_clock_gate.sv tests/formal/clock_gate_cell.sv rtl/hds_bist_collar.sv \
  rtl/hds_obj_slice.sv

prove-object-id: $(OBJECT_ID_FILES)
	@echo "object number proof"
	@rm -rf $(OBJECT_ID)/mutant
	@mkdir -p $(OBJECT_ID)/mutant/src
	@cp --parents rtl/hds_obj_slice.sv $(OBJECT_ID)/mutant/src/
	@patch -s -p1 -d $(OBJECT_ID)/mutant/src < tests/formal/object_id_mutant.patch \
	  || { echo "tests/formal/object_id_mutant.patch does not apply"; exit 1; }
	@sed -i 's/^module hds_obj_slice$$/module hds_obj_slice_mutant/' $(OBJECT_ID)/mutant/src/rtl/hds_obj_slice.sv
	@grep -q '^module hds_obj_slice_mutant$$' $(OBJECT_ID)/mutant/src/rtl/hds_obj_slice.sv \
	  || { echo "the slice's module line was not found"; exit 1; }
	@OBJECT_ID_COPY=$(OBJECT_ID)/mutant/src/rtl/hds_obj_slice.sv \
	  timeout 1500 sby -f -d $(OBJECT_ID)/run tests/formal/object_id_miter.sby proof > $(OBJECT_ID)/sby.log 2>&1; \
	  if grep -q 'DONE (PASS, rc=0)' $(OBJECT_ID)/sby.log; then grep 'summary: Elapsed clock' $(OBJECT_ID)/sby.log; \
	    grep 'summary: successful proof' $(OBJECT_ID)/sby.log; \
	  else tail -20 $(OBJECT_ID)/sby.log; echo "object number proof failed or did not finish"; exit 1; fi

# The deliberate fault must end in a counterexample of the proof and in a difference at the outputs.
OBJECT_ID_FAULT := tests/faults/object_id_read_address.patch

prove-object-id-selftest: prove-object-id $(OBJECT_ID_FAULT)
	@echo "object number proof on a faulty copy of the RTL"
	@rm -rf $(OBJECT_ID)/selftest
	@mkdir -p $(OBJECT_ID)/selftest/src
	@cp --parents rtl/hds_obj_slice.sv $(OBJECT_ID)/selftest/src/
	@patch -s -p1 -d $(OBJECT_ID)/selftest/src < $(OBJECT_ID_FAULT) || { echo "$(OBJECT_ID_FAULT) does not apply"; exit 1; }
	@sed -i 's/^module hds_obj_slice$$/module hds_obj_slice_mutant/' $(OBJECT_ID)/selftest/src/rtl/hds_obj_slice.sv
	@grep -q '^module hds_obj_slice_mutant$$' $(OBJECT_ID)/selftest/src/rtl/hds_obj_slice.sv \
	  || { echo "the slice's module line was not found"; exit 1; }
	@export OBJECT_ID_COPY=$(OBJECT_ID)/selftest/src/rtl/hds_obj_slice.sv; \
	  timeout 600 sby -f -d $(OBJECT_ID)/selftest/proof tests/formal/object_id_miter.sby proof \
	    > $(OBJECT_ID)/selftest/proof.log 2>&1; \
	  timeout 600 sby -f -d $(OBJECT_ID)/selftest/outputs tests/formal/object_id_miter.sby outputs \
	    > $(OBJECT_ID)/selftest/outputs.log 2>&1; \
	  if grep -q 'DONE (FAIL, rc=2)' $(OBJECT_ID)/selftest/proof.log \
	    && grep -q 'failed assertion' $(OBJECT_ID)/selftest/proof.log \
	    && grep -q 'DONE (FAIL, rc=2)' $(OBJECT_ID)/selftest/outputs.log \
	    && grep -Eq 'failed assertion object_id_miter\.same_(valid|data) ' $(OBJECT_ID)/selftest/outputs.log; then \
	    echo "caught: $$(grep -m1 -o 'failed assertion.*' $(OBJECT_ID)/selftest/proof.log)"; \
	    echo "caught: $$(grep -m1 -o 'failed assertion.*' $(OBJECT_ID)/selftest/outputs.log)"; \
	  else tail -20 $(OBJECT_ID)/selftest/proof.log $(OBJECT_ID)/selftest/outputs.log; \
	    echo "not caught: $(OBJECT_ID_FAULT)"; exit 1; fi

# what CI runs on every landing: the design's checks once, the strip's placement with its own checks, and the
# placement, early check and floorplan check of every other level, whose floorplan self-test runs in make signoff
signoff-ci:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

OTHER_LEVELS := $(filter-out $(LEVEL),$(LEVELS))
.PHONY: ci-levels $(addprefix ci-level-,$(OTHER_LEVELS))
$(addprefix ci-level-,$(OTHER_LEVELS)): ci-level-%: $(SYNTH_BUILD)/$(TOP).v
	$(MAKE) LEVEL=$* ci-flow early check-floorplan
ci-levels: $(addprefix ci-level-,$(OTHER_LEVELS))

ci: signoff-ci ci-flow equivalence early check-floorplan check-floorplan-selftest checks bench-sim bench-sim-selftest \
  forward-bench forward-bench-selftest flag-latency flag-latency-selftest prove-grouper prove-grouper-selftest \
  prove-result-gate prove-result-gate-selftest prove-profile-write prove-profile-write-selftest mbist-faults \
  mbist-faults-selftest quiet-cycles-selftest grouper-bench grouper-bench-selftest ci-levels

# The whole sign-off from the sources: both levels to GDS and their hand-off views, each level's own checks on its
# routed layout, the design's own checks once, the command on each level, and the strip's census. SIGNOFF_FLAGS=
# --record writes the recorded figures anew.
LAYOUT_CHECKS := gds views check-backend check-backend-selftest xcheck-netlist xcheck-netlist-selftest \
  xcheck-netlist-bist-selftest scan-shift scan-shift-selftest scan-shift-reset-selftest equivalence-final \
  equivalence-final-selftest check-view-sdc-selftest pin-table-selftest clock-latency report-exceptions \
  report-exceptions-selftest check-constants check-constants-selftest check-spares check-spares-selftest \
  spare-table-selftest global-route-selftest check-floorplan check-floorplan-selftest

# the strip's pins are held to those of release 1.1
LAYOUT_CHECKS_hds_top_150 := pin-table-unchanged

DESIGN_CHECKS := xcheck xcheck-selftest xcheck-bist-selftest reset-sync reset-sync-selftest table-reset \
  table-reset-selftest reset-compare reset-compare-selftest prove-object-id prove-object-id-selftest prove-result-gate \
  prove-result-gate-selftest forward-bench forward-bench-selftest flag-latency flag-latency-selftest \
  prove-profile-write prove-profile-write-selftest mbist-faults mbist-faults-selftest quiet-cycles-selftest grouper-bench \
  grouper-bench-selftest

.PHONY: level-checks
level-checks:
	$(MAKE) $(LAYOUT_CHECKS) $(LAYOUT_CHECKS_$(LEVEL)) NETLIST=$(BUILD)/finish/$(TOP).v

signoff:
	$(MAKE) synth
	$(foreach level,$(LEVELS),$(MAKE) LEVEL=$(level) level-checks &&) true
	$(MAKE) $(DESIGN_CHECKS)
	$(foreach level,$(LEVELS),signoff run signoff/$(level).toml $(SIGNOFF_FLAGS) &&) true
	$(MAKE) census census-selftest gating-table-selftest

# power and static IR drop of the finished layout at the memory self-test's activity: the workload run ends with a
# passing march, timed between its FIGURE lines bist_start_ns and bist_end_ns
BIST_ACTIVITY ?= workload
.PHONY: signoff-bist-power
signoff-bist-power: $(BUILD)/finish/$(TOP).odb
	signoff run signoff/$(LEVEL).toml -D activity=$(BIST_ACTIVITY) -D window=bist --only power,ir --out build/signoff-bist-power-$(LEVEL)

# a report, not a check: each test enable's data checks at the slow corner on the finished layout, and its hold slack
# against the slow Liberty's 0.91 ns, which the constraints do not ask
.PHONY: bist-enable-slack
bist-enable-slack: $(BUILD)/finish/$(TOP).odb scripts/routed_timing.tcl scripts/bist_enable_slack.tcl
	@openroad -no_splash -exit scripts/bist_enable_slack.tcl > $(BUILD)/finish/bist_enable_slack.log 2>&1 \
	  || { tail -20 $(BUILD)/finish/bist_enable_slack.log; exit 1; }
	@grep -E '^(pin|u_|worst)' $(BUILD)/finish/bist_enable_slack.log

# the small picture in the README, made from the routed layout's picture
LAYOUT_PICTURE := $(call level_setting,layout_picture)
readme-picture: $(BUILD)/finish/layout.png
	@test -n "$(LAYOUT_PICTURE)" || { echo "$(LEVEL_SETTINGS) sets no layout_picture"; exit 1; }
	convert $< -resize 900x -colors 64 PNG8:$(LAYOUT_PICTURE)

# the routed layout with the clock gates and the spare clusters marked, for the record of release 1.2
MACRO_MASTERS := $(shell sed -n '/^set macro_masters {/,/^}/p' flow/settings.tcl | grep -v '[{}]')
recovery-picture: $(BUILD)/finish/$(TOP).def scripts/marked_picture.py
	python3 -B scripts/marked_picture.py --def $< \
	  $(foreach master,$(MACRO_MASTERS),--lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(master).lef) --out runs/recovery.png

clean:
	rm -rf $(BUILD) build/signoff-early-$(LEVEL) build/signoff-ci

# clock tree, routing, finish and hand-off views
include flow/backend.mk

# spare cells of the finished layout: their check and the table of the integration notes
include flow/spare_cells.mk

# tie cells and constant nets, and the global-route stage's overflow stop on a blocked input
include flow/constants.mk

.PHONY: report-exceptions report-exceptions-selftest
# each mode's timing exceptions by launch and capture clock, on the routed layout at the slow corner
EXCEPTIONS := $(BUILD)/exceptions

report-exceptions: $(ROUTED) scripts/report_exceptions.tcl tests/exceptions.tsv tests/reset_sync_tb.sv tests/scan_shift_tb.sv
	@mkdir -p $(EXCEPTIONS)
	@status=0; for mode in func shift; do \
	  SDC=constraints/$$mode.sdc OUT_DIR=$(EXCEPTIONS) $(CHECK_RUN) scripts/report_exceptions.tcl > $(EXCEPTIONS)/$$mode.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|$$mode:|  [^ ]+ -> [^ ]+: |  backed: |  listed: )" $(EXCEPTIONS)/$$mode.log; \
	done; exit $$status

# A false path between the two stages of a clk_core synchronizer, added to the func constraints, must be
# the one pair that fails the report, with the reset pins' pairs backed as in func. So must a data check on a
# macro's functional enable, which no row lists.
report-exceptions-selftest: $(ROUTED) scripts/report_exceptions.tcl tests/exceptions.tsv
	@rm -rf $(EXCEPTIONS)/selftest
	@mkdir -p $(EXCEPTIONS)/selftest
	@{ cat constraints/func.sdc; \
	  echo 'set_false_path -from [get_cells {u_cdc.u_cfg_req.meta$$_DFF_PP0_}] -to [get_cells {u_cdc.u_cfg_req.q$$_DFF_PP0_}]'; } \
	  > $(EXCEPTIONS)/selftest/same_clock.sdc
	@log=$(EXCEPTIONS)/selftest/same_clock.log; \
	  if SDC=$(EXCEPTIONS)/selftest/same_clock.sdc MODE=func OUT_DIR=$(EXCEPTIONS)/selftest $(CHECK_RUN) scripts/report_exceptions.tcl \
	    > $$log 2>&1; then echo "not caught: same_clock.sdc"; exit 1; fi; \
	  caught='^FAIL: func: set_false_path -from u_cdc.u_cfg_req.meta.* launched and captured by clk_core'; \
	  if ! grep -q "$$caught" $$log || [ "$$(grep -c '^FAIL: func: ' $$log)" != 1 ]; then echo "failed otherwise: same_clock.sdc"; tail -5 $$log; exit 1; fi; \
	  echo "caught: same_clock.sdc ($$(grep -m1 "$$caught" $$log))"
	@{ cat constraints/func.sdc; \
	  echo 'set_data_check -from [get_pins {u_ch0.u_prof.u_mem/A_CLK}] -to [get_pins {u_ch0.u_prof.u_mem/A_MEN}] -setup 0.5'; } \
	  > $(EXCEPTIONS)/selftest/unlisted_check.sdc
	@log=$(EXCEPTIONS)/selftest/unlisted_check.log; \
	  if SDC=$(EXCEPTIONS)/selftest/unlisted_check.sdc MODE=func OUT_DIR=$(EXCEPTIONS)/selftest $(CHECK_RUN) scripts/report_exceptions.tcl \
	    > $$log 2>&1; then echo "not caught: unlisted_check.sdc"; exit 1; fi; \
	  caught='^FAIL: func: set_data_check .* -to u_ch0.u_prof.u_mem/A_MEN checks 1 endpoints .* no row of'; \
	  if ! grep -q "$$caught" $$log || [ "$$(grep -c '^FAIL: func: ' $$log)" != 1 ]; then echo "failed otherwise: unlisted_check.sdc"; tail -5 $$log; exit 1; fi; \
	  echo "caught: unlisted_check.sdc ($$(grep -m1 "$$caught" $$log))"

# own checks: four-state reset check and scan shift
include tools/checks.mk

# the bench in the four-state simulator
include tools/bench.mk

# equivalence of the finished netlist with the placed one
include tools/final_equivalence.mk

# core resets during table and status accesses, and around a table write
include tests/table_reset.mk

# profile reads against write-backs in flight, in Verilator
include tests/forward_bench.mk

# latency from the input register to the run builder's flag register
include tests/flag_latency.mk

# cells, area and workload power of the finished level by class and unit, and each register group's load enable
include scripts/census.mk

# the die, core, macros and pins of release 1.1, as the floorplan check compares them
include flow/floorplan_record.mk

# the result gate's proof: the classifier's held result never reaches an APB reply
include tests/formal/result_gate.mk

# a routed layout timed at another clk_core period
include scripts/feasibility.mk

# the profile write proof: a write enable held at 1 changes no output of a channel
include tests/formal/profile_write.mk

# the memory self-test against faulty macro models
include tests/mbist_faults.mk

# the bench and model of release 1.4 on the current RTL
include tests/bench_1_4.mk

# the grouper's runs at three windows
include tests/grouper_bench.mk

# unit regions and long-path lengths of the first placement, before the clock tree
.PHONY: first-placement
first-placement: $(BUILD)/place/$(TOP).odb scripts/first_placement.tcl
	@$(call PNR_SCRIPT,scripts/first_placement.tcl) > $(BUILD)/place/first_placement.log 2>&1 \
	  || { tail -20 $(BUILD)/place/first_placement.log; exit 1; }
	@cat $(BUILD)/first_placement/*.tsv

# The strip's finished layout against that of release 1.5's sign-off, rebuilt from its commit in the build
# folder: DEF and netlist byte for byte, the GDS record by record with its dates set aside. Neither make signoff
# nor CI runs it or its self-test, because a change of the RTL leaves the strip's layout unlike release 1.5's.
STRIP_REFERENCE_COMMIT ?= 6655502
STRIP_REFERENCE := build/reference_1_5
.PHONY: strip-compare strip-compare-selftest
$(STRIP_REFERENCE)/src/build/hds_top/gds/hds_top.gds:
	@rm -rf $(STRIP_REFERENCE) && mkdir -p $(STRIP_REFERENCE)/src
	@git archive $(STRIP_REFERENCE_COMMIT) | tar -x -C $(STRIP_REFERENCE)/src
	@echo "layout of release 1.5 ($(STRIP_REFERENCE_COMMIT))"
	@env -u LEVEL $(MAKE) -s -C $(STRIP_REFERENCE)/src gds > $(STRIP_REFERENCE)/gds.log 2>&1 \
	  || { tail -20 $(STRIP_REFERENCE)/gds.log; exit 1; }

strip-compare: $(STRIP_REFERENCE)/src/build/hds_top/gds/hds_top.gds $(BUILD)/gds/$(TOP).gds scripts/compare_layout.py
	@python3 -B scripts/compare_layout.py --reference $(STRIP_REFERENCE)/src/build/hds_top --build $(BUILD)

# a moved cell in the DEF and a changed shape in the GDS must fail, and changed dates alone must not
STRIP_BAD := $(STRIP_REFERENCE)/selftest
strip-compare-selftest: $(STRIP_REFERENCE)/src/build/hds_top/gds/hds_top.gds scripts/compare_layout.py
	@rm -rf $(STRIP_BAD) && mkdir -p $(STRIP_BAD)/dates/finish $(STRIP_BAD)/dates/gds
	@cp $(STRIP_REFERENCE)/src/build/hds_top/finish/$(TOP).def $(STRIP_REFERENCE)/src/build/hds_top/finish/$(TOP).v \
	  $(STRIP_BAD)/dates/finish/
	@python3 -B -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[11] ^= 1; \
	  open(sys.argv[2], "wb").write(data)' $(STRIP_REFERENCE)/src/build/hds_top/gds/$(TOP).gds $(STRIP_BAD)/dates/gds/$(TOP).gds
	@python3 -B scripts/compare_layout.py --reference $(STRIP_REFERENCE)/src/build/hds_top --build $(STRIP_BAD)/dates \
	  > $(STRIP_BAD)/dates.log || { cat $(STRIP_BAD)/dates.log; echo "a change of date alone fails the comparison"; exit 1; }
	@echo "passed: dates ($$(grep '^GDS' $(STRIP_BAD)/dates.log))"
	@cp -r $(STRIP_BAD)/dates $(STRIP_BAD)/moved_cell
	@sed -i '0,/+ PLACED ( \([0-9]*\) /s//+ PLACED ( 1\1 /' $(STRIP_BAD)/moved_cell/finish/$(TOP).def
	@cp -r $(STRIP_BAD)/dates $(STRIP_BAD)/shape
	@python3 -B -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[-40] ^= 1; \
	  open(sys.argv[1], "wb").write(data)' $(STRIP_BAD)/shape/gds/$(TOP).gds
	@for bad in moved_cell shape; do \
	  if python3 -B scripts/compare_layout.py --reference $(STRIP_REFERENCE)/src/build/hds_top --build $(STRIP_BAD)/$$bad \
	    > $(STRIP_BAD)/$$bad.log 2>&1; then echo "not caught: $$bad"; exit 1; fi; \
	  echo "caught: $$bad ($$(grep -m1 FAIL $(STRIP_BAD)/$$bad.log))"; done
