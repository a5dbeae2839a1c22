# the bench's runs in poppy at the period of the design file, beside the Verilator runs of tests/run_bench.sh
BENCH_SIM := build/checks/bench_sim
BENCH_SOURCES := $(wildcard rtl/*.sv) model/hds_model.sv $(wildcard tb/*.sv) tests/cases/table.hex $(DESIGN_JSON)

.PHONY: bench-sim bench-sim-selftest

bench-sim: $(BENCH_SOURCES) tools/bench_sim.sh
	@echo "bench runs in the four-state simulator"
	@tools/bench_sim.sh --out $(BENCH_SIM)/runs

# The deliberate fault must fail the run on missing defect records, not on a compile error or a time-out.
# The same run is first seen to pass on the real RTL, so the self-test does not wait on bench-sim.
BENCH_FAULT := tests/faults/dfct_valid_no_reset.patch
BENCH_FAULT_RUN := burst
BENCH_BROKEN := $(BENCH_SIM)/selftest

bench-sim-selftest: $(BENCH_SOURCES) tools/bench_sim.sh $(BENCH_FAULT)
	@echo "bench run $(BENCH_FAULT_RUN) in the four-state simulator on a faulty copy of the RTL"
	@rm -rf $(BENCH_BROKEN)
	@mkdir -p $(BENCH_BROKEN)/src
	@tools/bench_sim.sh --out $(BENCH_BROKEN)/clean $(BENCH_FAULT_RUN) \
	  || { echo "$(BENCH_FAULT_RUN) fails on the real RTL"; exit 1; }
	@cp --parents rtl/*.sv $(BENCH_BROKEN)/src/
	@patch -s -p1 -d $(BENCH_BROKEN)/src < $(BENCH_FAULT) || { echo "$(BENCH_FAULT) does not apply"; exit 1; }
	@tools/bench_sim.sh --rtl $(BENCH_BROKEN)/src/rtl --out $(BENCH_BROKEN)/run $(BENCH_FAULT_RUN) \
	  > $(BENCH_BROKEN)/run.txt; echo $$? > $(BENCH_BROKEN)/exit_code
	@log=$(BENCH_BROKEN)/run/$(BENCH_FAULT_RUN).log; \
	if [ "$$(cat $(BENCH_BROKEN)/exit_code)" = 1 ] && grep -q '^BENCH FAIL' $$log \
	  && grep -q '^ERROR .* defect records missing' $$log; then \
	  echo "caught: $$(grep -m1 -o 'defect records missing.*' $$log)"; \
	else cat $(BENCH_BROKEN)/run.txt; echo "not caught: $(BENCH_FAULT)"; exit 1; fi
