# the project's own checks on the ECO 2 database, each as release 1.2 runs it on its own
ECO2_CHECKS := $(ECO2)/checks
ECO2_DEF := $(ECO2)/finish/$(TOP).def
ECO2_NETLIST := $(ECO2)/finish/$(TOP).v
ECO2_CHAIN_LIST := $(ECO2)/finish/chains.txt
ECO2_USED := $(ECO2)/finish/spares_used.tsv
ECO2_ROUTED := $(ECO2_DEF) $(ECO2)/finish/slow.spef scripts/routed_timing.tcl
ECO2_LAYOUT := LAYOUT=$(ECO2_DEF) PARASITICS=$(ECO2)/finish/slow.spef

# the spare cells that the ECO connected, by name, from the table of the edit
ECO2_SPARES_USED = $$(test -s $(ECO2_USED) && tail -n +2 $(ECO2_USED) | cut -f2 | xargs)

$(ECO2)/finish/fast.spef $(ECO2)/finish/typ.spef $(ECO2_USED): $(ECO2)/finish/$(TOP).odb

.PHONY: eco2-check-clock-tree eco2-check-hold-buffers eco2-check-schedule eco2-check-backend eco2-clock-latency \
  eco2-scan-shift eco2-scan-shift-selftest eco2-xcheck eco2-xcheck-netlist eco2-reset-sync eco2-check-spares \
  eco2-check-spares-selftest eco2-check-constants eco2-check-constants-selftest eco2-pin-table-unchanged \
  eco2-pin-table-selftest eco2-check-view-sdc-selftest eco2-check-floorplan eco2-check-floorplan-selftest \
  eco2-report-exceptions eco2-report-exceptions-selftest eco2-checks

# clock targets, hold buffers and the schedule on the routed layout at the slow corner
eco2-check-clock-tree: $(ECO2_ROUTED) scripts/check_clock_tree.tcl
	@mkdir -p $(ECO2_CHECKS)
	@$(ECO2_LAYOUT) $(CHECK_RUN) scripts/check_clock_tree.tcl > $(ECO2_CHECKS)/check_clock_tree.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|registers|median|skew)" $(ECO2_CHECKS)/check_clock_tree.log; exit $$status

eco2-check-hold-buffers: $(ECO2_ROUTED) scripts/check_hold_buffers.tcl
	@mkdir -p $(ECO2_CHECKS)
	@$(ECO2_LAYOUT) $(CHECK_RUN) scripts/check_hold_buffers.tcl > $(ECO2_CHECKS)/check_hold_buffers.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|hold_)" $(ECO2_CHECKS)/check_hold_buffers.log; exit $$status

# also writes the ECO's schedule table with the achieved offsets, runs/skew_schedule_eco2.tsv
eco2-check-schedule: $(ECO2_ROUTED) scripts/check_schedule.tcl flow/skew_schedule.tsv
	@mkdir -p $(ECO2_CHECKS)
	@$(ECO2_LAYOUT) SCHEDULE_OUT=runs/skew_schedule_eco2.tsv $(CHECK_RUN) scripts/check_schedule.tcl \
	  > $(ECO2_CHECKS)/check_schedule.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|median)" $(ECO2_CHECKS)/check_schedule.log; \
	  awk -F'\t' 'NR > 3 { error = $$4 < 0 ? -$$4 : $$4; if (error >= worst) { worst = error; group = $$1 } } \
	    END { if (group != "") printf "worst_error_ns %.3f (%s)\n", worst, group }' runs/skew_schedule_eco2.tsv; \
	  exit $$status

eco2-check-backend: eco2-check-clock-tree eco2-check-hold-buffers eco2-check-schedule

