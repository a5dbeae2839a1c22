# ECO 1 from the netlist stage's database to GDS and views. Each stage is redone when the content of its
# inputs changes, and a stage that fails leaves no database behind.
include tools/eco1.mk

ECO1_FLOW_INPUTS := flow/settings.tcl flow/load.tcl flow/backend_settings.tcl flow/backend_load.tcl \
  flow/schedule_procs.tcl flow/skew_schedule.tsv constraints/func.sdc constraints/shift.sdc \
  constraints/environment.sdc eco/eco1/settings.tcl eco/eco1/procs.tcl $(ECO1_PNR_INPUTS)
ECO1_CHAIN_LIST := $(ECO1)/scan/chains.txt
ECO1_STAGES := place clock scan repair route finish

.PHONY: eco1-place eco1-clock eco1-scan eco1-repair eco1-route eco1-finish eco1-gds eco1-views eco1-layout

# stage, what it starts from
define eco1_stage
$(ECO1)/$(1)/inputs.key: $(2) FORCE
	$$(call content_key,$(2) eco/eco1/$(1).tcl $(ECO1_FLOW_INPUTS))

$(ECO1)/$(1)/$(TOP).odb: $(ECO1)/$(1)/inputs.key
	@echo "ECO 1 $(1)"
	@$$(call ECO1_PNR_SCRIPT,eco/eco1/$(1).tcl) > $$(@D)/$(1).log 2>&1 || { rm -f $$@; tail -20 $$(@D)/$(1).log; exit 1; }

eco1-$(1): $(ECO1)/$(1)/$(TOP).odb
	@cat $(ECO1)/$(1)/summary.txt
endef

# the place stage reads the released layout from its DEF, beside the database
$(eval $(call eco1_stage,place,$(ECO1)/netlist/$(TOP).odb $(BUILD)/finish/$(TOP).odb))

# no placement before the edited netlist is proved equal to the fresh synthesis
$(ECO1)/place/inputs.key: $(ECO1)/equivalence/passed
$(eval $(call eco1_stage,clock,$(ECO1)/place/$(TOP).odb))
$(eval $(call eco1_stage,scan,$(ECO1)/clock/$(TOP).odb))
$(eval $(call eco1_stage,repair,$(ECO1)/scan/$(TOP).odb))
$(eval $(call eco1_stage,route,$(ECO1)/repair/$(TOP).odb))
$(eval $(call eco1_stage,finish,$(ECO1)/route/$(TOP).odb))

$(ECO1_CHAIN_LIST): $(ECO1)/scan/$(TOP).odb
$(ECO1)/finish/$(TOP).def $(ECO1)/finish/$(TOP).v $(ECO1)/finish/slow.spef: $(ECO1)/finish/$(TOP).odb

# stream-out with the kit's layouts
$(ECO1)/gds/$(TOP).gds: $(ECO1)/finish/$(TOP).odb flow/gds.py
	@echo "ECO 1 gds"
	@mkdir -p $(@D)
	@$(PYTHON_EXE) flow/gds.py $(ECO1)/finish/$(TOP).def $(ECO1)/finish/layout_views.txt $(TOP) $@ > $(@D)/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(@D)/gds.log; exit 1; }

eco1-gds: $(ECO1)/gds/$(TOP).gds

# hand-off views: abstract, Liberty of each corner in a session of its own, netlist, parasitics, constraints
$(ECO1)/views/$(TOP).lef: $(ECO1)/finish/$(TOP).odb eco/eco1/views.tcl $(ECO1_FLOW_INPUTS)
	@echo "ECO 1 views"
	@mkdir -p $(@D)
	@for mode in func shift; do \
	  VIEW_MODE=$$mode $(call ECO1_PNR_SCRIPT,eco/eco1/views.tcl) > $(@D)/views_$$mode.log 2>&1 \
	    || { rm -f $@; tail -20 $(@D)/views_$$mode.log; exit 1; }; \
	done

