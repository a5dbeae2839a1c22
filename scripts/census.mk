# census of a routed level: cells, area and workload power by class, register groups with their load enables' duty
CENSUS_TOP ?= $(TOP)
CENSUS_LEVEL ?= $(CENSUS_TOP)
CENSUS_BUILD ?= $(BUILD)/finish
CENSUS_SIGNOFF ?= build/signoff/$(LEVEL)
CENSUS_OUT ?= $(BUILD)/census
CENSUS_ACTIVITY ?=
# release 1.4 sets no cell count goal, so the census only counts (a number here is a goal)
CENSUS_MAX_CELLS ?=
CENSUS_SOURCE ?= scripts/census.py on $(CENSUS_BUILD)/$(CENSUS_TOP).v and the sign-off run in $(CENSUS_SIGNOFF)

# the slow corner's Liberty, as flow/settings.tcl names it
CENSUS_MACROS := $(shell sed -n '/^set macro_masters {/,/^}/p' flow/settings.tcl | grep -v '[{}]')
CENSUS_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach master,$(CENSUS_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)

census_command = python3 scripts/census.py --netlist $(1)/$(CENSUS_TOP).v --def $(1)/$(CENSUS_TOP).def \
  $(foreach lib,$(CENSUS_LIBERTY),--liberty $(lib)) --signoff $(2) \
  $(if $(CENSUS_ACTIVITY),--activity $(CENSUS_ACTIVITY)) --out $(3) --source "$(CENSUS_SOURCE)" \
  $(if $(CENSUS_MAX_CELLS),--max-cells $(CENSUS_MAX_CELLS))

.PHONY: census census-selftest
census:
	$(call census_command,$(CENSUS_BUILD),$(CENSUS_SIGNOFF),$(CENSUS_OUT))

