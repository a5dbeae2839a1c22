.PHONY: eco2-spare-table eco2-spare-table-selftest

$(ECO2)/finish/spares_used.tsv: $(ECO2)/finish/$(TOP).odb

# the spare table of the ECO's finished layout, with the cells that the change uses, committed
eco2-spare-table: $(ECO2)/finish/$(TOP).def $(ECO2)/finish/spares_used.tsv scripts/spare_table.py
	@python3 -B scripts/spare_table.py --layout $(ECO2)/finish/$(TOP).def --used $(ECO2)/finish/spares_used.tsv \
	  --target eco2-spare-table --out doc/spares.rst

# a listing with a cell that the layout lacks, or with another cell type, must stop the generator
ECO2_SPARE_TABLE_SELFTEST := $(ECO2)/spare_table_selftest

eco2-spare-table-selftest: $(ECO2)/finish/$(TOP).def $(ECO2)/finish/spares_used.tsv scripts/spare_table.py
	@rm -rf $(ECO2_SPARE_TABLE_SELFTEST)
	@mkdir -p $(ECO2_SPARE_TABLE_SELFTEST)
	@sed 's/\tspare9_flop_0\t/\tspare9_flop_7\t/' $(ECO2)/finish/spares_used.tsv > $(ECO2_SPARE_TABLE_SELFTEST)/unknown.tsv
	@sed 's/\tspare9_flop_0\tsg13g2_sdfrbpq_1\t/\tspare9_flop_0\tsg13g2_dfrbpq_1\t/' $(ECO2)/finish/spares_used.tsv \
	  > $(ECO2_SPARE_TABLE_SELFTEST)/retyped.tsv
	@for listing in unknown retyped; do \
	  if cmp -s $(ECO2_SPARE_TABLE_SELFTEST)/$$listing.tsv $(ECO2)/finish/spares_used.tsv; then echo "spare9_flop_0 not found"; exit 1; fi; \
	  if python3 -B scripts/spare_table.py --layout $(ECO2)/finish/$(TOP).def --used $(ECO2_SPARE_TABLE_SELFTEST)/$$listing.tsv \
	    --out $(ECO2_SPARE_TABLE_SELFTEST)/$$listing.rst > $(ECO2_SPARE_TABLE_SELFTEST)/$$listing.log 2>&1; then \
	    echo "not caught: $$listing.tsv"; exit 1; fi; \
	  grep -q "^FAIL: .*: line 8: " $(ECO2_SPARE_TABLE_SELFTEST)/$$listing.log \
	    || { cat $(ECO2_SPARE_TABLE_SELFTEST)/$$listing.log; echo "failed otherwise: $$listing.tsv"; exit 1; }; \
	  echo "caught: $$listing.tsv ($$(grep -m1 '^FAIL: ' $(ECO2_SPARE_TABLE_SELFTEST)/$$listing.log))"; \
	done