$(ECO1)/views/$(TOP)_%.lib: $(ECO1)/finish/$(TOP).odb eco/eco1/timing_view.tcl $(ECO1_FLOW_INPUTS)
	@echo "ECO 1 timing view $*"
	@mkdir -p $(@D)
	@VIEW_CORNER=$* $(call ECO1_PNR_SCRIPT,eco/eco1/timing_view.tcl) > $(@D)/timing_view_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(@D)/timing_view_$*.log; exit 1; }

# the written constraints of both modes against the ECO's netlist
$(ECO1)/views/sdc_checked: $(ECO1)/views/$(TOP).lef scripts/check_view_sdc.tcl
	@for mode in func shift; do \
	  VIEW_SDC=$(@D)/$(TOP)_$$mode.sdc VIEW_NETLIST=$(@D)/$(TOP).v $(CHECK_RUN) scripts/check_view_sdc.tcl \
	    > $(@D)/check_sdc_$$mode.log 2>&1; status=$$?; grep -E "^(PASS|FAIL)" $(@D)/check_sdc_$$mode.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS" $(@D)/check_sdc_$$mode.log; then \
	    tail -3 $(@D)/check_sdc_$$mode.log; exit 1; fi; \
	done
	@touch $@

ECO1_TIMING_VIEWS := $(foreach corner,slow typ fast,$(ECO1)/views/$(TOP)_$(corner).lib)
eco1-views: $(ECO1)/views/$(TOP).lef $(ECO1)/views/sdc_checked $(ECO1_TIMING_VIEWS) eco1-gds
	@ls $(ECO1)/views

eco1-layout: eco1-views
	@for stage in $(ECO1_STAGES); do echo "== $$stage"; cat $(ECO1)/$$stage/summary.txt; done

# Each stage must stop on the broken input made for it, for the reason made: case, stage, message. The case
# dull_clock keeps the layout and lowers the limit of the clock slew below the slews that it has.
ECO1_BAD := $(ECO1)/selftest
ECO1_BAD_CASES := moved_start:place:the.netlist.moved open_clock:clock:has.no.clock \
  crowded_leaf:clock:clock.nets.over broken_chain:scan:forks.or.breaks slow_path:repair:repair:.slow.misses \
  blocked_pins:route:global.route.overflow blocked_access:route:router.markers dull_clock:finish:clock.slew

.PHONY: eco1-layout-selftest
eco1-layout-selftest: $(ECO1)/route/$(TOP).odb eco/eco1/make_bad_stages.tcl
	@rm -rf $(ECO1_BAD)
	@for entry in $(ECO1_BAD_CASES); do \
	  case=$${entry%%:*}; rest=$${entry#*:}; stage=$${rest%%:*}; reason=$${rest#*:}; folder=$(ECO1_BAD)/$$case; \
	  mkdir -p $$folder; \
	  ECO1_BUILD=$$folder BAD_CASE=$$case BAD_SOURCE=$(ECO1) $(call ECO1_PNR_SCRIPT,eco/eco1/make_bad_stages.tcl) \
	    > $$folder/make_bad.log 2>&1 || { tail -5 $$folder/make_bad.log; exit 1; }; \
	  slew=; [ $$case = dull_clock ] && slew=ECO1_CLOCK_SLEW_MAX=0.05; \
	  if env ECO1_BUILD=$$folder $$slew $(call ECO1_PNR_SCRIPT,eco/eco1/$$stage.tcl) > $$folder/$$stage.log 2>&1; then \
	    echo "not caught: $$case"; exit 1; fi; \
	  if ! grep -q "^Error.*$$reason" $$folder/$$stage.log; then \
	    echo "failed otherwise: $$case"; tail -5 $$folder/$$stage.log; exit 1; fi; \
	  echo "caught: $$case ($$(grep -m1 "^Error" $$folder/$$stage.log | grep -o "$$stage: .*"))"; \
	done