# clk_core and clk_apb insertion delay and the budgets' reference register, one corner a session
eco2-clock-latency: $(ECO2_ROUTED) $(ECO2)/finish/typ.spef $(ECO2)/finish/fast.spef $(ECO2)/views/$(TOP).lef \
  scripts/clock_latency.tcl
	@mkdir -p $(ECO2_CHECKS)
	@for corner in slow typ fast; do \
	  CORNER=$$corner LAYOUT=$(ECO2_DEF) PARASITICS=$(ECO2)/finish/$$corner.spef VIEW_SDC=$(ECO2)/views/$(TOP)_func.sdc \
	    $(CHECK_RUN) scripts/clock_latency.tcl > $(ECO2_CHECKS)/clock_latency_$$corner.log 2>&1; status=$$?; \
	  grep -E "^(corner|clk_|FAIL)" $(ECO2_CHECKS)/clock_latency_$$corner.log; \
	  [ $$status -eq 0 ] && ! grep -q "^FAIL" $(ECO2_CHECKS)/clock_latency_$$corner.log || exit 1; \
	done

# The simulations are the released targets on the ECO's netlist and chains, or on the patched RTL copy, with
# their runs in the ECO's checks folder. The faults of the RTL self-tests apply to the patched copy, and the
# chain listing's check takes the used spare flops as flops of the design.
# The sub-makes read copies of the netlist and chains made here. Given the files of the finish stage, each would
# recompute the stages' keys, and two doing so at once under -j can leave a key half written, which starts a
# rebuild.
ECO2_SIM_INPUTS := $(ECO2_CHECKS)/sim_inputs
ECO2_NETLIST_SIM := NETLIST=$(ECO2_SIM_INPUTS)/$(TOP).v CHAIN_LIST=$(ECO2_SIM_INPUTS)/chains.txt CHECKS=$(ECO2_CHECKS)
ECO2_RTL_SIM := DESIGN_JSON=$(ECO2_DESIGN) CHECKS=$(ECO2_CHECKS) SOURCE_ROOT=$(ECO2_SRC)

$(ECO2_SIM_INPUTS)/$(TOP).v: $(ECO2_NETLIST)
	@mkdir -p $(@D)
	@cp $< $@

$(ECO2_SIM_INPUTS)/chains.txt: $(ECO2_CHAIN_LIST)
	@mkdir -p $(@D)
	@cp $< $@

eco2-scan-shift: $(ECO2_SIM_INPUTS)/$(TOP).v $(ECO2_SIM_INPUTS)/chains.txt $(ECO2_USED)
	@SPARES_USED="$(ECO2_SPARES_USED)" $(MAKE) --no-print-directory scan-shift $(ECO2_NETLIST_SIM)

# runs the scan shift first, as the released self-tests do
eco2-scan-shift-selftest: $(ECO2_SIM_INPUTS)/$(TOP).v $(ECO2_SIM_INPUTS)/chains.txt $(ECO2_USED)
	@SPARES_USED="$(ECO2_SPARES_USED)" $(MAKE) --no-print-directory scan-shift-selftest scan-shift-reset-selftest $(ECO2_NETLIST_SIM)

eco2-xcheck: $(ECO2_SRC)/patched
	@$(MAKE) --no-print-directory xcheck xcheck-selftest $(ECO2_RTL_SIM)

eco2-xcheck-netlist: $(ECO2_SIM_INPUTS)/$(TOP).v
	@$(MAKE) --no-print-directory xcheck-netlist xcheck-netlist-selftest $(ECO2_NETLIST_SIM)

eco2-reset-sync: $(ECO2_SRC)/patched
	@$(MAKE) --no-print-directory reset-sync reset-sync-selftest $(ECO2_RTL_SIM)

# spare clusters with the used cells named: those drive a load, the rest stay tied with open outputs
ECO2_SPARES := $(ECO2_CHECKS)/spares

eco2-check-spares: $(ECO2_DEF) $(ECO2_USED) scripts/check_spares.tcl
	@mkdir -p $(ECO2_SPARES)
	@SPARES_USED="$(ECO2_SPARES_USED)" LAYOUT=$(ECO2_DEF) $(CHECK_RUN) scripts/check_spares.tcl \
	  > $(ECO2_SPARES)/check_spares.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|spares used|registers|spare area|check of)" $(ECO2_SPARES)/check_spares.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS: used spares drive a load" $(ECO2_SPARES)/check_spares.log; then exit 1; fi

