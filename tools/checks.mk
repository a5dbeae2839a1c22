# The four-state reset check and the scan shift run in poppy. Each has a self-test on a copy with one fault.
SIM := poppy
SIM_RUN = timeout 600 $(SIM) sim --threads 4 --build-threads 4 --seed 1

CHECKS := build/checks
# the checks of a netlist keep their runs with the level that the netlist belongs to
LEVEL_CHECKS := $(BUILD)/checks
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS := $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist, \
  $(KIT_MODELS)/sg13g2_sram/verilog/$(macro).v)
CELL_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v

CHECK_TARGETS := xcheck xcheck-selftest xcheck-bist-selftest xcheck-netlist xcheck-netlist-selftest \
  xcheck-netlist-bist-selftest scan-shift scan-shift-selftest scan-shift-reset-selftest reset-sync reset-sync-selftest
.PHONY: checks $(CHECK_TARGETS)
checks: $(CHECK_TARGETS)

# four-state reset check: RTL files, folder
define xcheck_sim
	@rm -rf $(2)
	@mkdir -p $(2)
	@{ printf '%s\n' $(1) $(SRAM_MODELS); printf -- '-v %s\n' $(CELL_MODELS); echo tests/xcheck_tb.sv; } > $(2)/files.f
	@$(SIM_RUN) -f $(2)/files.f +define+FUNCTIONAL --top xcheck_tb > $(2)/sim.log 2>&1; echo $$? > $(2)/exit_code
endef

xcheck: $(RTL_FILES) tests/xcheck_tb.sv
	@echo "four-state reset check"
	$(call xcheck_sim,$(RTL_FILES),$(CHECKS)/xcheck)
	@if [ "$$(cat $(CHECKS)/xcheck/exit_code)" = 0 ] && grep -q '^XCHECK PASS$$' $(CHECKS)/xcheck/sim.log; then \
	  grep '^xcheck:' $(CHECKS)/xcheck/sim.log; \
	else tail -30 $(CHECKS)/xcheck/sim.log; echo "four-state reset check failed"; exit 1; fi

# The faults are patches of rtl/. SOURCE_ROOT names the folder that holds the rtl/ of RTL_FILES where that is
# not the worktree, as for the patched copy of an ECO in the build folder.
SOURCE_ROOT ?= .

# The deliberate fault must make the check fail on an unknown output, not on a compile error or a time-out.
XCHECK_FAULT := tests/faults/dfct_valid_no_reset.patch
XCHECK_BROKEN := $(CHECKS)/xcheck_selftest

xcheck-selftest: xcheck $(XCHECK_FAULT)
	@echo "four-state reset check on a faulty copy of the RTL"
	@rm -rf $(XCHECK_BROKEN)/src
	@mkdir -p $(XCHECK_BROKEN)/src
	@cp --parents $(RTL_FILES) $(XCHECK_BROKEN)/src/
	@patch -s -p1 -d $(XCHECK_BROKEN)/src/$(SOURCE_ROOT) < $(XCHECK_FAULT) || { echo "$(XCHECK_FAULT) does not apply"; exit 1; }
	$(call xcheck_sim,$(addprefix $(XCHECK_BROKEN)/src/,$(RTL_FILES)),$(XCHECK_BROKEN)/run)
	@if [ "$$(cat $(XCHECK_BROKEN)/run/exit_code)" = 1 ] && grep -q 'XCHECK FAIL' $(XCHECK_BROKEN)/run/sim.log \
	  && grep -q 'dfct_valid is unknown after reset' $(XCHECK_BROKEN)/run/sim.log; then \
	  echo "caught: $$(grep -m1 -o 'dfct_valid is unknown after reset.*' $(XCHECK_BROKEN)/run/sim.log)"; \
	else tail -30 $(XCHECK_BROKEN)/run/sim.log; echo "not caught: $(XCHECK_FAULT)"; exit 1; fi

# A BIST_EN register without reset must fail the check on that macro's pin, not on a compile error or a time-out.
XCHECK_BIST_FAULT := tests/faults/bist_enable_no_reset.patch
XCHECK_BIST_BROKEN := $(CHECKS)/xcheck_bist_selftest