# Each broken input must stop the census with its own message. The good inputs run first, so that a failure
# below cannot come from the inputs as they are.
CENSUS_BAD := build/census_selftest
census-selftest:
	@rm -rf $(CENSUS_BAD) && mkdir -p $(CENSUS_BAD)/unknown $(CENSUS_BAD)/signoff
	@$(call census_command,$(CENSUS_BUILD),$(CENSUS_SIGNOFF),$(CENSUS_BAD)/good) > $(CENSUS_BAD)/good.log 2>&1 \
	  || { cat $(CENSUS_BAD)/good.log; echo "census-selftest: FAIL: the census fails on good inputs"; exit 1; }
	@echo "census-selftest: good inputs pass"
	@sed '0,/^ *sg13g2_a22oi_1 _\([0-9]*\)_ /s//  sg13g2_a22oi_1 mystery\1 /' $(CENSUS_BUILD)/$(CENSUS_TOP).v \
	  > $(CENSUS_BAD)/unknown/$(CENSUS_TOP).v
	@ln -s $(abspath $(CENSUS_BUILD))/$(CENSUS_TOP).def $(CENSUS_BAD)/unknown/
	@if $(call census_command,$(CENSUS_BAD)/unknown,$(CENSUS_SIGNOFF),$(CENSUS_BAD)/unknown/out) \
	  > $(CENSUS_BAD)/unknown.log 2>&1; then echo "census-selftest: FAIL: a cell of no class passed"; exit 1; fi
	@grep -q 'no class for mystery' $(CENSUS_BAD)/unknown.log \
	  || { cat $(CENSUS_BAD)/unknown.log; echo "census-selftest: FAIL: wrong reason"; exit 1; }
	@echo "census-selftest: a cell of no known name stops it: $$(grep FAIL $(CENSUS_BAD)/unknown.log)"
	@ln -s $(abspath $(CENSUS_SIGNOFF))/power $(abspath $(CENSUS_SIGNOFF))/activity $(CENSUS_BAD)/signoff/
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["figures"] = {k: v for k, v in report["figures"].items() if not k.endswith("power_mw")}; \
	  json.dump(report, open(sys.argv[2], "w"))' $(CENSUS_SIGNOFF)/report.json $(CENSUS_BAD)/signoff/report.json
	@if $(call census_command,$(CENSUS_BUILD),$(CENSUS_BAD)/signoff,$(CENSUS_BAD)/nopower/out) \
	  > $(CENSUS_BAD)/nopower.log 2>&1; then echo "census-selftest: FAIL: a report without power passed"; exit 1; fi
	@grep -q 'no power figures' $(CENSUS_BAD)/nopower.log \
	  || { cat $(CENSUS_BAD)/nopower.log; echo "census-selftest: FAIL: wrong reason"; exit 1; }
	@echo "census-selftest: a report without its power figures stops it: $$(grep FAIL $(CENSUS_BAD)/nopower.log)"
	@rm -f $(CENSUS_BAD)/signoff/report.json
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] *= 1.02; \
	  json.dump(report, open(sys.argv[2], "w"))' $(CENSUS_SIGNOFF)/report.json $(CENSUS_BAD)/signoff/report.json
	@if $(call census_command,$(CENSUS_BUILD),$(CENSUS_BAD)/signoff,$(CENSUS_BAD)/offset/out) \
	  > $(CENSUS_BAD)/offset.log 2>&1; then echo "census-selftest: FAIL: a 2% power offset passed"; exit 1; fi
	@grep -q "from sign-off's" $(CENSUS_BAD)/offset.log \
	  || { cat $(CENSUS_BAD)/offset.log; echo "census-selftest: FAIL: wrong reason"; exit 1; }
	@echo "census-selftest: a power total 2% off sign-off's stops it: $$(grep FAIL $(CENSUS_BAD)/offset.log)"
	@if $(call census_command,$(CENSUS_BUILD),$(CENSUS_SIGNOFF),$(CENSUS_BAD)/goal/out) --max-cells 1 \
	  > $(CENSUS_BAD)/goal.log 2>&1; then echo "census-selftest: FAIL: a cell count over its goal passed"; exit 1; fi
	@grep -q "over the goal of 1" $(CENSUS_BAD)/goal.log \
	  || { cat $(CENSUS_BAD)/goal.log; echo "census-selftest: FAIL: wrong reason"; exit 1; }
	@echo "census-selftest: a goal of one cell stops it: $$(grep FAIL $(CENSUS_BAD)/goal.log)"
	@echo "census-selftest: PASS"

# the specification's table of gated register groups, from the census of release 1.1 and that of this build
GATING_BEFORE ?= runs/census_1_1/register_groups.tsv
GATING_REASONS ?= doc/ungated_groups.tsv
gating_command = python3 -B scripts/gating_table.py --before $(GATING_BEFORE) --after $(1) --reasons $(2) --out $(3)

.PHONY: gating-table gating-table-selftest
gating-table:
	@$(call gating_command,$(CENSUS_OUT)/register_groups.tsv,$(GATING_REASONS),doc/clock_gating.rst)

# a register left ungated without its reason and a cut census must each stop it
GATING_BAD := build/gating_selftest
gating-table-selftest:
	@rm -rf $(GATING_BAD) && mkdir -p $(GATING_BAD)
	@$(call gating_command,$(CENSUS_OUT)/register_groups.tsv,$(GATING_REASONS),$(GATING_BAD)/good.rst) > $(GATING_BAD)/good.log 2>&1 \
	  || { cat $(GATING_BAD)/good.log; echo "gating-table-selftest: FAIL: the census of this build does not pass"; exit 1; }
	@grep '^#' $(GATING_REASONS) > $(GATING_BAD)/no_reason.tsv
	@head -c 2000 $(CENSUS_OUT)/register_groups.tsv > $(GATING_BAD)/cut.tsv
	@for case in no_reason:$(GATING_BAD)/no_reason.tsv:$(CENSUS_OUT)/register_groups.tsv:'no reason is given' \
	  cut:$(GATING_REASONS):$(GATING_BAD)/cut.tsv:'unparsed line'; do \
	  IFS=: read -r name reasons groups message <<< "$$case"; \
	  if $(call gating_command,$$groups,$$reasons,$(GATING_BAD)/$$name.rst) > $(GATING_BAD)/$$name.log 2>&1; then \
	    echo "gating-table-selftest: not caught: $$name"; exit 1; fi; \
	  grep -q "$$message" $(GATING_BAD)/$$name.log || { cat $(GATING_BAD)/$$name.log; echo "gating-table-selftest: failed otherwise: $$name"; exit 1; }; \
	  echo "gating-table-selftest: caught $$name: $$(cat $(GATING_BAD)/$$name.log)"; \
	done
	@echo "gating-table-selftest: PASS"