# case, spare cells named as used, reason
define eco2_spare_failure
	@if LAYOUT=$(ECO2_SPARES)/selftest/$(1).def SPARES_USED="$(2)" $(CHECK_RUN) scripts/check_spares.tcl \
	  > $(ECO2_SPARES)/selftest/$(1).log 2>&1; then echo "not caught: $(1)"; exit 1; fi; \
	  if ! grep -q "^FAIL: .*$(3)" $(ECO2_SPARES)/selftest/$(1).log; then \
	    echo "failed otherwise: $(1)"; tail -5 $(ECO2_SPARES)/selftest/$(1).log; exit 1; fi; \
	  echo "caught: $(1) ($$(grep -m1 "^FAIL: .*$(3)" $(ECO2_SPARES)/selftest/$(1).log))"
endef

# The released broken copies, made from the ECO's layout, and the ECO's layout itself with the new flip-flop
# left off the list or an unused flip-flop put on it.
eco2-check-spares-selftest: eco2-check-spares scripts/make_bad_spares.tcl
	@rm -rf $(ECO2_SPARES)/selftest
	@mkdir -p $(ECO2_SPARES)/selftest
	@LAYOUT=$(ECO2_DEF) BAD_DIR=$(ECO2_SPARES)/selftest $(CHECK_RUN) scripts/make_bad_spares.tcl \
	  > $(ECO2_SPARES)/selftest/make_bad_spares.log 2>&1 || { tail -20 $(ECO2_SPARES)/selftest/make_bad_spares.log; exit 1; }
	@ln -sf $(abspath $(ECO2_DEF)) $(ECO2_SPARES)/selftest/flop_unlisted.def
	@ln -sf $(abspath $(ECO2_DEF)) $(ECO2_SPARES)/selftest/idle_listed.def
	$(call eco2_spare_failure,cluster_removed,$(ECO2_SPARES_USED),um from the nearest cluster)
	$(call eco2_spare_failure,output_connected,$(ECO2_SPARES_USED),outputs open: spare5_nand2_0/Y is connected)
	$(call eco2_spare_failure,tie_nine,$(ECO2_SPARES_USED),drives 9 pins)
	$(call eco2_spare_failure,flop_unlisted,$$(echo $(ECO2_SPARES_USED) | sed 's/spare9_flop_0//'),spare9_flop_0/CLK is on the clock net)
	$(call eco2_spare_failure,idle_listed,$(ECO2_SPARES_USED) spare9_flop_1,spare9_flop_1 is listed as used but drives nothing)

# tie cells and constant nets, with the ties that the ECO freed against release 1.2's finished layout
ECO2_CONSTANTS := $(ECO2_CHECKS)/constants

$(ECO2_CONSTANTS)/tie_loads_1_2.tsv: $(BUILD)/finish/$(TOP).def scripts/check_constants.tcl
	@mkdir -p $(@D)
	@LAYOUT=$(BUILD)/finish/$(TOP).def TIE_LOADS_OUT=$@.new $(CHECK_RUN) scripts/check_constants.tcl \
	  > $(@D)/check_constants_1_2.log 2>&1 || { tail -20 $(@D)/check_constants_1_2.log; exit 1; }
	@mv $@.new $@

eco2-check-constants: $(ECO2_DEF) $(ECO2_CONSTANTS)/tie_loads_1_2.tsv scripts/check_constants.tcl
	@LAYOUT=$(ECO2_DEF) TIE_LOADS_BEFORE=$(ECO2_CONSTANTS)/tie_loads_1_2.tsv $(CHECK_RUN) scripts/check_constants.tcl \
	  > $(ECO2_CONSTANTS)/check_constants.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|tie|constant|repeaters|reset|pins)" $(ECO2_CONSTANTS)/check_constants.log; \
	  [ $$status -eq 0 ] && grep -q "^PASS" $(ECO2_CONSTANTS)/check_constants.log \
	    && grep -q "^ties_freed" $(ECO2_CONSTANTS)/check_constants.log