xcheck-bist-selftest: xcheck $(XCHECK_BIST_FAULT)
	@echo "four-state reset check on a copy of the RTL with a BIST_EN register that has no reset"
	@rm -rf $(XCHECK_BIST_BROKEN)/src
	@mkdir -p $(XCHECK_BIST_BROKEN)/src
	@cp --parents $(RTL_FILES) $(XCHECK_BIST_BROKEN)/src/
	@patch -s -p1 -d $(XCHECK_BIST_BROKEN)/src/$(SOURCE_ROOT) < $(XCHECK_BIST_FAULT) || { echo "$(XCHECK_BIST_FAULT) does not apply"; exit 1; }
	$(call xcheck_sim,$(addprefix $(XCHECK_BIST_BROKEN)/src/,$(RTL_FILES)),$(XCHECK_BIST_BROKEN)/run)
	@if [ "$$(cat $(XCHECK_BIST_BROKEN)/run/exit_code)" = 1 ] && grep -q 'XCHECK FAIL' $(XCHECK_BIST_BROKEN)/run/sim.log \
	  && grep -q '[AB]_BIST_EN is unknown after reset' $(XCHECK_BIST_BROKEN)/run/sim.log; then \
	  echo "caught: $$(grep -m1 -o 'xcheck_tb\.[^ ]*: [AB]_BIST_EN is unknown after reset.*' $(XCHECK_BIST_BROKEN)/run/sim.log)"; \
	else tail -30 $(XCHECK_BIST_BROKEN)/run/sim.log; echo "not caught: $(XCHECK_BIST_FAULT)"; exit 1; fi

# The same check on a netlist, where the kit's cell models carry unknowns gate by gate. The netlist is
# copied first, since the flow can rewrite it during the run. NETLIST=build/hds_top/finish/hds_top.v takes
# the routed netlist, here and in the scan shift.
NETLIST ?= $(BUILD)/place/$(TOP).v
XCHECK_NET := $(LEVEL_CHECKS)/xcheck_netlist
XCHECK_NET_BROKEN := $(LEVEL_CHECKS)/xcheck_netlist_selftest
XCHECK_HELD := u_class.dfct_valid

# netlist, folder
define xcheck_netlist_sim
	@{ echo $(1); printf '%s\n' $(SRAM_MODELS); printf -- '-v %s\n' $(CELL_MODELS); echo rtl/hds_pkg.sv; echo tests/xcheck_tb.sv; } \
	  > $(2)/files.f
	@$(SIM_RUN) -f $(2)/files.f +define+FUNCTIONAL +define+XCHECK_NETLIST -nospecify --timescale 1ns/1ps --top xcheck_tb \
	  > $(2)/sim.log 2>&1; echo $$? > $(2)/exit_code
endef

xcheck-netlist: $(NETLIST) tests/xcheck_tb.sv rtl/hds_pkg.sv
	@echo "four-state reset check on $(NETLIST)"
	@rm -rf $(XCHECK_NET)
	@mkdir -p $(XCHECK_NET)
	@cp $(NETLIST) $(XCHECK_NET)/$(TOP).v
	@sha256sum $(NETLIST) > $(XCHECK_NET)/inputs.sha256
	$(call xcheck_netlist_sim,$(XCHECK_NET)/$(TOP).v,$(XCHECK_NET))
	@if [ "$$(cat $(XCHECK_NET)/exit_code)" = 0 ] && grep -q '^XCHECK PASS$$' $(XCHECK_NET)/sim.log; then \
	  grep '^xcheck:' $(XCHECK_NET)/sim.log; \
	else tail -30 $(XCHECK_NET)/sim.log; echo "four-state reset check on the netlist failed"; exit 1; fi

# A register without reset that only ever takes its own output keeps its unknown start, which the check
# must report.
xcheck-netlist-selftest: xcheck-netlist scripts/hold_register.py
	@echo "four-state reset check on a netlist with a register that never loads"
	@rm -rf $(XCHECK_NET_BROKEN)
	@mkdir -p $(XCHECK_NET_BROKEN)
	@python3 -B scripts/hold_register.py --netlist $(XCHECK_NET)/$(TOP).v --register $(XCHECK_HELD) \
	  --out $(XCHECK_NET_BROKEN)/$(TOP).v > $(XCHECK_NET_BROKEN)/hold.log 2>&1 || { cat $(XCHECK_NET_BROKEN)/hold.log; exit 1; }
	$(call xcheck_netlist_sim,$(XCHECK_NET_BROKEN)/$(TOP).v,$(XCHECK_NET_BROKEN))
	@if [ "$$(cat $(XCHECK_NET_BROKEN)/exit_code)" = 1 ] && grep -q 'XCHECK FAIL' $(XCHECK_NET_BROKEN)/sim.log \
	  && grep -q 'dfct_valid is unknown after reset' $(XCHECK_NET_BROKEN)/sim.log; then \
	  echo "caught: $$(grep -m1 -o 'dfct_valid is unknown after reset.*' $(XCHECK_NET_BROKEN)/sim.log)"; \
	else tail -30 $(XCHECK_NET_BROKEN)/sim.log; echo "not caught: $$(cat $(XCHECK_NET_BROKEN)/hold.log)"; exit 1; fi

