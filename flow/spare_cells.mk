.PHONY: check-spares check-spares-selftest spare-table spare-table-selftest

# spare clusters of the finished layout: contents, ties, open outputs, clock and chains, reach and area
check-spares: $(BUILD)/finish/$(TOP).odb scripts/check_spares.tcl
	@openroad -no_splash -exit scripts/check_spares.tcl > $(BUILD)/finish/check_spares.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|registers|spare area|check of)" $(BUILD)/finish/check_spares.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS" $(BUILD)/finish/check_spares.log; then exit 1; fi

# each broken layout must fail the check for the reason made
SPARE_SELFTEST := $(BUILD)/check_selftest_spares
define expect_spare_failure
	@if LAYOUT=$(SPARE_SELFTEST)/$(1).def openroad -no_splash -exit scripts/check_spares.tcl > $(SPARE_SELFTEST)/$(1).log 2>&1; then \
	  echo "not caught: $(1)"; exit 1; fi; \
	  if ! grep -q "^FAIL: .*$(2)" $(SPARE_SELFTEST)/$(1).log; then echo "failed otherwise: $(1)"; tail -5 $(SPARE_SELFTEST)/$(1).log; exit 1; fi; \
	  echo "caught: $(1) ($$(grep -m1 "^FAIL: .*$(2)" $(SPARE_SELFTEST)/$(1).log))"
endef

check-spares-selftest: $(BUILD)/finish/$(TOP).odb scripts/make_bad_spares.tcl scripts/check_spares.tcl
	@rm -rf $(SPARE_SELFTEST)
	@mkdir -p $(SPARE_SELFTEST)
	@openroad -no_splash -exit scripts/make_bad_spares.tcl > $(SPARE_SELFTEST)/make_bad_spares.log 2>&1 \
	  || { tail -20 $(SPARE_SELFTEST)/make_bad_spares.log; exit 1; }
	$(call expect_spare_failure,cluster_removed,um from the nearest cluster)
	$(call expect_spare_failure,output_connected,outputs open: spare5_nand2_0/Y is connected)
	$(call expect_spare_failure,tie_nine,drives 9 pins)

# the spare table of the finished layout, committed
SPARE_TABLE_DOC := $(call level_setting,spare_table_doc)
SPARE_TABLE = python3 -B scripts/spare_table.py --clusters-per-row $(call level_setting,spare_clusters_per_row)

spare-table: $(BUILD)/finish/$(TOP).odb scripts/spare_table.py
	@test -n "$(SPARE_TABLE_DOC)" || { echo "$(LEVEL_SETTINGS) sets no spare_table_doc"; exit 1; }
	@$(SPARE_TABLE) --layout $(BUILD)/finish/$(TOP).def --out $(SPARE_TABLE_DOC) --target "spare-table$(LEVEL_ARGUMENT)"

# layouts cut short or with a spare cell left unplaced must stop the generator, and so must a row length that the
# clusters do not fill
SPARE_TABLE_SELFTEST := $(BUILD)/spare_table_selftest

spare-table-selftest: $(BUILD)/finish/$(TOP).odb scripts/spare_table.py
	@rm -rf $(SPARE_TABLE_SELFTEST)
	@mkdir -p $(SPARE_TABLE_SELFTEST)
	@$(SPARE_TABLE) --layout $(BUILD)/finish/$(TOP).def --out $(SPARE_TABLE_SELFTEST)/spares.rst \
	  > $(SPARE_TABLE_SELFTEST)/spares.log 2>&1 || { cat $(SPARE_TABLE_SELFTEST)/spares.log; echo "the layout itself fails"; exit 1; }
	@sed '/^END COMPONENTS/,$$d' $(BUILD)/finish/$(TOP).def > $(SPARE_TABLE_SELFTEST)/cut_short.def
	@sed -E 's/^( *- spare3_xor2_0 [^ ]+) \+ (PLACED|FIXED) \( [-0-9]+ [-0-9]+ \) [A-Z]+/\1/' $(BUILD)/finish/$(TOP).def \
	  > $(SPARE_TABLE_SELFTEST)/unplaced.def
	@cmp -s $(SPARE_TABLE_SELFTEST)/unplaced.def $(BUILD)/finish/$(TOP).def && { echo "spare3_xor2_0 not found"; exit 1; } || true
	@for layout in cut_short unplaced; do \
	  if $(SPARE_TABLE) --layout $(SPARE_TABLE_SELFTEST)/$$layout.def --out $(SPARE_TABLE_SELFTEST)/$$layout.rst \
	    > $(SPARE_TABLE_SELFTEST)/$$layout.log 2>&1; then echo "not caught: $$layout.def"; exit 1; fi; \
	  grep -q "^FAIL: " $(SPARE_TABLE_SELFTEST)/$$layout.log || { cat $(SPARE_TABLE_SELFTEST)/$$layout.log; echo "failed otherwise: $$layout.def"; exit 1; }; \
	  echo "caught: $$layout.def ($$(grep -m1 '^FAIL: ' $(SPARE_TABLE_SELFTEST)/$$layout.log))"; \
	done
	@log=$(SPARE_TABLE_SELFTEST)/rows_of_seven.log; \
	  if python3 -B scripts/spare_table.py --clusters-per-row 7 --layout $(BUILD)/finish/$(TOP).def \
	    --out $(SPARE_TABLE_SELFTEST)/rows_of_seven.rst > $$log 2>&1; then echo "not caught: rows of seven clusters"; exit 1; fi; \
	  grep -q "^FAIL: .*do not fill rows of 7" $$log || { cat $$log; echo "failed otherwise: rows of seven clusters"; exit 1; }; \
	  echo "caught: rows of seven clusters ($$(grep -m1 '^FAIL: ' $$log))"
