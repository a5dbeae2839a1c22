# Release 1.2's locked bench, every run that design.json lists, on the patched RTL and on a routed netlist.
# With DISCARD low in every table word the block must behave as release 1.2, and the locked bench never sets it.
COMPAT := $(ECO2)/compat
COMPAT_RUNS := $(shell python3 -c 'import json, re; entries = json.load(open("design.json"))["bench"]["plusargs"]; \
  print(" ".join(entry[6:] for entry in entries) if all(re.fullmatch(r"\+test=\w+", entry) for entry in entries) else "UNREAD")')
COMPAT_LIMIT := 900

# NETLIST is read from the command line only, because the reset check gives it a default of its own
ifneq ($(filter command line environment,$(origin NETLIST)),)
COMPAT_NETLIST := $(NETLIST)
else
COMPAT_NETLIST := $(ECO2)/finish/$(TOP).v
endif

.PHONY: eco2-compat eco2-compat-rtl eco2-compat-netlist eco2-compat-selftest

eco2-compat: eco2-compat-rtl eco2-compat-netlist

eco2-compat-rtl: $(ECO2_SRC)/patched
	@echo "locked bench on the patched RTL"
	@test "$(COMPAT_RUNS)" != UNREAD || { echo "design.json has a bench entry other than +test=NAME"; exit 1; }
	@tools/bench_sim.sh --rtl $(ECO2_SRC)/rtl --out $(COMPAT)/rtl --limit $(COMPAT_LIMIT) $(COMPAT_RUNS)

# the netlist is copied first, since the flow can rewrite it during the run
eco2-compat-netlist:
	@echo "locked bench on $(COMPAT_NETLIST)"
	@test "$(COMPAT_RUNS)" != UNREAD || { echo "design.json has a bench entry other than +test=NAME"; exit 1; }
	@test -f $(COMPAT_NETLIST) || { echo "no netlist at $(COMPAT_NETLIST)"; exit 1; }
	@rm -rf $(COMPAT)/netlist
	@mkdir -p $(COMPAT)/netlist
	@cp $(COMPAT_NETLIST) $(COMPAT)/netlist/$(TOP).v
	@sha256sum $(COMPAT_NETLIST) > $(COMPAT)/netlist/inputs.sha256
	@tools/bench_sim.sh --netlist $(COMPAT)/netlist/$(TOP).v --out $(COMPAT)/netlist/runs --limit $(COMPAT_LIMIT) \
	  $(COMPAT_RUNS)

# Each faulty copy must fail the run on missing defect records, not on a build error or a time-out: the RTL
# with DISCARD forced on in every word, and the netlist with dfct_valid's register never loading.
COMPAT_FAULT := tests/faults/discard_forced.patch
COMPAT_HELD := u_class.dfct_valid
COMPAT_FAULT_RUN := burst
COMPAT_BROKEN := $(COMPAT)/selftest

# folder of the run, what was broken
define compat_caught
	@log=$(1)/$(COMPAT_FAULT_RUN).log; \
	if [ "$$(cat $(1).exit)" = 1 ] && grep -q '^BENCH FAIL' $$log && grep -q '^ERROR .* defect records missing' $$log; then \
	  echo "caught: $$(grep -m1 -o 'defect records missing.*' $$log)"; \
	else cat $(1).txt; echo "not caught: $(2)"; exit 1; fi
endef

eco2-compat-selftest: $(ECO2_SRC)/patched $(COMPAT_FAULT) scripts/hold_register.py
	@echo "locked bench run $(COMPAT_FAULT_RUN) on the patched RTL with DISCARD forced on"
	@rm -rf $(COMPAT_BROKEN)
	@mkdir -p $(COMPAT_BROKEN)/src
	@cp -r $(ECO2_SRC)/rtl $(COMPAT_BROKEN)/src/
	@patch -s -p1 -d $(COMPAT_BROKEN)/src < $(COMPAT_FAULT) || { echo "$(COMPAT_FAULT) does not apply"; exit 1; }
	@tools/bench_sim.sh --rtl $(COMPAT_BROKEN)/src/rtl --out $(COMPAT_BROKEN)/rtl --limit $(COMPAT_LIMIT) \
	  $(COMPAT_FAULT_RUN) > $(COMPAT_BROKEN)/rtl.txt; echo $$? > $(COMPAT_BROKEN)/rtl.exit
	$(call compat_caught,$(COMPAT_BROKEN)/rtl,$(COMPAT_FAULT))
	@echo "locked bench run $(COMPAT_FAULT_RUN) on $(COMPAT_NETLIST) with $(COMPAT_HELD) never loading"
	@test -f $(COMPAT_NETLIST) || { echo "no netlist at $(COMPAT_NETLIST)"; exit 1; }
	@python3 -B scripts/hold_register.py --netlist $(COMPAT_NETLIST) --register $(COMPAT_HELD) \
	  --out $(COMPAT_BROKEN)/$(TOP).v > $(COMPAT_BROKEN)/hold.log 2>&1 || { cat $(COMPAT_BROKEN)/hold.log; exit 1; }
	@tools/bench_sim.sh --netlist $(COMPAT_BROKEN)/$(TOP).v --out $(COMPAT_BROKEN)/netlist --limit $(COMPAT_LIMIT) \
	  $(COMPAT_FAULT_RUN) > $(COMPAT_BROKEN)/netlist.txt; echo $$? > $(COMPAT_BROKEN)/netlist.exit
	$(call compat_caught,$(COMPAT_BROKEN)/netlist,$(COMPAT_HELD) held)