# The BIST_EN register of the table's collar, held the same way, must fail on the table's pin.
XCHECK_BIST_HELD := u_class.u_tbl_bist.bist_en
XCHECK_NET_BIST_BROKEN := $(LEVEL_CHECKS)/xcheck_netlist_bist_selftest

xcheck-netlist-bist-selftest: xcheck-netlist scripts/hold_register.py
	@echo "four-state reset check on a netlist with a BIST_EN register that never loads"
	@rm -rf $(XCHECK_NET_BIST_BROKEN)
	@mkdir -p $(XCHECK_NET_BIST_BROKEN)
	@python3 -B scripts/hold_register.py --netlist $(XCHECK_NET)/$(TOP).v --register $(XCHECK_BIST_HELD) \
	  --out $(XCHECK_NET_BIST_BROKEN)/$(TOP).v > $(XCHECK_NET_BIST_BROKEN)/hold.log 2>&1 \
	  || { cat $(XCHECK_NET_BIST_BROKEN)/hold.log; exit 1; }
	$(call xcheck_netlist_sim,$(XCHECK_NET_BIST_BROKEN)/$(TOP).v,$(XCHECK_NET_BIST_BROKEN))
	@if [ "$$(cat $(XCHECK_NET_BIST_BROKEN)/exit_code)" = 1 ] && grep -q 'XCHECK FAIL' $(XCHECK_NET_BIST_BROKEN)/sim.log \
	  && grep -q 'u_tbl.*A_BIST_EN is unknown after reset' $(XCHECK_NET_BIST_BROKEN)/sim.log; then \
	  echo "caught: $$(grep -m1 -o 'xcheck_tb\.[^ ]*: A_BIST_EN is unknown after reset.*' $(XCHECK_NET_BIST_BROKEN)/sim.log)"; \
	else tail -30 $(XCHECK_NET_BIST_BROKEN)/sim.log; echo "not caught: $$(cat $(XCHECK_NET_BIST_BROKEN)/hold.log)"; exit 1; fi

# Scan shift through every chain. The netlist and the chain listing are copied first, since the flow can
# rewrite them during the run.
CHAIN_LIST ?= $(BUILD)/scan_stitch/chains.txt
SCAN_SHIFT := $(LEVEL_CHECKS)/scan_shift
SCAN_BROKEN := $(LEVEL_CHECKS)/scan_shift_selftest
SCAN_BROKEN_CHAIN := 3

$(BUILD)/place/$(TOP).v: $(BUILD)/place/$(TOP).odb
$(BUILD)/scan_stitch/chains.txt: $(BUILD)/scan_stitch/$(TOP).odb

# netlist, folder
define scan_shift_sim
	@python3 -B scripts/scan_chains.py --chains $(2)/chains.txt --netlist $(1) --out $(2)/chains.svh > $(2)/chains.log 2>&1 \
	  || { cat $(2)/chains.log; exit 1; }
	@{ printf '%s\n' $(1) $(SRAM_MODELS) $(CELL_MODELS); echo tests/scan_shift_tb.sv; } > $(2)/files.f
	@$(SIM_RUN) -f $(2)/files.f +define+FUNCTIONAL +incdir+$(2) -nospecify --timescale 1ns/1ps --top scan_shift_tb \
	  > $(2)/sim.log 2>&1; echo $$? > $(2)/exit_code
endef