# the released broken copies and reasons, made from the ECO's layout
eco2-check-constants-selftest: $(ECO2_DEF) scripts/make_bad_constants.tcl scripts/check_constants.tcl
	@rm -rf $(ECO2_CONSTANTS)/selftest
	@mkdir -p $(ECO2_CONSTANTS)/selftest
	@LAYOUT=$(ECO2_DEF) BAD_DIR=$(ECO2_CONSTANTS)/selftest $(CHECK_RUN) scripts/make_bad_constants.tcl \
	  > $(ECO2_CONSTANTS)/selftest/make_bad_constants.log 2>&1 || { tail -20 $(ECO2_CONSTANTS)/selftest/make_bad_constants.log; exit 1; }
	@for entry in $(CONSTANTS_BAD_CASES); do \
	  case=$${entry%%:*}; reason=$${entry#*:}; log=$(ECO2_CONSTANTS)/selftest/$$case.log; \
	  if LAYOUT=$(ECO2_CONSTANTS)/selftest/$$case.def $(CHECK_RUN) scripts/check_constants.tcl > $$log 2>&1; then \
	    echo "not caught: $$case"; exit 1; fi; \
	  if ! grep -q "^FAIL: .*$$reason" $$log; then echo "failed otherwise: $$case"; tail -5 $$log; exit 1; fi; \
	  echo "caught: $$case ($$(grep -m1 "^FAIL: .*$$reason" $$log))"; \
	done

# The pins, their order and the outline are frozen, so the table from the ECO's abstract must equal the
# committed one but for the line that names the abstract. A copy with one pin moved must differ.
ECO2_HANDOFF := $(ECO2_CHECKS)/handoff
ECO2_PINS := $(ECO2_HANDOFF)/pin_compare
PIN_TABLE_SOURCE := ^This page is generated by

eco2-pin-table-unchanged: $(ECO2)/views/$(TOP).lef scripts/pin_table.py
	@mkdir -p $(ECO2_PINS)
	@python3 -B scripts/pin_table.py --lef $< --out $(ECO2_PINS)/pins.rst
	@for table in doc/pins.rst $(ECO2_PINS)/pins.rst; do \
	  [ "$$(grep -c '$(PIN_TABLE_SOURCE)' $$table)" = 1 ] || { echo "FAIL: $$table names its abstract on $$(grep -c '$(PIN_TABLE_SOURCE)' $$table) lines, not one"; exit 1; }; \
	done
	@grep -v '$(PIN_TABLE_SOURCE)' doc/pins.rst > $(ECO2_PINS)/committed.rst
	@grep -v '$(PIN_TABLE_SOURCE)' $(ECO2_PINS)/pins.rst > $(ECO2_PINS)/table.rst
	@sed '0,/1626\.240 /s//1626.720 /' $(ECO2_PINS)/table.rst > $(ECO2_PINS)/moved.rst
	@if cmp -s $(ECO2_PINS)/moved.rst $(ECO2_PINS)/committed.rst; then echo "FAIL: a pin table with dfct_valid moved compares equal"; exit 1; fi
	@echo "caught: a pin table with dfct_valid moved by half a track differs from doc/pins.rst"
	@if cmp -s $(ECO2_PINS)/table.rst $(ECO2_PINS)/committed.rst; then \
	  echo "PASS: the ECO's pin table equals doc/pins.rst but for the abstract it names"; \
	else diff $(ECO2_PINS)/committed.rst $(ECO2_PINS)/table.rst | head -20; echo "FAIL: the ECO's pin table differs from doc/pins.rst"; exit 1; fi

# broken copies of the ECO's written constraints and abstract, from the released generator
$(ECO2_HANDOFF)/bad_views/made: $(ECO2)/views/sdc_checked scripts/make_bad_views.py
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@python3 -B scripts/make_bad_views.py --sdc $(ECO2)/views/$(TOP)_func.sdc --lef $(ECO2)/views/$(TOP).lef \
	  --layout $(ECO2_DEF) --out $(@D)
	@touch $@

ECO2_BAD_VIEWS := $(ECO2_HANDOFF)/bad_views
ECO2_VIEW_SDC_RUN = VIEW_SDC=$(ECO2_BAD_VIEWS)/$(1).sdc VIEW_NETLIST=$(ECO2)/views/$(TOP).v $(CHECK_RUN) scripts/check_view_sdc.tcl
ECO2_PIN_TABLE_RUN = python3 -B scripts/pin_table.py --lef $(ECO2_BAD_VIEWS)/$(1).lef --out $(ECO2_BAD_VIEWS)/$(1).rst

eco2-check-view-sdc-selftest: $(ECO2_BAD_VIEWS)/made scripts/check_view_sdc.tcl
	$(call expect_view_failure,$(call ECO2_VIEW_SDC_RUN,sdc_path),$(ECO2_BAD_VIEWS)/sdc_path.log,names a path of this machine)
	$(call expect_view_failure,$(call ECO2_VIEW_SDC_RUN,sdc_source),$(ECO2_BAD_VIEWS)/sdc_source.log,calls source)
	$(call expect_view_failure,$(call ECO2_VIEW_SDC_RUN,sdc_helper),$(ECO2_BAD_VIEWS)/sdc_helper.log,calls at_mean_arrival)
	$(call expect_view_failure,$(call ECO2_VIEW_SDC_RUN,sdc_port),$(ECO2_BAD_VIEWS)/sdc_port.log,port 'dfct_vld' not found)
	$(call expect_view_failure,$(call ECO2_VIEW_SDC_RUN,sdc_reference),$(ECO2_BAD_VIEWS)/sdc_reference.log,pin '.*_stale/CLK' not found)

eco2-pin-table-selftest: $(ECO2_BAD_VIEWS)/made scripts/pin_table.py
	$(call expect_view_failure,$(call ECO2_PIN_TABLE_RUN,lef_no_shape),$(ECO2_BAD_VIEWS)/lef_no_shape.log,has no shape)
	$(call expect_view_failure,$(call ECO2_PIN_TABLE_RUN,lef_off_edge),$(ECO2_BAD_VIEWS)/lef_off_edge.log,on no edge)

# the floorplan, pins, grid and chains of the routed layout against release 1.1's record
ECO2_FLOORPLAN := $(ECO2_CHECKS)/floorplan

eco2-check-floorplan: $(ECO2_DEF) $(ECO2_USED) scripts/check_floorplan.tcl
	@mkdir -p $(ECO2_FLOORPLAN)
	@SPARES_USED="$(ECO2_SPARES_USED)" LAYOUT=$(ECO2_DEF) $(CHECK_RUN) scripts/check_floorplan.tcl \
	  > $(ECO2_FLOORPLAN)/check_floorplan.log 2>&1; status=$$?; \
	  grep -v "^\[INFO\|^\[WARNING" $(ECO2_FLOORPLAN)/check_floorplan.log; exit $$status

# the new flip-flop left off the list, and an unused one put on it, must each fail the chain rule
eco2-check-floorplan-selftest: eco2-check-floorplan
	@for case in flop_unlisted idle_listed; do \
	  if [ $$case = flop_unlisted ]; then used=$$(echo $(ECO2_SPARES_USED) | sed 's/spare9_flop_0//'); \
	    reason="the unused spare flop spare9_flop_0 is on a chain"; \
	  else used="$(ECO2_SPARES_USED) spare9_flop_1"; reason="spare9_flop_1 is not on exactly one chain"; fi; \
	  log=$(ECO2_FLOORPLAN)/$$case.log; \
	  if SPARES_USED="$$used" LAYOUT=$(ECO2_DEF) $(CHECK_RUN) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "not caught: $$case"; exit 1; fi; \
	  grep -q "^FAIL: $$reason" $$log || { echo "failed otherwise: $$case"; grep "^FAIL" $$log | head -5; exit 1; }; \
	  echo "caught: $$case (FAIL: $$reason)"; \
	done

# each mode's timing exceptions by launch and capture clock on the routed layout
ECO2_EXCEPTIONS := $(ECO2_CHECKS)/exceptions

eco2-report-exceptions: $(ECO2_ROUTED) scripts/report_exceptions.tcl tests/exceptions.tsv tests/reset_sync_tb.sv \
  tests/scan_shift_tb.sv
	@mkdir -p $(ECO2_EXCEPTIONS)
	@status=0; for mode in func shift; do \
	  $(ECO2_LAYOUT) SDC=constraints/$$mode.sdc OUT_DIR=$(ECO2_EXCEPTIONS) $(CHECK_RUN) scripts/report_exceptions.tcl \
	    > $(ECO2_EXCEPTIONS)/$$mode.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|$$mode:|  [^ ]+ -> [^ ]+: |  backed: )" $(ECO2_EXCEPTIONS)/$$mode.log; \
	done; exit $$status

