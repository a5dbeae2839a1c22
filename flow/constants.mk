.PHONY: global-route-selftest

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
	  if ! grep -q "^Error.*global route: overflow at [1-9][0-9]* places" $$log; then \
	    echo "failed otherwise: blocked route"; tail -5 $$log; exit 1; fi; \
	  echo "caught: blocked route ($$(grep -m1 -o "global route: overflow at.*" $$log))"