# Resets against release 1.3: its RTL as folded into the trunk, synthesized from that commit in the build folder.
# Release 1.4 moves the run builder's flag and residual registers one stage later (renamed), takes the channel's
# flag, minimum residual compare and residual off their registers, and adds the profile stage and the E4 stage of
# each channel with one more stage of the set's side band; data and configuration copies have no reset, and
# control bits keep the asynchronous reset of the stage before them.
RESET_REFERENCE_COMMIT ?= de6d97d
RESET_REFERENCE := build/reference_1_3
RESET_RENAMES := u_runb.flag4[3:0]=u_runb.flag5[3:0] u_runb.pres4[63:0]=u_runb.pres5[63:0]
RESET_GONE := u_ch?.flag u_ch?.above u_ch?.pres
RESET_NEW := u_ch?.profile=none u_ch?.x3=none u_ch?.xr3=none u_ch?.r3=none u_ch?.shift3=none u_ch?.k3=none \
  u_ch?.k4=none u_ch?.minres3=none u_ch?.minres4=none u_ch?.res4=none u_ch?.mad4=none u_ch?.leave_addr3=none \
  u_ch?.sel_state=none u_ch?.cont2=none u_ch?.take3=asynchronous u_ch?.take4=asynchronous \
  u_ch?.learn3=asynchronous u_ch?.learn4=asynchronous u_ch?.leave3=asynchronous u_runb.pos5=none u_runb.mask5=none \
  u_runb.take5=asynchronous u_runb.boundary5=asynchronous u_haze.fire4=asynchronous
# Release 1.5 adds the memory self-test: the sequencer, a collar beside each macro wrapper, the operation stream's
# and reply chain's stage in each channel tile, and the start request and its refusal in the crossing. The
# sequencer's state, the collars' compare controls and results (check_b, check_c, first, mask) and the start
# request have an asynchronous reset; operation words, addresses and patterns have none. The registers that drive
# the test enable and the test's read and write enables (bist_en, bist_read, bist_write, bist_access) and the
# delayed macro reset take the macro reset synchronously, which synthesis folds into their data input, so the
# netlist shows them with no reset cell; the four-state reset check holds every test enable low from the fifth edge.
RESET_NEW += u_bist.arrived=asynchronous u_bist.asks_start=asynchronous u_bist.busy=asynchronous \
  u_bist.completed=asynchronous u_bist.done=asynchronous u_bist.finish=asynchronous u_bist.phase=asynchronous \
  u_bist.querying=asynchronous u_bist.refused=asynchronous u_bist.tail=asynchronous u_bist.taken=asynchronous \
  u_bist.*=none u_cdc.bist_req=asynchronous u_cdc.acc_refused=none u_ch?.reply_out=none u_ch?.stage_*=none \
  u_*.u_*_bist.check_?=asynchronous u_*.u_*_bist.first=asynchronous u_*.u_*_bist.mask=asynchronous \
  u_*.u_*_bist.bist_en=none u_*.u_*_bist.bist_read=none u_*.u_*_bist.bist_write=none \
  u_*.u_*_bist.bist_access=none u_*.u_*_bist.late_rst_n=none u_*.u_*_bist.bist_addr=none \
  u_*.u_*_bist.addr_?=none u_*.u_*_bist.inject*=none u_*.u_*_bist.pattern*=none
