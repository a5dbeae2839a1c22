# The ECO's bench runs in poppy. bench_sim.sh takes the model, the bench and the table data from the folder
# above its own, so a copy of it runs inside the patched sources.
ECO1_BENCH_SIM := $(abspath $(ECO1)/checks/bench_sim)
ECO1_BENCH_RUNS := workload seam merges ids burst backpressure filter config apb_reset core_reset table minres

.PHONY: eco1-bench-sim

eco1-bench-sim: $(ECO1_SRC)/patched tools/bench_sim.sh
	@echo "ECO 1 bench runs in the four-state simulator"
	@mkdir -p $(ECO1_SRC)/tools $(ECO1_SRC)/tests
	@cp tools/bench_sim.sh $(ECO1_SRC)/tools/
	@rm -rf $(ECO1_SRC)/tests/cases
	@cp -r tests/cases $(ECO1_SRC)/tests/
	@$(ECO1_SRC)/tools/bench_sim.sh --out $(ECO1_BENCH_SIM) $(ECO1_BENCH_RUNS)