# the released fault: a false path between the two stages of a clk_core synchronizer
eco2-report-exceptions-selftest: $(ECO2_ROUTED) scripts/report_exceptions.tcl tests/exceptions.tsv
	@rm -rf $(ECO2_EXCEPTIONS)/selftest
	@mkdir -p $(ECO2_EXCEPTIONS)/selftest
	@{ cat constraints/func.sdc; \
	  echo 'set_false_path -from [get_cells {u_cdc.u_cfg_req.meta$$_DFF_PP0_}] -to [get_cells {u_cdc.u_cfg_req.q$$_DFF_PP0_}]'; } \
	  > $(ECO2_EXCEPTIONS)/selftest/same_clock.sdc
	@log=$(ECO2_EXCEPTIONS)/selftest/same_clock.log; \
	  if $(ECO2_LAYOUT) SDC=$(ECO2_EXCEPTIONS)/selftest/same_clock.sdc MODE=func OUT_DIR=$(ECO2_EXCEPTIONS)/selftest \
	    $(CHECK_RUN) scripts/report_exceptions.tcl > $$log 2>&1; then echo "not caught: same_clock.sdc"; exit 1; fi; \
	  caught='^FAIL: func: set_false_path -from u_cdc.u_cfg_req.meta.* launched and captured by clk_core'; \
	  if ! grep -q "$$caught" $$log || [ "$$(grep -c '^FAIL: func: ' $$log)" != 1 ]; then \
	    echo "failed otherwise: same_clock.sdc"; tail -5 $$log; exit 1; fi; \
	  echo "caught: same_clock.sdc ($$(grep -m1 "$$caught" $$log))"

# equivalence of the routed netlist with the edited one
include tools/eco2_final_equivalence.mk

# Layout checks first, then the proof and the simulations, which take longest. The clock latency and the view
# self-tests read the hand-off abstract and constraints, checked as eco2-views checks them.
eco2-checks: $(ECO2)/views/sdc_checked eco2-check-backend eco2-clock-latency eco2-check-spares eco2-check-spares-selftest \
  eco2-check-constants eco2-check-constants-selftest eco2-check-floorplan eco2-check-floorplan-selftest \
  eco2-pin-table-unchanged eco2-pin-table-selftest eco2-check-view-sdc-selftest eco2-report-exceptions \
  eco2-report-exceptions-selftest eco2-equivalence-final eco2-equivalence-final-selftest eco2-xcheck eco2-reset-sync \
  eco2-xcheck-netlist eco2-scan-shift-selftest
