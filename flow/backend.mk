SCHEDULE_TABLE := $(shell sed -n 's/^set schedule_table //p' $(LEVEL_SETTINGS))
BACKEND_INPUTS := flow/backend_settings.tcl flow/backend_load.tcl flow/schedule_procs.tcl $(SCHEDULE_TABLE) \
  tools/backend_hooks.tcl

.PHONY: cts route finish gds views backend-picture congestion-picture congestion-global-route loop-slack check-backend check-clock-tree check-hold-buffers \
  check-schedule check-backend-selftest

# spare cells, clock tree, skew schedule, timing repair, routing, ECO and the final database
$(eval $(call stage,spare_cells,$(BUILD)/place/$(TOP).odb $(BACKEND_INPUTS)))
$(eval $(call stage,cts,$(BUILD)/spare_cells/$(TOP).odb $(BACKEND_INPUTS)))
$(eval $(call stage,schedule,$(BUILD)/cts/$(TOP).odb $(BACKEND_INPUTS)))
$(eval $(call stage,cts_repair,$(BUILD)/schedule/$(TOP).odb $(BACKEND_INPUTS)))
$(eval $(call stage,global_route,$(BUILD)/cts_repair/$(TOP).odb $(BACKEND_INPUTS)))
$(eval $(call stage,detail_route,$(BUILD)/global_route/$(TOP).odb $(BACKEND_INPUTS)))
$(eval $(call stage,eco,$(BUILD)/detail_route/$(TOP).odb $(BACKEND_INPUTS)))
$(eval $(call stage,finish,$(BUILD)/eco/$(TOP).odb $(BACKEND_INPUTS)))

cts: $(BUILD)/cts_repair/$(TOP).odb
	@cat $(BUILD)/cts_repair/summary.txt

route: $(BUILD)/detail_route/$(TOP).odb
	@cat $(BUILD)/detail_route/summary.txt

finish: $(BUILD)/finish/$(TOP).odb
	@cat $(BUILD)/finish/summary.txt

# register groups of the schedule: worst slack into and out of each on the placed design
loop-slack: $(BUILD)/place/$(TOP).odb
	@mkdir -p $(BUILD)/loop_slack
	@$(call PNR_SCRIPT,scripts/loop_slack.tcl) > $(BUILD)/loop_slack/loop_slack.log 2>&1 \
	  || { tail -20 $(BUILD)/loop_slack/loop_slack.log; exit 1; }
	@cat $(BUILD)/loop_slack/loop_slack.txt

# stream-out with the kit's layouts
$(BUILD)/gds/$(TOP).gds: $(BUILD)/finish/$(TOP).odb flow/gds.py
	@echo "gds"
	@mkdir -p $(@D)
	@$(PYTHON_EXE) flow/gds.py $(BUILD)/finish/$(TOP).def $(BUILD)/finish/layout_views.txt $(TOP) $@ > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }

gds: $(BUILD)/gds/$(TOP).gds

# hand-off views: abstract, Liberty of each corner in a session of its own, netlist, parasitics, constraints
VIEW_CORNERS := slow typ fast
$(BUILD)/views/$(TOP).lef: $(BUILD)/finish/$(TOP).odb flow/views.tcl $(BACKEND_INPUTS)
	@echo "views"
	@mkdir -p $(@D)
	@for mode in func shift; do \
	  VIEW_MODE=$$mode $(call PNR_SCRIPT,flow/views.tcl) > $(@D)/views_$$mode.log 2>&1 \
	    || { tail -20 $(@D)/views_$$mode.log; exit 1; }; \
	done

$(BUILD)/views/$(TOP)_%.lib: $(BUILD)/finish/$(TOP).odb flow/timing_view.tcl $(BACKEND_INPUTS)
	@echo "timing view $*"
	@mkdir -p $(@D)
	@VIEW_CORNER=$* $(call PNR_SCRIPT,flow/timing_view.tcl) > $(@D)/timing_view_$*.log 2>&1 \
	  || { tail -20 $(@D)/timing_view_$*.log; exit 1; }

views: $(BUILD)/views/$(TOP).lef $(BUILD)/views/sdc_checked $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(TOP)_$(corner).lib) gds
	@ls $(BUILD)/views

