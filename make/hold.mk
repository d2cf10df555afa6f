# HOLD BUFFERS BY CLASS
# Hold buffers of both levels after the tree and on the final layout, by what they feed: scan inputs only,
# functional pins only, both, or a port path. The databases are read in place and never built from here.
HOLD_DBS = $(wildcard $(BUILD)/tile/5_1_cts.odb $(BUILD)/tile/6_final.odb $(BUILD)/top/6_cts.odb $(BUILD)/top/6_final.odb)

.PHONY: hold-classes hold-classes-bad
hold-classes:
	@test -n "$(HOLD_DBS)" || { echo "FAIL  no tree-stage or final database under $(BUILD)"; exit 1; }
	mkdir -p $(BUILD)/checks
	$(CHECKS_PYTHON) scripts/hold_classes.py $(addprefix --db ,$(HOLD_DBS)) | tee $(BUILD)/checks/hold_classes.txt

# A floorplan has no hold buffers, which the report must refuse.
hold-classes-bad:
	! $(CHECKS_PYTHON) scripts/hold_classes.py --db $(BUILD)/tile/1_floorplan.odb
