# the floorplan table that the floorplan check holds the layout to: release 1.1's die, core, macros and pins
FLOORPLAN_TABLE ?= tests/cases/floorplan_1_1.tsv
FLOORPLAN_DEF ?=
FLOORPLAN_SOURCE ?= release 1.1, commit b43dc46, level hds_top_eco1, routed DEF build/hds_top_eco1/finish/hds_top.def
FLOORPLAN_MACROS := $(shell sed -n '/^set macro_masters {/,/^}/p' flow/settings.tcl | grep -v '[{}]')

floorplan_record_command = python3 scripts/floorplan_record.py --def $(1) --source "$(FLOORPLAN_SOURCE)" \
  $(foreach master,$(FLOORPLAN_MACROS),--macro-master $(master)) --out $(2)

.PHONY: floorplan-record floorplan-record-selftest

# The DEF is named on the command line, because release 1.1's layout lies in a build of its own commit.
floorplan-record:
	@test -n "$(FLOORPLAN_DEF)" || { echo "floorplan-record: FAIL: name the routed DEF by FLOORPLAN_DEF"; exit 1; }
	@$(call floorplan_record_command,$(FLOORPLAN_DEF),$(FLOORPLAN_TABLE))

# the placed DEF with no DIEAREA, and cut off inside its PINS section: each must stop the generator
FLOORPLAN_BAD := $(BUILD)/floorplan_record_selftest
floorplan-record-selftest: $(BUILD)/place/$(TOP).odb scripts/floorplan_record.py
	@rm -rf $(FLOORPLAN_BAD) && mkdir -p $(FLOORPLAN_BAD)
	@$(call floorplan_record_command,$(BUILD)/place/$(TOP).def,$(FLOORPLAN_BAD)/good.tsv) > $(FLOORPLAN_BAD)/good.log 2>&1 \
	  || { cat $(FLOORPLAN_BAD)/good.log; echo "floorplan-record-selftest: FAIL: the placed DEF does not pass"; exit 1; }
	@grep -v '^DIEAREA' $(BUILD)/place/$(TOP).def > $(FLOORPLAN_BAD)/no_die.def
	@sed '/^    - scan_out\[0\] /{n;q}' $(BUILD)/place/$(TOP).def > $(FLOORPLAN_BAD)/cut_pins.def
	@for case in no_die:'no DIEAREA' cut_pins:'the file ends inside'; do \
	  name=$${case%%:*}; reason=$${case#*:}; \
	  if $(call floorplan_record_command,$(FLOORPLAN_BAD)/$$name.def,$(FLOORPLAN_BAD)/$$name.tsv) > $(FLOORPLAN_BAD)/$$name.log 2>&1; then \
	    echo "not caught: $$name.def"; exit 1; fi; \
	  grep -q "$$reason" $(FLOORPLAN_BAD)/$$name.log || { cat $(FLOORPLAN_BAD)/$$name.log; echo "failed otherwise: $$name.def"; exit 1; }; \
	  echo "caught: $$name.def ($$(cat $(FLOORPLAN_BAD)/$$name.log))"; \
	done