# picture of the routed block
$(BUILD)/finish/layout.png: $(BUILD)/finish/$(TOP).odb flow/backend_picture.tcl
	@QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/backend_picture.tcl > $(BUILD)/finish/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/finish/picture.log; exit 1; }

backend-picture: $(BUILD)/finish/layout.png

# global-route congestion of the final placement, as the level's picture in runs/
CONGESTION_PICTURE := $(call level_setting,congestion_picture)

$(BUILD)/finish/congestion.csv: $(BUILD)/finish/$(TOP).odb flow/congestion.tcl
	@QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/congestion.tcl > $(BUILD)/finish/congestion.log 2>&1 \
	  || { tail -20 $(BUILD)/finish/congestion.log; exit 1; }
	@test -s $@ || { tail -20 $(BUILD)/finish/congestion.log; echo "no heat map written"; exit 1; }

congestion-picture: $(BUILD)/finish/congestion.csv scripts/congestion_picture.py
	@test -n "$(CONGESTION_PICTURE)" || { echo "$(LEVEL_SETTINGS) sets no congestion_picture"; exit 1; }
	@python3 -B scripts/congestion_picture.py --csv $< --out $(CONGESTION_PICTURE) --edges $(BUILD)/finish/pin_edges.tsv
	@grep -A9 'Final congestion report' $(BUILD)/finish/congestion.log

# the same heat map on the global route's placement, before detailed routing, with the use along the pin edges
$(BUILD)/global_route/congestion.csv: $(BUILD)/global_route/$(TOP).odb flow/congestion.tcl
	@CONGESTION_STAGE=global_route QT_QPA_PLATFORM=offscreen timeout 900 openroad -no_splash -gui flow/congestion.tcl \
	  > $(BUILD)/global_route/congestion.log 2>&1 || { tail -20 $(BUILD)/global_route/congestion.log; exit 1; }
	@test -s $@ || { tail -20 $(BUILD)/global_route/congestion.log; echo "no heat map written"; exit 1; }

congestion-global-route: $(BUILD)/global_route/congestion.csv scripts/congestion_picture.py
	@python3 -B scripts/congestion_picture.py --csv $< --out $(BUILD)/global_route/congestion.png \
	  --edges $(BUILD)/global_route/pin_edges.tsv
	@grep -A9 'Final congestion report' $(BUILD)/global_route/congestion.log

# the project's own checks on the routed layout, at the slow corner with its extracted parasitics
CHECK_RUN = openroad -no_splash -exit
ROUTED := $(BUILD)/finish/$(TOP).odb scripts/routed_timing.tcl

check-clock-tree: $(ROUTED) scripts/check_clock_tree.tcl
	@$(CHECK_RUN) scripts/check_clock_tree.tcl > $(BUILD)/finish/check_clock_tree.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|median|skew)" $(BUILD)/finish/check_clock_tree.log; exit $$status

check-hold-buffers: $(ROUTED) scripts/check_hold_buffers.tcl
	@$(CHECK_RUN) scripts/check_hold_buffers.tcl > $(BUILD)/finish/check_hold_buffers.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|hold_share)" $(BUILD)/finish/check_hold_buffers.log; exit $$status

# also writes the schedule table with the achieved offsets, the level's record in runs/
check-schedule: $(ROUTED) scripts/check_schedule.tcl $(SCHEDULE_TABLE)
	@$(CHECK_RUN) scripts/check_schedule.tcl > $(BUILD)/finish/check_schedule.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL)" $(BUILD)/finish/check_schedule.log; exit $$status

check-backend: check-clock-tree check-hold-buffers check-schedule

# each check must fail on the broken input made for it, with the FAIL line written beside it
BAD := $(BUILD)/check_selftest_backend
define expect_failure
	@if $(1) $(CHECK_RUN) $(2) > $(BAD)/$(3).log 2>&1; then echo "not caught: $(3)"; exit 1; fi; \
	  test -s $(BAD)/$(3).expect || { echo "no expected failure for $(3)"; exit 1; }; \
	  found=$$(grep -m1 -E -f $(BAD)/$(3).expect $(BAD)/$(3).log); \
	  if [ -z "$$found" ]; then echo "failed otherwise: $(3) ($$(grep -m1 '^FAIL' $(BAD)/$(3).log))"; exit 1; fi; \
	  echo "caught: $(3) ($$found)"
