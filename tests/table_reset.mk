# Core resets during table and status accesses (DR-16) and around a table write (DR-17), in Verilator.
TABLE_RESET := build/checks/table_reset
TABLE_RESET_BENCH := tests/table_reset_tb.sv
TABLE_RESET_RUNS := sweep words
TABLE_RESET_MODELS := tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv \
  tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv
TABLE_RESET_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
TABLE_RESET_LIMIT := 120
TABLE_RESET_PERIOD ?= $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"] if c["port"] == "clk_core"))')

# RTL files, folder
define table_reset_build
	@rm -rf $(2)
	@mkdir -p $(2)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@verilator --binary --timing --threads 1 -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --top-module table_reset_tb -Mdir $(2)/obj $(1) $(TABLE_RESET_MODELS) $(TABLE_RESET_BENCH) \
	  -v $(TABLE_RESET_CELLS)/sg13g2_udp.v -v $(TABLE_RESET_CELLS)/sg13g2_stdcell.v > $(2)/verilate.log 2>&1 \
	  || { tail -20 $(2)/verilate.log; echo "the table reset bench does not build"; exit 1; }
endef

# folder, runs; each run's exit code is kept beside its log
define table_reset_runs
	@for run in $(2); do \
	  start=$$(date +%s%N); \
	  timeout -k 10 $(TABLE_RESET_LIMIT) $(1)/obj/Vtable_reset_tb +test=$$run +period_ns=$(TABLE_RESET_PERIOD) > $(1)/$$run.log 2>&1; \
	  echo $$? > $(1)/$$run.exit; \
	  end=$$(date +%s%N); \
	  printf '%-6s %5.1f s  exit %s  %s\n' $$run "$$(echo "($$end - $$start) / 1000000000" | bc -l)" \
	    "$$(cat $(1)/$$run.exit)" "$$(grep -v '^- ' $(1)/$$run.log | grep -m1 '^BENCH' || echo 'no BENCH line')"; \
	done
endef

.PHONY: table-reset table-reset-selftest
table-reset: $(RTL_FILES) $(TABLE_RESET_BENCH) $(TABLE_RESET_MODELS)
	@echo "core resets during table and status accesses, clk_core $(TABLE_RESET_PERIOD) ns"
	$(call table_reset_build,$(RTL_FILES),$(TABLE_RESET)/run)
	$(call table_reset_runs,$(TABLE_RESET)/run,$(TABLE_RESET_RUNS))
	@status=0; for run in $(TABLE_RESET_RUNS); do \
	  log=$(TABLE_RESET)/run/$$run.log; \
	  if [ "$$(cat $(TABLE_RESET)/run/$$run.exit)" = 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] \
	    && ! grep -q '^ERROR\|%Error\|%Fatal' $$log; then \
	    grep '^clocks: \|^table \|^status ' $$log; \
	  else grep '^ERROR' $$log | head -10; tail -3 $$log; echo "run $$run failed, log: $$log"; status=1; fi; \
	done; exit $$status

# Each faulty copy must fail its run with the message named here, not with a build error or a time-out.
TABLE_RESET_FAULTS := table_address_reset table_data_reset access_down_ends_okay access_error_after_ack
table_address_reset_RUN := words
table_address_reset_CAUGHT := entry 0 reads 0x[0-9a-f]* (the word written to entry [0-9]*), unchanged 0x[0-9a-f]* expected
table_data_reset_RUN := words
table_data_reset_CAUGHT := reads 0x00000000, the old 0x[0-9a-f]* or the new 0x[0-9a-f]* expected
access_down_ends_okay_RUN := sweep
access_down_ends_okay_CAUGHT := table write step [0-9]*, reset [0-9.]* ns after PSEL, access ended OKAY .* the written 0x[0-9a-f]* expected
access_error_after_ack_RUN := sweep
access_error_after_ack_CAUGHT := access ended PSLVERR at [0-9.]* ns, with read data 0x[0-9a-f]*[1-9a-f][0-9a-f]*, 0 expected

.PHONY: $(addprefix table-reset-selftest-,$(TABLE_RESET_FAULTS))
table-reset-selftest: $(addprefix table-reset-selftest-,$(TABLE_RESET_FAULTS))

$(addprefix table-reset-selftest-,$(TABLE_RESET_FAULTS)): table-reset-selftest-%: table-reset tests/faults/%.patch
	@echo "table reset run $($*_RUN) on a copy of the RTL with $*"
	@rm -rf $(TABLE_RESET)/$*
	@mkdir -p $(TABLE_RESET)/$*/src
	@cp --parents $(RTL_FILES) $(TABLE_RESET)/$*/src/
	@patch -s -p1 -d $(TABLE_RESET)/$*/src < tests/faults/$*.patch || { echo "tests/faults/$*.patch does not apply"; exit 1; }
	$(call table_reset_build,$(addprefix $(TABLE_RESET)/$*/src/,$(RTL_FILES)),$(TABLE_RESET)/$*/run)
	$(call table_reset_runs,$(TABLE_RESET)/$*/run,$($*_RUN))
	@log=$(TABLE_RESET)/$*/run/$($*_RUN).log; \
	if [ "$$(cat $(TABLE_RESET)/$*/run/$($*_RUN).exit)" = 1 ] && grep -q '^BENCH FAIL' $$log \
	  && grep -q '^ERROR .*$($*_CAUGHT)' $$log; then \
	  echo "caught: $$(grep -m1 -o '\[$($*_RUN)\] .*$($*_CAUGHT)' $$log)"; \
	else grep '^ERROR' $$log | head -5; tail -3 $$log; echo "not caught: $*"; exit 1; fi
