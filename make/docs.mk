# CELL TABLE
# Cells per unit of both levels, synthesized and final, for the specification's section Cell counts. The netlists,
# stat files and final databases are read in place and never built from here.
DOCS_DIR := $(BUILD)/docs
DOCS_PYTHON := openroad -python -no_splash -exit -threads 1
CELL_TABLE_INPUTS := --tile-stat $(BUILD)/synth/nsq_tile/stat.txt --tile-netlist $(BUILD)/synth/nsq_tile.v \
  --tile-db $(BUILD)/tile/6_final.odb --top-stat $(BUILD)/top/reports/synth/stat.txt \
  --top-netlist $(BUILD)/top/1_synth.v --top-db $(BUILD)/top/6_final.odb

.PHONY: cell-table cell-table-bad
cell-table:
	mkdir -p $(DOCS_DIR)
	$(DOCS_PYTHON) scripts/cell_table.py $(CELL_TABLE_INPUTS) --out $(DOCS_DIR)/cell_table.rst

# Each bad input must stop the table with its own message: a missing database, a netlist that is not the one
# the stat file describes, a module missing from stat, and a unit left without cells (the sequencer dropped from
# copies of the top's stat and netlist).
CELL_TABLE_BAD := $(DOCS_DIR)/bad
cell_table_expect = $(DOCS_PYTHON) scripts/cell_table.py $(CELL_TABLE_INPUTS) $(1) --out $(CELL_TABLE_BAD)/table.rst \
  > $(CELL_TABLE_BAD)/run.log 2>&1; test $$? -ne 0 && grep -q "$(2)" $(CELL_TABLE_BAD)/run.log \
  && echo "ok    fails on $(3)" || { echo "FAIL  no failure on $(3)"; cat $(CELL_TABLE_BAD)/run.log; exit 1; }

cell-table-bad:
	mkdir -p $(CELL_TABLE_BAD)
	$(call cell_table_expect,--top-db $(CELL_TABLE_BAD)/missing.odb,FAIL  cannot read,a missing database)
	$(call cell_table_expect,--tile-netlist $(BUILD)/top/1_synth.v,does not hold the cells,another netlist)
	awk '/^=== / { keep = !/u_sequencer/ } keep' $(BUILD)/top/reports/synth/stat.txt > $(CELL_TABLE_BAD)/stat.txt
	$(call cell_table_expect,--top-stat $(CELL_TABLE_BAD)/stat.txt,no stat of module,a module missing from stat)
	awk '/^module / { keep = !/u_sequencer/ } keep; /^endmodule/ { keep = 1 }' $(BUILD)/top/1_synth.v > $(CELL_TABLE_BAD)/netlist.v
	$(call cell_table_expect,--top-stat $(CELL_TABLE_BAD)/stat.txt --top-netlist $(CELL_TABLE_BAD)/netlist.v,matches no cell,a unit without cells)
