# The latency from the input register (E0) to the run builder's flag register, in Verilator. Release 1.4
# names the register flag5 and loads it at E5; FLAG_LATENCY_REG=flag4 FLAG_LATENCY=4 checks release 1.3.
FLAG_LATENCY_OUT := build/checks/flag_latency
FLAG_LATENCY_BENCH := tests/flag_latency_tb.sv
FLAG_LATENCY_REG ?= flag5
FLAG_LATENCY ?= 5
FLAG_LATENCY_MODELS := tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv \
  tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv
FLAG_LATENCY_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
FLAG_LATENCY_FAULT := tests/faults/flag_one_cycle_late.patch

# RTL files, folder; the run's exit code is kept beside its log
define flag_latency_run
	@rm -rf $(2)
	@mkdir -p $(2)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@verilator --binary --timing --threads 1 -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --top-module flag_latency_tb -Mdir $(2)/obj -DFLAG_REG=$(FLAG_LATENCY_REG) -DFLAG_LATENCY=$(FLAG_LATENCY) \
	  $(1) $(FLAG_LATENCY_MODELS) $(FLAG_LATENCY_BENCH) \
	  -v $(FLAG_LATENCY_CELLS)/sg13g2_udp.v -v $(FLAG_LATENCY_CELLS)/sg13g2_stdcell.v > $(2)/verilate.log 2>&1 \
	  || { grep -m5 '%Error' $(2)/verilate.log; echo "FAIL: the flag latency test does not build"; exit 1; }
	@timeout -k 10 60 $(2)/obj/Vflag_latency_tb +period_ns=6.667 > $(2)/run.log 2>&1; echo $$? > $(2)/exit_code
endef

.PHONY: flag-latency flag-latency-selftest
flag-latency: $(RTL_FILES) $(FLAG_LATENCY_BENCH) $(FLAG_LATENCY_MODELS)
	@echo "flag latency: u_runb.$(FLAG_LATENCY_REG) $(FLAG_LATENCY) edges after the input register"
	$(call flag_latency_run,$(RTL_FILES),$(FLAG_LATENCY_OUT)/run)
	@grep '^PASS\|^FAIL\|FAIL:' $(FLAG_LATENCY_OUT)/run/run.log
	@test "$$(cat $(FLAG_LATENCY_OUT)/run/exit_code)" = 0 && ! grep -q 'FAIL' $(FLAG_LATENCY_OUT)/run/run.log \
	  && grep -q '^PASS: flag latency' $(FLAG_LATENCY_OUT)/run/run.log

# The copy with the flag one cycle late (a patch of release 1.4's flag5) must fail on the edge of each
# flagged set, not on a build error or a time-out.
flag-latency-selftest: flag-latency $(FLAG_LATENCY_FAULT)
	@echo "flag latency test on a copy of the RTL with the flag one cycle late"
	@rm -rf $(FLAG_LATENCY_OUT)/selftest
	@mkdir -p $(FLAG_LATENCY_OUT)/selftest/src
	@cp --parents $(RTL_FILES) $(FLAG_LATENCY_OUT)/selftest/src/
	@patch -s -p1 -d $(FLAG_LATENCY_OUT)/selftest/src < $(FLAG_LATENCY_FAULT) \
	  || { echo "$(FLAG_LATENCY_FAULT) does not apply"; exit 1; }
	$(call flag_latency_run,$(addprefix $(FLAG_LATENCY_OUT)/selftest/src/,$(RTL_FILES)),$(FLAG_LATENCY_OUT)/selftest/run)
	@log=$(FLAG_LATENCY_OUT)/selftest/run/run.log; \
	if [ "$$(cat $(FLAG_LATENCY_OUT)/selftest/run/exit_code)" != 0 ] \
	  && [ "$$(grep -c '^FAIL: channel [0-3], .*expected bit [0-3] only at edge $(FLAG_LATENCY)$$' $$log)" = 8 ]; then \
	  echo "caught: $$(grep -m1 '^FAIL: channel' $$log)"; \
	else grep 'PASS\|FAIL' $$log; echo "not caught: $(FLAG_LATENCY_FAULT)"; exit 1; fi