scan-shift: $(NETLIST) $(CHAIN_LIST) tests/scan_shift_tb.sv scripts/scan_chains.py
	@echo "scan shift on $(NETLIST)"
	@rm -rf $(SCAN_SHIFT)
	@mkdir -p $(SCAN_SHIFT)
	@cp $(NETLIST) $(SCAN_SHIFT)/$(TOP).v
	@cp $(CHAIN_LIST) $(SCAN_SHIFT)/chains.txt
	@sha256sum $(NETLIST) $(CHAIN_LIST) > $(SCAN_SHIFT)/inputs.sha256
	$(call scan_shift_sim,$(SCAN_SHIFT)/$(TOP).v,$(SCAN_SHIFT))
	@if [ "$$(cat $(SCAN_SHIFT)/exit_code)" = 0 ] && grep -q '^SCAN SHIFT PASS$$' $(SCAN_SHIFT)/sim.log; then \
	  grep '^chain .*pass$$' $(SCAN_SHIFT)/sim.log; \
	else grep -v '^ *Time:' $(SCAN_SHIFT)/sim.log | tail -30; echo "scan shift failed"; exit 1; fi

# One link of a chain is rewired in a copy of the netlist that passed. Only that chain may fail.
scan-shift-selftest: scan-shift scripts/break_scan_link.py
	@echo "scan shift on a netlist with a broken chain"
	@rm -rf $(SCAN_BROKEN)
	@mkdir -p $(SCAN_BROKEN)
	@cp $(SCAN_SHIFT)/chains.txt $(SCAN_BROKEN)/chains.txt
	@python3 -B scripts/break_scan_link.py --chains $(SCAN_BROKEN)/chains.txt --netlist $(SCAN_SHIFT)/$(TOP).v \
	  --chain $(SCAN_BROKEN_CHAIN) --out $(SCAN_BROKEN)/$(TOP).v > $(SCAN_BROKEN)/break.log 2>&1 \
	  || { cat $(SCAN_BROKEN)/break.log; exit 1; }
	$(call scan_shift_sim,$(SCAN_BROKEN)/$(TOP).v,$(SCAN_BROKEN))
	@if [ "$$(cat $(SCAN_BROKEN)/exit_code)" = 1 ] && grep -q 'SCAN SHIFT FAIL: 1 of' $(SCAN_BROKEN)/sim.log \
	  && grep -q 'chain $(SCAN_BROKEN_CHAIN): .* FAIL$$' $(SCAN_BROKEN)/sim.log; then \
	  echo "caught: $$(cat $(SCAN_BROKEN)/break.log)"; \
	else grep -v '^ *Time:' $(SCAN_BROKEN)/sim.log | tail -30; echo "not caught: a broken link in chain $(SCAN_BROKEN_CHAIN)"; \
	  exit 1; fi

# The scan shift bench drops rst_core_n for one edge in mid-shift and pulses scan_en meanwhile, on the
# netlist that passed. It must fail on each shift protocol assertion, whatever the chains then do.
SCAN_RESET_BROKEN := $(LEVEL_CHECKS)/scan_shift_reset_selftest

.PHONY: scan-shift-reset-selftest
scan-shift-reset-selftest: scan-shift
	@echo "scan shift with a reset pin dropped in mid-shift"
	@rm -rf $(SCAN_RESET_BROKEN)
	@mkdir -p $(SCAN_RESET_BROKEN)
	@cp $(SCAN_SHIFT)/chains.txt $(SCAN_SHIFT)/$(TOP).v $(SCAN_RESET_BROKEN)/
	@python3 -B scripts/scan_chains.py --chains $(SCAN_RESET_BROKEN)/chains.txt --netlist $(SCAN_RESET_BROKEN)/$(TOP).v \
	  --out $(SCAN_RESET_BROKEN)/chains.svh > $(SCAN_RESET_BROKEN)/chains.log 2>&1 || { cat $(SCAN_RESET_BROKEN)/chains.log; exit 1; }
	@{ printf '%s\n' $(SCAN_RESET_BROKEN)/$(TOP).v $(SRAM_MODELS) $(CELL_MODELS); echo tests/scan_shift_tb.sv; } \
	  > $(SCAN_RESET_BROKEN)/files.f
	@$(SIM_RUN) -f $(SCAN_RESET_BROKEN)/files.f +define+FUNCTIONAL +define+SHIFT_RESET_FAULT +incdir+$(SCAN_RESET_BROKEN) \
	  -nospecify --timescale 1ns/1ps --top scan_shift_tb > $(SCAN_RESET_BROKEN)/sim.log 2>&1; \
	  echo $$? > $(SCAN_RESET_BROKEN)/exit_code
	@if [ "$$(cat $(SCAN_RESET_BROKEN)/exit_code)" = 1 ] && grep -q 'shift_resets_steady: a reset pin changed' $(SCAN_RESET_BROKEN)/sim.log \
	  && grep -q 'shift_resets_high: a reset pin is low' $(SCAN_RESET_BROKEN)/sim.log \
	  && grep -q 'shift_enable_steady: scan_en changed' $(SCAN_RESET_BROKEN)/sim.log; then \
	  grep -o 'shift_[a-z_]*: .*' $(SCAN_RESET_BROKEN)/sim.log | sed 's/ at [0-9]* / /' | sort -u | sed 's/^/caught: /'; \
	else grep -v '^ *Time:' $(SCAN_RESET_BROKEN)/sim.log | tail -30; echo "not caught: a reset pin dropped in mid-shift"; exit 1; fi