# Release 1.7 adds the grouper's read-ahead queue and the state of the number hand-out: the queue's valid bits, the
# class being handed out and whether the closed numbers are exhausted have an asynchronous reset, the queued words
# have none, and the count of outstanding reads has one more bit.
RESET_NEW += u_group.offer=asynchronous u_group.free_closed=asynchronous u_group.ahead_valid=asynchronous \
  u_group.ahead_word=none u_group.outstanding=asynchronous
reset_compare_command = python3 -B scripts/reset_compare.py --before $(1) --after $(2) $(foreach rename,$(RESET_RENAMES),--rename '$(rename)') \
  $(foreach gone,$(RESET_GONE),--gone '$(gone)') $(foreach new,$(RESET_NEW),--new '$(new)')

.PHONY: reset-compare reset-compare-selftest
$(RESET_REFERENCE)/src/build/hds_top/synth/hds_top.v:
	@rm -rf $(RESET_REFERENCE) && mkdir -p $(RESET_REFERENCE)/src
	@git archive $(RESET_REFERENCE_COMMIT) | tar -x -C $(RESET_REFERENCE)/src
	@echo "synthesis of release 1.3 ($(RESET_REFERENCE_COMMIT))"
	@$(MAKE) -s -C $(RESET_REFERENCE)/src build/hds_top/synth/hds_top.v > $(RESET_REFERENCE)/synth.log 2>&1 \
	  || { tail -20 $(RESET_REFERENCE)/synth.log; exit 1; }

reset-compare: $(RESET_REFERENCE)/src/build/hds_top/synth/hds_top.v $(SYNTH_BUILD)/$(TOP).v
	@$(call reset_compare_command,$<,$(SYNTH_BUILD)/$(TOP).v)

# a macro data register given a reset, a reference without one register, and a new data register given a
# reset must each fail
RESET_BAD := build/reset_compare_selftest
reset-compare-selftest: $(RESET_REFERENCE)/src/build/hds_top/synth/hds_top.v $(SYNTH_BUILD)/$(TOP).v
	@rm -rf $(RESET_BAD) && mkdir -p $(RESET_BAD)
	@sed 's/\\u_class.tbl_d\[5\]\$$_DFF_P_ /\\u_class.tbl_d[5]$$_DFF_PN0_ /' $(SYNTH_BUILD)/$(TOP).v > $(RESET_BAD)/data_reset.v
	@sed '/\\u_cdc.sets\[3\]\$$_/s/sets\[3\]/lost_sets/' $< > $(RESET_BAD)/missing.v
	@sed 's/\\u_ch2.x3\[7\]\$$_DFF_P_ /\\u_ch2.x3[7]$$_DFF_PN0_ /' $(SYNTH_BUILD)/$(TOP).v > $(RESET_BAD)/new_reset.v
	@for case in data_reset:$<:$(RESET_BAD)/data_reset.v:'tbl_d.5., which has an asynchronous reset' \
	  missing:$(RESET_BAD)/missing.v:$(SYNTH_BUILD)/$(TOP).v:'is new in this release' \
	  new_reset:$<:$(RESET_BAD)/new_reset.v:'x3.7. has the reset kind asynchronous, not none'; do \
	  IFS=: read -r name before after message <<< "$$case"; \
	  if $(call reset_compare_command,$$before,$$after) > $(RESET_BAD)/$$name.log 2>&1; then \
	    echo "reset-compare-selftest: not caught: $$name"; exit 1; fi; \
	  grep -q "$$message" $(RESET_BAD)/$$name.log || { cat $(RESET_BAD)/$$name.log; echo "reset-compare-selftest: failed otherwise: $$name"; exit 1; }; \
	  echo "reset-compare-selftest: caught $$name: $$(grep FAIL $(RESET_BAD)/$$name.log | head -1)"; \
	done
	@echo "reset-compare-selftest: PASS"
