.PHONY: check-constants check-constants-selftest global-route-selftest

# tie cells and constant nets of a layout, the finished one unless CONSTANTS_STAGE names place
CONSTANTS_STAGE ?= finish
CONSTANTS_LAYOUT = $(BUILD)/$(CONSTANTS_STAGE)/$(TOP).def
CONSTANTS_LOG = $(BUILD)/$(CONSTANTS_STAGE)/check_constants.log

check-constants: $(BUILD)/$(CONSTANTS_STAGE)/$(TOP).odb scripts/check_constants.tcl
	@LAYOUT=$(CONSTANTS_LAYOUT) $(CHECK_RUN) scripts/check_constants.tcl > $(CONSTANTS_LOG) 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|tie|constant|repeaters|reset|pins)" $(CONSTANTS_LOG); \
	  [ $$status -eq 0 ] && grep -q "^PASS" $(CONSTANTS_LOG)

# each broken copy of the layout must fail the check for the reason made: case, reason
CONSTANTS_BAD := $(BUILD)/check_selftest_constants
CONSTANTS_BAD_CASES := tie_buffer:has.the.constant.net nine_pins:drives.9.pins far_pin:um.from.its.tie.cell \
  tied_enable:A_BIST_EN.is.held.at.0

check-constants-selftest: $(BUILD)/$(CONSTANTS_STAGE)/$(TOP).odb scripts/make_bad_constants.tcl scripts/check_constants.tcl
	@rm -rf $(CONSTANTS_BAD)
	@mkdir -p $(CONSTANTS_BAD)
	@LAYOUT=$(CONSTANTS_LAYOUT) BAD_DIR=$(CONSTANTS_BAD) $(CHECK_RUN) scripts/make_bad_constants.tcl \
	  > $(CONSTANTS_BAD)/make_bad_constants.log 2>&1 || { tail -20 $(CONSTANTS_BAD)/make_bad_constants.log; exit 1; }
	@for entry in $(CONSTANTS_BAD_CASES); do \
	  case=$${entry%%:*}; reason=$${entry#*:}; log=$(CONSTANTS_BAD)/$$case.log; \
	  if LAYOUT=$(CONSTANTS_BAD)/$$case.def $(CHECK_RUN) scripts/check_constants.tcl > $$log 2>&1; then \
	    echo "not caught: $$case"; exit 1; fi; \
	  if ! grep -q "^FAIL: .*$$reason" $$log; then echo "failed otherwise: $$case"; tail -5 $$log; exit 1; fi; \
	  echo "caught: $$case ($$(grep -m1 "^FAIL: .*$$reason" $$log))"; \
	done

# A broken copy of the global route's input, with every signal layer blocked over its busiest 60 um square, must
# stop the stage at its overflow check.
ROUTE_BAD := $(BUILD)/global_route_selftest

global-route-selftest: $(BUILD)/cts_repair/$(TOP).odb scripts/make_bad_route.tcl flow/global_route.tcl $(BACKEND_INPUTS)
	@rm -rf $(ROUTE_BAD)
	@mkdir -p $(ROUTE_BAD)
	@ROUTE_BUILD=$(ROUTE_BAD) $(call PNR_SCRIPT,scripts/make_bad_route.tcl) > $(ROUTE_BAD)/make_bad_route.log 2>&1 \
	  || { tail -20 $(ROUTE_BAD)/make_bad_route.log; exit 1; }
	@grep "^routing blockages" $(ROUTE_BAD)/make_bad_route.log
	@log=$(ROUTE_BAD)/global_route.log; \
	  if ROUTE_BUILD=$(ROUTE_BAD) $(call PNR_SCRIPT,flow/global_route.tcl) > $$log 2>&1; then \
	    echo "not caught: blocked route"; exit 1; fi; \
	  if ! grep -q "global route: overflow at [1-9][0-9]* places" $$log; then \
	    echo "failed otherwise: blocked route"; tail -5 $$log; exit 1; fi; \
	  echo "caught: blocked route ($$(grep -m1 -o "global route: overflow at.*" $$log))"
