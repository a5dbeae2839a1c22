# ECO 1: the project's own checks on the ECO's layout, its part of CI, and its sign-off
ECO1_CHECKS := $(ECO1)/checks
ECO1_ROUTED := $(ECO1)/finish/$(TOP).def $(ECO1)/finish/slow.spef
ECO1_LAYOUT := LAYOUT=$(ECO1)/finish/$(TOP).def PARASITICS=$(ECO1)/finish/slow.spef

.PHONY: eco1-check-clock-tree eco1-check-hold-buffers eco1-check-schedule eco1-check-backend eco1-checks \
  eco1-signoff-ci eco1-early signoff-eco1

# clock targets, hold buffers and the schedule measured again on the ECO's routed layout
eco1-check-clock-tree: $(ECO1_ROUTED) scripts/check_clock_tree.tcl
	@mkdir -p $(ECO1_CHECKS)
	@$(ECO1_LAYOUT) $(CHECK_RUN) scripts/check_clock_tree.tcl > $(ECO1_CHECKS)/check_clock_tree.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|median|skew)" $(ECO1_CHECKS)/check_clock_tree.log; exit $$status

eco1-check-hold-buffers: $(ECO1_ROUTED) scripts/check_hold_buffers.tcl
	@mkdir -p $(ECO1_CHECKS)
	@$(ECO1_LAYOUT) $(CHECK_RUN) scripts/check_hold_buffers.tcl > $(ECO1_CHECKS)/check_hold_buffers.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|hold_share)" $(ECO1_CHECKS)/check_hold_buffers.log; exit $$status

# also writes the ECO's schedule table with the achieved offsets, runs/skew_schedule_eco1.tsv
eco1-check-schedule: $(ECO1_ROUTED) scripts/check_schedule.tcl flow/skew_schedule.tsv
	@mkdir -p $(ECO1_CHECKS)
	@$(ECO1_LAYOUT) SCHEDULE_OUT=runs/skew_schedule_eco1.tsv $(CHECK_RUN) scripts/check_schedule.tcl \
	  > $(ECO1_CHECKS)/check_schedule.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL)" $(ECO1_CHECKS)/check_schedule.log; exit $$status

eco1-check-backend: eco1-check-clock-tree eco1-check-hold-buffers eco1-check-schedule

# the edited netlist's proof, the reset check on the patched RTL and the ECO's netlist, and scan shift through
# the ECO's chains
eco1-checks: eco1-check-backend eco1-equivalence eco1-equivalence-selftest eco1-clock-latency
	$(MAKE) --no-print-directory xcheck DESIGN_JSON=design_eco1.json CHECKS=$(ECO1_CHECKS)
	$(MAKE) --no-print-directory xcheck-netlist xcheck-netlist-selftest scan-shift scan-shift-selftest \
	  NETLIST=$(ECO1)/finish/$(TOP).v CHAIN_LIST=$(ECO1_CHAIN_LIST) CHECKS=$(ECO1_CHECKS)

# the clock latency that the chip balances against, at each corner in a session of its own, as in release 1.0
.PHONY: eco1-clock-latency
eco1-clock-latency: $(ECO1_ROUTED) $(ECO1)/views/$(TOP).lef scripts/clock_latency.tcl scripts/routed_timing.tcl
	@mkdir -p $(ECO1_CHECKS)
	@for corner in slow typ fast; do \
	  CORNER=$$corner LAYOUT=$(ECO1)/finish/$(TOP).def PARASITICS=$(ECO1)/finish/$$corner.spef \
	    VIEW_SDC=$(ECO1)/views/$(TOP)_func.sdc $(CHECK_RUN) scripts/clock_latency.tcl \
	    > $(ECO1_CHECKS)/clock_latency_$$corner.log 2>&1; status=$$?; \
	  grep -E "^(corner|clk_|FAIL)" $(ECO1_CHECKS)/clock_latency_$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# CI: the ECO's function, and its constraints on the fresh synthesis
eco1-signoff-ci: eco1-src
	signoff run signoff/$(TOP)_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-eco1

eco1-early: $(ECO1)/synth/$(TOP).v
	signoff run signoff/$(TOP)_eco1.toml --early $(ECO1)/synth/$(TOP).v --out build/signoff-early-eco1

# the ECO's sign-off, after its layout, views and own checks
signoff-eco1: eco1-gds eco1-views eco1-checks
	signoff run signoff/$(TOP)_eco1.toml $(SIGNOFF_FLAGS)

# where the ECO's cells went, as a picture in runs/
ECO1_MACRO_LEFS := $(shell echo 'source flow/settings.tcl; puts $$macro_lefs' | tclsh)

.PHONY: eco1-picture
eco1-picture: $(ECO1)/finish/$(TOP).def scripts/eco_cells_picture.py
	@python3 -B scripts/eco_cells_picture.py --def $(ECO1)/finish/$(TOP).def --cells $(ECO1)/finish/eco_cells.tsv \
	  $(addprefix --lef ,$(ECO1_MACRO_LEFS)) --out runs/eco1_cells.png
