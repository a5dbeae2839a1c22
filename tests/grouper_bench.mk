# The grouper's runs of the bench at GROUP_WINDOW 2, 3 and 8, each window built from a copy of the package in
# Verilator. The runs at 2 are also an extra bench of sign-off.
GROUPER := build/checks/grouper_bench
GROUPER_WINDOWS := 2 3 8
GROUPER_RUNS_2 := numbers window_pairs
GROUPER_RUNS_3 := window_full
GROUPER_RUNS_8 := numbers window_pairs window_full
GROUPER_BENCH := model/hds_model.sv tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv \
  tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv tb/hds_tb.sv
GROUPER_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GROUPER_PERIOD := $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"] if c["port"] == "clk_core"))')
GROUPER_LIMIT := 120

# Root of the RTL, window, folder. The package copy must hold the window, else the build stops.
define grouper_build
	@rm -rf $(3)
	@mkdir -p $(3)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@sed 's/^\(  localparam int GROUP_WINDOW = \)[0-9]*;$$/\1$(2);/' $(1)/rtl/hds_pkg.sv > $(3)/hds_pkg.sv
	@grep -q '^  localparam int GROUP_WINDOW = $(2);$$' $(3)/hds_pkg.sv \
	  || { echo "the package copy in $(3) does not set GROUP_WINDOW to $(2)"; exit 1; }
	@verilator --binary --timing --threads 1 -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --top-module hds_tb -Mdir $(3)/obj $(3)/hds_pkg.sv $(addprefix $(1)/,$(filter-out rtl/hds_pkg.sv,$(RTL_FILES))) \
	  $(GROUPER_BENCH) -v $(GROUPER_CELLS)/sg13g2_udp.v -v $(GROUPER_CELLS)/sg13g2_stdcell.v > $(3)/verilate.log 2>&1 \
	  || { grep -m10 '%Error' $(3)/verilate.log; echo "the bench does not build at GROUP_WINDOW $(2)"; exit 1; }
endef

# Folder, runs, and a file for the status, else the recipe fails with the runs. A run passes as sign-off judges it:
# exit code 0, BENCH PASS as its last line, and no BENCH FAIL, error, failed assertion or crash. Each run prints
# its notes, which hold the block's counters at the seventh track.
define grouper_runs
	@status=0; for run in $(2); do \
	  log=$(1)/$$run.log; \
	  start=$$(date +%s%N); \
	  timeout -k 10 $(GROUPER_LIMIT) $(1)/obj/Vhds_tb +test=$$run +period_ns=$(GROUPER_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  end=$$(date +%s%N); \
	  printf '%-14s %5.1f s  exit %s  %s\n' $$run "$$(echo "($$end - $$start) / 1000000000" | bc -l)" $$code \
	    "$$(grep -v '^- ' $$log | tail -1)"; \
	  grep '^NOTE' $$log | sed 's/^NOTE [0-9.]* ns /  /'; \
	  if [ $$code = 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] \
	    && ! grep -q 'BENCH FAIL\|^ERROR\|%Error\|%Fatal\|Assertion failed' $$log; then :; \
	  else grep '^ERROR' $$log | head -5; echo "run $$run failed at GROUP_WINDOW $(3), log: $$log"; status=1; fi; \
	done; $(if $(4),echo $$status > $(4),exit $$status)
endef

.PHONY: grouper-bench grouper-bench-selftest $(addprefix grouper-bench-,$(GROUPER_WINDOWS))
grouper-bench: $(addprefix grouper-bench-,$(GROUPER_WINDOWS))

$(addprefix grouper-bench-,$(GROUPER_WINDOWS)): grouper-bench-%: $(RTL_FILES) $(GROUPER_BENCH) tests/cases/table.hex
	@echo "grouper runs at GROUP_WINDOW $*, clk_core $(GROUPER_PERIOD) ns"
	$(call grouper_build,.,$*,$(GROUPER)/w$*)
	$(call grouper_runs,$(GROUPER)/w$*,$(GROUPER_RUNS_$*),$*)

# Each faulty copy of the grouper must fail the run named here at its window, with the message named here, not
# with a build error or a time-out.
GROUPER_FAULTS := grouper_numbers_next_boundary grouper_drop_while_draining grouper_closed_before_folded \
  grouper_window_read_one_ahead grouper_window_two_ahead grouper_window_overflow_held
grouper_numbers_next_boundary_WINDOW := 2
grouper_numbers_next_boundary_RUN := numbers
grouper_numbers_next_boundary_CAUGHT := defect record [0-9]* is .*, expected
grouper_drop_while_draining_WINDOW := 2
grouper_drop_while_draining_RUN := numbers
grouper_drop_while_draining_CAUGHT := defect record [0-9]* is .*, expected
grouper_closed_before_folded_WINDOW := 2
grouper_closed_before_folded_RUN := numbers
grouper_closed_before_folded_CAUGHT := defect record [0-9]* is .*, expected
grouper_window_two_ahead_WINDOW := 3
grouper_window_two_ahead_RUN := window_full
grouper_window_two_ahead_CAUGHT := unexpected defect record
grouper_window_read_one_ahead_WINDOW := 2
grouper_window_read_one_ahead_RUN := window_pairs
grouper_window_read_one_ahead_CAUGHT := counter 0x108 is [1-9][0-9]*, expected 0
grouper_window_overflow_held_WINDOW := 3
grouper_window_overflow_held_RUN := window_full
grouper_window_overflow_held_CAUGHT := counter 0x10c is [0-9]*, expected

.PHONY: $(addprefix grouper-bench-selftest-,$(GROUPER_FAULTS))
grouper-bench-selftest: $(addprefix grouper-bench-selftest-,$(GROUPER_FAULTS))

$(addprefix grouper-bench-selftest-,$(GROUPER_FAULTS)): grouper-bench-selftest-%: tests/faults/%.patch $(RTL_FILES) \
  $(GROUPER_BENCH) tests/cases/table.hex
	@echo "grouper run $($*_RUN) at GROUP_WINDOW $($*_WINDOW) on a copy of the RTL with $*"
	@rm -rf $(GROUPER)/$*
	@mkdir -p $(GROUPER)/$*/src
	@cp --parents $(RTL_FILES) $(GROUPER)/$*/src/
	@patch -s -p1 -d $(GROUPER)/$*/src < tests/faults/$*.patch || { echo "tests/faults/$*.patch does not apply"; exit 1; }
	$(call grouper_build,$(GROUPER)/$*/src,$($*_WINDOW),$(GROUPER)/$*/run)
	$(call grouper_runs,$(GROUPER)/$*/run,$($*_RUN),$($*_WINDOW),$(GROUPER)/$*/status)
	@log=$(GROUPER)/$*/run/$($*_RUN).log; \
	if [ "$$(cat $(GROUPER)/$*/status)" != 0 ] && grep -q '^BENCH FAIL' $$log && grep -q '^ERROR .*$($*_CAUGHT)' $$log; then \
	  echo "caught: $$(grep -m1 -o '\[$($*_RUN)\] .*$($*_CAUGHT).*' $$log)"; \
	else echo "not caught: $*"; exit 1; fi