# Reset synchronizers: pulses at spread phases on the RTL, with the assertions that back the reset pins'
# timing exceptions. Each fault must fail the assertions it names, not a compile or a time-out.
RESET_SYNC := $(CHECKS)/reset_sync
RESET_FAULTS := reset_sync_clear_on_edge reset_sync_one_stage_short reset_sync_release_unclocked
reset_sync_clear_on_edge_LABELS := core_reset_clears_at_once apb_reset_clears_at_once
reset_sync_one_stage_short_LABELS := core_reset_release_depth apb_reset_release_depth macro_reset_depth
reset_sync_release_unclocked_LABELS := core_reset_releases_on_edge apb_reset_releases_on_edge

# RTL files, folder
define reset_sync_sim
	@rm -rf $(2)
	@mkdir -p $(2)
	@{ printf '%s\n' $(1) $(SRAM_MODELS); printf -- '-v %s\n' $(CELL_MODELS); echo tests/reset_sync_tb.sv; } > $(2)/files.f
	@$(SIM_RUN) -f $(2)/files.f +define+FUNCTIONAL --top reset_sync_tb > $(2)/sim.log 2>&1; echo $$? > $(2)/exit_code
endef

.PHONY: reset-sync reset-sync-selftest $(addprefix reset-sync-selftest-,$(RESET_FAULTS))
reset-sync: $(RTL_FILES) tests/reset_sync_tb.sv
	@echo "reset synchronizers"
	$(call reset_sync_sim,$(RTL_FILES),$(RESET_SYNC)/run)
	@if [ "$$(cat $(RESET_SYNC)/run/exit_code)" = 0 ] && grep -q '^RESET SYNC DONE$$' $(RESET_SYNC)/run/sim.log \
	  && ! grep -q 'Assertion failed\|ERROR' $(RESET_SYNC)/run/sim.log; then \
	  grep '^reset_sync:' $(RESET_SYNC)/run/sim.log; \
	else tail -30 $(RESET_SYNC)/run/sim.log; echo "reset synchronizer check failed"; exit 1; fi

reset-sync-selftest: $(addprefix reset-sync-selftest-,$(RESET_FAULTS))

$(addprefix reset-sync-selftest-,$(RESET_FAULTS)): reset-sync-selftest-%: reset-sync tests/faults/%.patch
	@echo "reset synchronizers on a copy of the RTL with $*"
	@rm -rf $(RESET_SYNC)/$*
	@mkdir -p $(RESET_SYNC)/$*/src
	@cp --parents $(RTL_FILES) $(RESET_SYNC)/$*/src/
	@patch -s -p1 -d $(RESET_SYNC)/$*/src/$(SOURCE_ROOT) < tests/faults/$*.patch || { echo "tests/faults/$*.patch does not apply"; exit 1; }
	$(call reset_sync_sim,$(addprefix $(RESET_SYNC)/$*/src/,$(RTL_FILES)),$(RESET_SYNC)/$*/run)
	@if [ "$$(cat $(RESET_SYNC)/$*/run/exit_code)" != 1 ]; then \
	  tail -20 $(RESET_SYNC)/$*/run/sim.log; echo "not caught: $* (exit $$(cat $(RESET_SYNC)/$*/run/exit_code))"; exit 1; fi
	@for label in $($*_LABELS); do \
	  found=$$(grep -m1 -o "$$label: .*" $(RESET_SYNC)/$*/run/sim.log); \
	  if [ -z "$$found" ]; then tail -20 $(RESET_SYNC)/$*/run/sim.log; echo "not caught by $$label: $*"; exit 1; fi; \
	  echo "caught: $$found"; \
	done