endef

check-backend-selftest: $(ROUTED) scripts/make_bad_backend.tcl scripts/check_clock_tree.tcl scripts/check_hold_buffers.tcl \
  scripts/check_schedule.tcl
	@rm -rf $(BAD)
	@mkdir -p $(BAD)
	@$(CHECK_RUN) scripts/make_bad_backend.tcl > $(BAD)/make_bad_backend.log 2>&1 \
	  || { tail -20 $(BAD)/make_bad_backend.log; exit 1; }
	$(call expect_failure,PARASITICS=$(BAD)/slow_tree.spef,scripts/check_clock_tree.tcl,slow_tree)
	$(call expect_failure,LAYOUT=$(BAD)/late_leaf.def,scripts/check_clock_tree.tcl,late_leaf)
	$(call expect_failure,LAYOUT=$(BAD)/hold_area.def,scripts/check_hold_buffers.tcl,hold_area)
	$(call expect_failure,SCHEDULE_TABLE=$(BAD)/off_plan.tsv SCHEDULE_OUT=$(BAD)/off_plan_achieved.tsv,scripts/check_schedule.tcl,off_plan)
	$(call expect_failure,LAYOUT=$(BAD)/bist_leaf.def SCHEDULE_OUT=$(BAD)/bist_leaf_achieved.tsv,scripts/check_schedule.tcl,bist_leaf)

# hand-off checks, reports and the pin table, with their runs and broken inputs in build/handoff
HANDOFF := $(BUILD)/handoff
VIEW_MODES := func shift

.PHONY: check-view-sdc-selftest pin-table pin-table-selftest pin-table-unchanged clock-latency

# command, log, reason
define expect_view_failure
	@if $(1) > $(2) 2>&1; then echo "not caught: $(2)"; exit 1; fi; \
	  if ! grep -q "^FAIL.*$(3)" $(2); then echo "failed otherwise: $(2)"; tail -5 $(2); exit 1; fi; \
	  echo "caught: $$(grep -m1 "^FAIL.*$(3)" $(2))"
endef

# the written constraints of both modes: no path of this machine, SDC commands alone, and a clean read-back
# against the routed netlist
$(BUILD)/views/sdc_checked: $(BUILD)/views/$(TOP).lef scripts/check_view_sdc.tcl
	@for mode in $(VIEW_MODES); do \
	  VIEW_SDC=$(@D)/$(TOP)_$$mode.sdc $(CHECK_RUN) scripts/check_view_sdc.tcl > $(@D)/check_sdc_$$mode.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(@D)/check_sdc_$$mode.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS" $(@D)/check_sdc_$$mode.log; then \
	    tail -3 $(@D)/check_sdc_$$mode.log; exit 1; fi; \
	done
	@touch $@

VIEW_SDC_SELFTEST := $(HANDOFF)/sdc_selftest
VIEW_SDC_RUN = VIEW_SDC=$(VIEW_SDC_SELFTEST)/$(1).sdc $(CHECK_RUN) scripts/check_view_sdc.tcl
VIEW_SDC_LOG = $(VIEW_SDC_SELFTEST)/$(1).log

check-view-sdc-selftest: $(BUILD)/views/sdc_checked scripts/make_bad_views.py
	@rm -rf $(VIEW_SDC_SELFTEST)
	@mkdir -p $(VIEW_SDC_SELFTEST)
	@python3 -B scripts/make_bad_views.py --sdc $(BUILD)/views/$(TOP)_func.sdc --lef $(BUILD)/views/$(TOP).lef \
	  --layout $(BUILD)/finish/$(TOP).def --out $(VIEW_SDC_SELFTEST)
	$(call expect_view_failure,$(call VIEW_SDC_RUN,sdc_path),$(call VIEW_SDC_LOG,sdc_path),names a path of this machine)
	$(call expect_view_failure,$(call VIEW_SDC_RUN,sdc_source),$(call VIEW_SDC_LOG,sdc_source),calls source)
	$(call expect_view_failure,$(call VIEW_SDC_RUN,sdc_helper),$(call VIEW_SDC_LOG,sdc_helper),calls at_mean_arrival)
	$(call expect_view_failure,$(call VIEW_SDC_RUN,sdc_port),$(call VIEW_SDC_LOG,sdc_port),port 'dfct_vld' not found)
	$(call expect_view_failure,$(call VIEW_SDC_RUN,sdc_reference),$(call VIEW_SDC_LOG,sdc_reference),pin '.*_stale/CLK' not found)

