# Profile reads at distances 1 to 6 from the write-back of their bin, dither across a bin edge and reads
# after a clear sweep, in Verilator; the same bench is an extra bench of sign-off.
FORWARD := build/checks/forward_bench
FORWARD_BENCH := tests/forward_tb.sv
FORWARD_RUNS := learn shift dither sweep
FORWARD_MODELS := model/hds_model.sv tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv \
  tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv
FORWARD_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
FORWARD_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
FORWARD_LIMIT := 120

# RTL files, folder
define forward_build
	@rm -rf $(2)
	@mkdir -p $(2)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@verilator --binary --timing --threads 1 -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --top-module forward_tb -Mdir $(2)/obj $(1) $(FORWARD_MODELS) $(FORWARD_BENCH) \
	  -v $(FORWARD_CELLS)/sg13g2_udp.v -v $(FORWARD_CELLS)/sg13g2_stdcell.v > $(2)/verilate.log 2>&1 \
	  || { tail -20 $(2)/verilate.log; echo "the forward bench does not build"; exit 1; }
endef

# Folder, runs, and a file for the status, else the recipe fails with the runs. A run passes on exit code 0
# with BENCH PASS as its last line and no ERROR line; each failed run prints its first errors and a line
# that names it.
define forward_runs
	@status=0; for run in $(2); do \
	  log=$(1)/$$run.log; \
	  start=$$(date +%s%N); \
	  timeout -k 10 $(FORWARD_LIMIT) $(1)/obj/Vforward_tb +test=$$run +period_ns=$(FORWARD_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  end=$$(date +%s%N); \
	  printf '%-6s %5.1f s  exit %s  %s\n' $$run "$$(echo "($$end - $$start) / 1000000000" | bc -l)" $$code \
	    "$$(grep -m1 '^BENCH' $$log || echo 'no BENCH line')"; \
	  if [ $$code = 0 ] && [ "$$(grep -v "^- " $$log | tail -1)" = "BENCH PASS" ] && ! grep -q '^ERROR\|%Error\|%Fatal' $$log; then \
	    grep '^[a-z]*: [0-9]* sets' $$log; \
	  else grep '^ERROR' $$log | head -5; echo "forward bench run $$run failed, log: $$log"; status=1; fi; \
	done; $(if $(3),echo $$status > $(3),exit $$status)
endef

.PHONY: forward-bench forward-bench-selftest
forward-bench: $(RTL_FILES) $(FORWARD_BENCH) $(FORWARD_MODELS)
	@echo "profile reads against write-backs in flight"
	$(call forward_build,$(RTL_FILES),$(FORWARD)/run)
	$(call forward_runs,$(FORWARD)/run,$(FORWARD_RUNS))

# Each faulty copy must fail the run named here with the message named here, not with a build error or a
# time-out.
FORWARD_FAULTS := forward_distance_1_dropped forward_distance_4_dropped forward_older_first forward_sweep_bypass
forward_distance_1_dropped_RUN := learn
forward_distance_1_dropped_CAUGHT := haze record [0-9]* is .*, expected
forward_distance_4_dropped_RUN := learn
forward_distance_4_dropped_CAUGHT := haze record [0-9]* is .*, expected
forward_older_first_RUN := dither
forward_older_first_CAUGHT := haze record [0-9]* is .*, expected
forward_sweep_bypass_RUN := sweep
forward_sweep_bypass_CAUGHT := haze record [0-9]* is .*, expected

.PHONY: $(addprefix forward-bench-selftest-,$(FORWARD_FAULTS))
forward-bench-selftest: $(addprefix forward-bench-selftest-,$(FORWARD_FAULTS))

$(addprefix forward-bench-selftest-,$(FORWARD_FAULTS)): forward-bench-selftest-%: tests/faults/%.patch
	@echo "forward bench on a copy of the RTL with $*"
	@rm -rf $(FORWARD)/$*
	@mkdir -p $(FORWARD)/$*/src
	@cp --parents $(RTL_FILES) $(FORWARD)/$*/src/
	@patch -s -p1 -d $(FORWARD)/$*/src < tests/faults/$*.patch || { echo "tests/faults/$*.patch does not apply"; exit 1; }
	$(call forward_build,$(addprefix $(FORWARD)/$*/src/,$(RTL_FILES)),$(FORWARD)/$*/run)
	$(call forward_runs,$(FORWARD)/$*/run,$(FORWARD_RUNS),$(FORWARD)/$*/status)
	@log=$(FORWARD)/$*/run/$($*_RUN).log; \
	if [ "$$(cat $(FORWARD)/$*/status)" != 0 ] && grep -q '^BENCH FAIL' $$log && grep -q '^ERROR .*$($*_CAUGHT)' $$log; then \
	  echo "caught: $$(grep -m1 -o '\[$($*_RUN)\] .*$($*_CAUGHT)' $$log)"; \
	else echo "not caught: $*"; exit 1; fi
