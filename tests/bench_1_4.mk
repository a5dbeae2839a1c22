# Outside make signoff and CI: the model of release 1.4 keeps that release's rule for object numbers, so its run ids
# fails on the grouper of release 1.7 as the change intends. The three targets last passed together at 52c97c2.
# The bench and model of release 1.4, unchanged, on the current RTL, in Verilator. The copies in
# tests/release_1_4 are those of the release commit, which bench-1-4-copies compares when the history holds it.
BENCH_1_4 := build/checks/bench_1_4
BENCH_1_4_COMMIT := 899b3e5
BENCH_1_4_SOURCES := tests/release_1_4/hds_model.sv tests/release_1_4/hds_tb.sv
BENCH_1_4_MODELS := tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv \
  tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv
BENCH_1_4_RUNS := workload seam merges ids burst backpressure filter config apb_reset core_reset discard minres
BENCH_1_4_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_1_4_PERIOD := $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"] if c["port"] == "clk_core"))')
BENCH_1_4_LIMIT := 120

# RTL files, folder; the package first, as in the bench's own build
define bench_1_4_build
	@rm -rf $(2)
	@mkdir -p $(2)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@verilator --binary --timing --threads 1 -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --top-module hds_tb -Mdir $(2)/obj $(1) tests/release_1_4/hds_model.sv $(BENCH_1_4_MODELS) tests/release_1_4/hds_tb.sv \
	  -v $(BENCH_1_4_CELLS)/sg13g2_udp.v -v $(BENCH_1_4_CELLS)/sg13g2_stdcell.v > $(2)/verilate.log 2>&1 \
	  || { grep -m10 '%Error' $(2)/verilate.log; echo "the bench of release 1.4 does not build"; exit 1; }
endef

# Folder, runs, and a file for the status, else the recipe fails with the runs. A run passes as sign-off
# judges it: exit code 0, BENCH PASS as its last line, and no BENCH FAIL, error, failed assertion or crash.
define bench_1_4_runs
	@status=0; for run in $(2); do \
	  log=$(1)/$$run.log; \
	  start=$$(date +%s%N); \
	  timeout -k 10 $(BENCH_1_4_LIMIT) $(1)/obj/Vhds_tb +test=$$run +period_ns=$(BENCH_1_4_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  end=$$(date +%s%N); \
	  printf '%-14s %5.1f s  exit %s  %s\n' $$run "$$(echo "($$end - $$start) / 1000000000" | bc -l)" $$code \
	    "$$(grep -v '^- ' $$log | tail -1)"; \
	  if [ $$code = 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] \
	    && ! grep -q 'BENCH FAIL\|%Error\|%Fatal\|Assertion failed' $$log; then :; \
	  else grep '^ERROR' $$log | head -5; echo "run $$run failed, log: $$log"; status=1; fi; \
	done; $(if $(3),echo $$status > $(3),exit $$status)
endef

.PHONY: bench-1-4 bench-1-4-selftest bench-1-4-copies
bench-1-4: $(RTL_FILES) $(BENCH_1_4_SOURCES) $(BENCH_1_4_MODELS) tests/cases/table.hex
	@echo "bench of release 1.4 on the current RTL, clk_core $(BENCH_1_4_PERIOD) ns"
	$(call bench_1_4_build,$(RTL_FILES),$(BENCH_1_4)/run)
	$(call bench_1_4_runs,$(BENCH_1_4)/run,$(BENCH_1_4_RUNS))

# The faulty copy must fail the workload on a haze record, not on a build error or a time-out.
BENCH_1_4_FAULT := tests/faults/haze_data_bit_0.patch
BENCH_1_4_FAULT_RUN := workload
BENCH_1_4_CAUGHT := haze record [0-9]* is .*, expected

bench-1-4-selftest: $(RTL_FILES) $(BENCH_1_4_SOURCES) $(BENCH_1_4_MODELS) $(BENCH_1_4_FAULT)
	@echo "bench of release 1.4 on a copy of the RTL with $(notdir $(BENCH_1_4_FAULT))"
	@rm -rf $(BENCH_1_4)/selftest
	@mkdir -p $(BENCH_1_4)/selftest/src
	@cp --parents $(RTL_FILES) $(BENCH_1_4)/selftest/src/
	@patch -s -p1 -d $(BENCH_1_4)/selftest/src < $(BENCH_1_4_FAULT) || { echo "$(BENCH_1_4_FAULT) does not apply"; exit 1; }
	$(call bench_1_4_build,$(addprefix $(BENCH_1_4)/selftest/src/,$(RTL_FILES)),$(BENCH_1_4)/selftest/run)
	$(call bench_1_4_runs,$(BENCH_1_4)/selftest/run,$(BENCH_1_4_FAULT_RUN),$(BENCH_1_4)/selftest/status)
	@log=$(BENCH_1_4)/selftest/run/$(BENCH_1_4_FAULT_RUN).log; \
	if [ "$$(cat $(BENCH_1_4)/selftest/status)" != 0 ] && grep -q '^BENCH FAIL' $$log \
	  && grep -q '^ERROR .*$(BENCH_1_4_CAUGHT)' $$log; then \
	  echo "caught: $$(grep -m1 -o '\[$(BENCH_1_4_FAULT_RUN)\] .*$(BENCH_1_4_CAUGHT)' $$log)"; \
	else echo "not caught: $(BENCH_1_4_FAULT)"; exit 1; fi

# The stored copies and the run list against the release commit. The target fails where the history does
# not hold the commit, as in a shallow clone.
bench-1-4-copies: $(BENCH_1_4_SOURCES)
	@echo "copies of the bench and model of release 1.4 against commit $(BENCH_1_4_COMMIT)"
	@git cat-file -e $(BENCH_1_4_COMMIT)^{commit} 2> /dev/null || { echo "commit $(BENCH_1_4_COMMIT) is not in the history"; exit 1; }
	@rm -rf $(BENCH_1_4)/copies
	@mkdir -p $(BENCH_1_4)/copies
	@git show $(BENCH_1_4_COMMIT):tb/hds_tb.sv > $(BENCH_1_4)/copies/hds_tb.sv
	@git show $(BENCH_1_4_COMMIT):model/hds_model.sv > $(BENCH_1_4)/copies/hds_model.sv
	@git show $(BENCH_1_4_COMMIT):$(DESIGN_JSON) | python3 -c 'import json, sys; \
	  print(" ".join(a.split("=", 1)[1] for a in json.load(sys.stdin)["bench"]["plusargs"]))' > $(BENCH_1_4)/copies/runs.txt
	@status=0; for file in hds_tb.sv hds_model.sv; do \
	  if cmp -s $(BENCH_1_4)/copies/$$file tests/release_1_4/$$file; then echo "tests/release_1_4/$$file: unchanged"; \
	  else echo "tests/release_1_4/$$file differs from $(BENCH_1_4_COMMIT)"; status=1; fi; \
	done; \
	if [ "$$(cat $(BENCH_1_4)/copies/runs.txt)" = "$(BENCH_1_4_RUNS)" ]; then echo "runs: the twelve of $(BENCH_1_4_COMMIT)"; \
	else echo "runs differ from $(BENCH_1_4_COMMIT): $$(cat $(BENCH_1_4)/copies/runs.txt)"; status=1; fi; \
	exit $$status
