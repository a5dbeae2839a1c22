# The memory self-test of the whole block against macro models with one fault each, in Verilator.
MBIST := build/checks/mbist_faults
MBIST_BENCH := tests/mbist_tb.sv
MBIST_FAULT_PACKAGE := tests/cases/faulty_macros/macro_fault.sv
MBIST_FAULTY_MODELS := $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_512x32_c2_bm_bist,tests/cases/faulty_macros/$(macro).sv)
MBIST_GOOD_MODELS := tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv \
  tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv
MBIST_CASES := stuck_profile stuck_slice_top transition_table coupling_store decoder_slice read_line_profile none
MBIST_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MBIST_LIMIT := 120

# RTL files, macro models, folder
define mbist_build
	@rm -rf $(3)
	@mkdir -p $(3)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@verilator --binary --timing --threads 1 -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --top-module mbist_tb -Mdir $(3)/obj $(MBIST_FAULT_PACKAGE) $(1) $(2) $(MBIST_BENCH) \
	  -v $(MBIST_CELLS)/sg13g2_udp.v -v $(MBIST_CELLS)/sg13g2_stdcell.v > $(3)/verilate.log 2>&1 \
	  || { grep -m10 '%Error' $(3)/verilate.log; echo "the memory self-test bench does not build"; exit 1; }
endef

# Folder, cases, and a file for the status, else the recipe fails with the cases. A case passes on exit code
# 0 with MBIST PASS as its last line ahead of the simulator's report, and no ERROR line.
define mbist_runs
	@status=0; for name in $(2); do \
	  log=$(1)/$$name.log; \
	  start=$$(date +%s%N); \
	  timeout -k 10 $(MBIST_LIMIT) $(1)/obj/Vmbist_tb +case=$$name > $$log 2>&1; \
	  code=$$?; \
	  end=$$(date +%s%N); \
	  printf '%-18s %5.1f s  exit %s  %s\n' $$name "$$(echo "($$end - $$start) / 1000000000" | bc -l)" $$code \
	    "$$(grep -m1 '^MBIST' $$log || echo 'no MBIST line')"; \
	  if [ $$code = 0 ] && [ "$$(grep -v "^- " $$log | tail -1)" = "MBIST PASS" ] && ! grep -q '^ERROR\|%Error\|%Fatal' $$log; then \
	    grep '^mbist: macro' $$log | sed 's/^/    /'; \
	  else grep '^ERROR\|%Error\|%Fatal' $$log | head -5; echo "case $$name failed, log: $$log"; status=1; fi; \
	done; $(if $(3),echo $$status > $(3),exit $$status)
endef

.PHONY: mbist-faults mbist-faults-selftest
mbist-faults: $(RTL_FILES) $(MBIST_BENCH) $(MBIST_FAULT_PACKAGE) $(MBIST_FAULTY_MODELS)
	@echo "memory self-test against faulty macro models"
	$(call mbist_build,$(RTL_FILES),$(MBIST_FAULTY_MODELS),$(MBIST)/run)
	$(call mbist_runs,$(MBIST)/run,$(MBIST_CASES))

# With the good models, the case without a fault must pass and the stuck cell of the profile of channel 2
# must fail on that macro's missing mask and address, not on a build error, a test that never ends or a
# time-out.
MBIST_SELFTEST_CASE := stuck_profile
MBIST_SELFTEST_CAUGHT := macro 2 reports mask 0x00000000 at 0x000, expected 0x00002000 at 0x0a7

mbist-faults-selftest: $(RTL_FILES) $(MBIST_BENCH) $(MBIST_FAULT_PACKAGE) $(MBIST_GOOD_MODELS)
	@echo "memory self-test with the good macro models, expecting $(MBIST_SELFTEST_CASE)"
	$(call mbist_build,$(RTL_FILES),$(MBIST_GOOD_MODELS),$(MBIST)/selftest)
	$(call mbist_runs,$(MBIST)/selftest,none)
	$(call mbist_runs,$(MBIST)/selftest,$(MBIST_SELFTEST_CASE),$(MBIST)/selftest/status)
	@log=$(MBIST)/selftest/$(MBIST_SELFTEST_CASE).log; \
	if [ "$$(cat $(MBIST)/selftest/status)" != 0 ] && [ "$$(grep -v "^- " $$log | tail -1)" != "MBIST PASS" ] \
	  && grep -q '^ERROR .*$(MBIST_SELFTEST_CAUGHT)' $$log && ! grep -q '^ERROR .*no DONE' $$log; then \
	  echo "caught: $$(grep -m1 -o '$(MBIST_SELFTEST_CAUGHT)' $$log)"; \
	else echo "not caught: $(MBIST_SELFTEST_CASE) with the good models"; exit 1; fi

# quiet cycles: the wrappers' assertion must fire on a copy of the RTL whose profile read enable is not held
# during the test, with the sets that the bench presents meanwhile, and must stay silent on the RTL itself
QUIET_CYCLES := build/checks/quiet_cycles
QUIET_CYCLES_FAULT := tests/faults/profile_read_enable_unheld.patch
QUIET_CYCLES_MESSAGE := functional enable while the self-test holds the macro\|access enable next to a change of BIST_EN

.PHONY: quiet-cycles-selftest
quiet-cycles-selftest: $(RTL_FILES) $(MBIST_BENCH) $(MBIST_FAULT_PACKAGE) $(MBIST_GOOD_MODELS) $(QUIET_CYCLES_FAULT)
	@echo "quiet-cycle assertion on the RTL and on a copy with $(notdir $(QUIET_CYCLES_FAULT))"
	$(call mbist_build,$(RTL_FILES),$(MBIST_GOOD_MODELS),$(QUIET_CYCLES)/clean)
	$(call mbist_runs,$(QUIET_CYCLES)/clean,none,$(QUIET_CYCLES)/clean/status)
	@if grep -q '$(QUIET_CYCLES_MESSAGE)\|Assertion failed' $(QUIET_CYCLES)/clean/none.log; then \
	  grep -m3 'Assertion failed' $(QUIET_CYCLES)/clean/none.log; echo "the assertion fires on the RTL itself"; exit 1; fi
	@rm -rf $(QUIET_CYCLES)/src
	@mkdir -p $(QUIET_CYCLES)/src
	@cp --parents $(RTL_FILES) $(QUIET_CYCLES)/src/
	@patch -s -p1 -d $(QUIET_CYCLES)/src < $(QUIET_CYCLES_FAULT) || { echo "$(QUIET_CYCLES_FAULT) does not apply"; exit 1; }
	$(call mbist_build,$(addprefix $(QUIET_CYCLES)/src/,$(RTL_FILES)),$(MBIST_GOOD_MODELS),$(QUIET_CYCLES)/run)
	$(call mbist_runs,$(QUIET_CYCLES)/run,none,$(QUIET_CYCLES)/run/status)
	@log=$(QUIET_CYCLES)/run/none.log; \
	if [ "$$(cat $(QUIET_CYCLES)/run/status)" != 0 ] && grep -q 'Assertion failed.*u_ch[0-3]\.u_prof: \($(QUIET_CYCLES_MESSAGE)\)' $$log; then \
	  echo "caught: $$(grep -m1 -o 'Assertion failed.*' $$log)"; \
	else tail -5 $$log; echo "not caught: $(QUIET_CYCLES_FAULT)"; exit 1; fi