# pin table of the abstract, committed
PIN_TABLE_DOC := $(call level_setting,pin_table_doc)

pin-table: $(BUILD)/views/$(TOP).lef scripts/pin_table.py
	@test -n "$(PIN_TABLE_DOC)" || { echo "$(LEVEL_SETTINGS) sets no pin_table_doc"; exit 1; }
	@python3 -B scripts/pin_table.py --lef $< --out $(PIN_TABLE_DOC) --target "pin-table$(LEVEL_ARGUMENT)"

# The pins, their order and the outline are those of release 1.1, so the table from the new abstract must equal
# the committed one. A copy with one pin moved must fail the comparison.
pin-table-unchanged: $(BUILD)/views/$(TOP).lef scripts/pin_table.py
	@mkdir -p $(HANDOFF)/pin_compare
	@python3 -B scripts/pin_table.py --lef $< --out $(HANDOFF)/pin_compare/pins.rst
	@sed '0,/1626\.240 /s//1626.720 /' $(HANDOFF)/pin_compare/pins.rst > $(HANDOFF)/pin_compare/moved.rst
	@if cmp -s $(HANDOFF)/pin_compare/moved.rst doc/pins.rst; then echo "FAIL: a pin table with dfct_valid moved compares equal"; exit 1; fi
	@echo "caught: a pin table with dfct_valid moved by half a track differs from doc/pins.rst"
	@if cmp -s $(HANDOFF)/pin_compare/pins.rst doc/pins.rst; then echo "PASS: the abstract's pin table equals doc/pins.rst"; \
	  else diff doc/pins.rst $(HANDOFF)/pin_compare/pins.rst | head -20; echo "FAIL: the abstract's pin table differs from doc/pins.rst"; exit 1; fi

PIN_SELFTEST := $(HANDOFF)/pin_selftest
PIN_TABLE_RUN = python3 -B scripts/pin_table.py --lef $(PIN_SELFTEST)/$(1).lef --out $(PIN_SELFTEST)/$(1).rst

pin-table-selftest: $(BUILD)/views/$(TOP).lef scripts/pin_table.py scripts/make_bad_views.py
	@rm -rf $(PIN_SELFTEST)
	@mkdir -p $(PIN_SELFTEST)
	@python3 -B scripts/make_bad_views.py --sdc $(BUILD)/views/$(TOP)_func.sdc --lef $< \
	  --layout $(BUILD)/finish/$(TOP).def --out $(PIN_SELFTEST)
	@python3 -B scripts/pin_table.py --lef $< --out $(PIN_SELFTEST)/pins.rst > $(PIN_SELFTEST)/pins.log 2>&1 \
	  || { cat $(PIN_SELFTEST)/pins.log; echo "the abstract itself fails"; exit 1; }
	$(call expect_view_failure,$(call PIN_TABLE_RUN,lef_no_shape),$(PIN_SELFTEST)/lef_no_shape.log,has no shape)
	$(call expect_view_failure,$(call PIN_TABLE_RUN,lef_off_edge),$(PIN_SELFTEST)/lef_off_edge.log,on no edge)

# clk_core and clk_apb insertion delay, and the arrival at the port budgets' reference register, one corner a session
clock-latency: $(BUILD)/finish/$(TOP).odb $(BUILD)/views/$(TOP).lef scripts/clock_latency.tcl \
  scripts/routed_timing.tcl
	@mkdir -p $(HANDOFF)
	@for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner $(CHECK_RUN) scripts/clock_latency.tcl > $(HANDOFF)/clock_latency_$$corner.log 2>&1; status=$$?; \
	  grep -E "^(corner|clk_|FAIL)" $(HANDOFF)/clock_latency_$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
