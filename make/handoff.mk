# HAND-OFF
# Views of both levels from the final databases of one build, gathered under build/handoff/LEVEL and each read back
# once in a session of its own. The flows' final files are prerequisites, so that make handoff follows top-gds.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_THREADS ?= $(NUM_CORES)
HANDOFF_JOBS ?= 1
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA := sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_ODB_PYTHON := openroad -python -no_splash -exit
HANDOFF_TIMEOUT ?= 1800
HANDOFF_RUN = timeout $(HANDOFF_TIMEOUT) /usr/bin/time -f "%e s" -o $(1).time
HANDOFF_LEVELS := nsq_tile nsq_top
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_LIB_NAMES := slow typical fast

# LEVELS
# Each level's final database, DEF and GDS, the LEFs and Liberty a corner that its netlist links against beside the
# kit's cells (the top takes the tile's hand-off views), and its clocks.
HANDOFF_DB_nsq_tile := $(TILE_DIR)/6_final.odb
HANDOFF_DB_nsq_top := $(TOP_BUILD)/6_final.odb
HANDOFF_DEF_nsq_tile := $(TILE_DIR)/6_final.def
HANDOFF_DEF_nsq_top := $(TOP_BUILD)/6_final.def
HANDOFF_GDS_nsq_tile := $(TILE_DIR)/nsq_tile.gds
HANDOFF_GDS_nsq_top := $(TOP_BUILD)/6_final.gds
HANDOFF_LEFS_nsq_tile :=
HANDOFF_LEFS_nsq_top := $(MACRO_LEFS) $(HANDOFF_DIR)/nsq_tile/nsq_tile.lef
HANDOFF_LIBS_nsq_tile_SS := $(LIBS_LVT_SS) $(LIBS_SLVT_SS)
HANDOFF_LIBS_nsq_tile_TT := $(LIBS_LVT_TT) $(LIBS_SLVT_TT)
HANDOFF_LIBS_nsq_tile_FF := $(LIBS_LVT_FF) $(LIBS_SLVT_FF)
HANDOFF_LIBS_nsq_top_SS := $(LIBS_LVT_SS) $(LIBS_SLVT_SS) $(MACRO_LIBS) $(HANDOFF_DIR)/nsq_tile/nsq_tile_slow.lib
HANDOFF_LIBS_nsq_top_TT := $(LIBS_LVT_TT) $(LIBS_SLVT_TT) $(MACRO_LIBS) $(HANDOFF_DIR)/nsq_tile/nsq_tile_typical.lib
HANDOFF_LIBS_nsq_top_FF := $(LIBS_LVT_FF) $(LIBS_SLVT_FF) $(MACRO_LIBS) $(HANDOFF_DIR)/nsq_tile/nsq_tile_fast.lib
HANDOFF_CLOCKS_nsq_tile := clk_core
HANDOFF_CLOCKS_nsq_top := clk_cfg clk_core
HANDOFF_EMPTY_nsq_tile :=
HANDOFF_EMPTY_nsq_top := fakeregfile_128x64

# Every tile pin is on the south edge on M5, with the supply on M6. The top has the modulator bus on the west, the
# DAC codes on the east, both on M4, and the rest on the north on M5, with its M8 and M9 mesh as supply pins. The
# top's PLL keep-out is blocked below M8.
HANDOFF_PINS_nsq_tile := *:south:M5
HANDOFF_PINS_nsq_top := in_*:west:M4 out_*:east:M4 *:north:M5
HANDOFF_SUPPLY_nsq_tile := M6
HANDOFF_SUPPLY_nsq_top := M8 M9
HANDOFF_OBSTRUCTED_nsq_tile := M1 M2 M3 M4 M5 M6
HANDOFF_OBSTRUCTED_nsq_top := M1 M2 M3 M4 M5 M6 M7
HANDOFF_KEEPOUT_nsq_tile :=
HANDOFF_KEEPOUT_nsq_top := M1 M2 M3 M4 M5 M6 M7

handoff_level = $(firstword $(subst /, ,$(1)))
handoff_corner = $(lastword $(subst _, ,$(1)))
handoff_mode = $(lastword $(filter $(HANDOFF_MODES),$(subst _, ,$(notdir $(1)))))
handoff_scenarios = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(mode)_%))
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v _logic.v $(HANDOFF_LIB_NAMES:%=_%.lib) \
  $(HANDOFF_CORNERS:%=_%.spef) $(patsubst %,_%.sdc,$(call handoff_scenarios)))
handoff_checks = $(foreach file,$(notdir $(call handoff_files,$(1))),$(if $(filter %.spef,$(file)),,\
  $(HANDOFF_DIR)/$(1)/readback/$(file).ok))

.PHONY: handoff handoff-views handoff-bad
handoff-views: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level))) $(HANDOFF_DIR)/nsq_top/ESTIMATE.txt

handoff: handoff-views $(foreach level,$(HANDOFF_LEVELS),$(call handoff_checks,$(level)))
	@grep -h "^read-back of" $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/readback/*.log)

# COPIES
# The flows' GDS, abstracts and Liberty go out as they are, so that the top's hand-off rests on the very tile
# views that it was built and timed against.
$(HANDOFF_DIR)/%.gds: $$(HANDOFF_GDS_$$(notdir $$*))
	mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF_DIR)/nsq_tile/nsq_tile,.lef $(HANDOFF_LIB_NAMES:%=_%.lib)): $(HANDOFF_DIR)/nsq_tile/%: $(TILE_DIR)/%
	@test -n "$(TILE_VIEW_FINAL)" || { echo "hand-off views need the final tile, not TILE_VIEW_DB=$(TILE_VIEW_DB)"; exit 1; }
	mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF_DIR)/nsq_top/nsq_top,.lef $(HANDOFF_LIB_NAMES:%=_%.lib)): $(HANDOFF_DIR)/nsq_top/%: $(TOP_BUILD)/%
	mkdir -p $(@D)
	cp $< $@

# The top's Liberty and timing rest on the SRAM's typical-only view.
$(HANDOFF_DIR)/nsq_top/ESTIMATE.txt: $(HANDOFF_DIR)/nsq_top/nsq_top_slow.lib
	printf '%s\n' "Written by make handoff." \
	  "nsq_top_slow.lib, nsq_top_typical.lib and nsq_top_fast.lib are estimates. The SRAM fakeregfile_128x64" \
	  "has a typical view only, which serves at SS, TT and FF alike, derated by 10% in both SDC modes." \
	  "Every arc through an SRAM, and every timing figure of the top, rests on that view." > $@

# NETLISTS AND PARASITICS
# write_spef gives '/' as the divider, yet the database is flat with '/' as a plain character in many names, so
# the divider becomes '|' and every '/' stands for itself. The kit has one set of extraction rules, so the TT and
# FF files are copies of the SS one.
$(HANDOFF_DIR)/%_SS.spef: $$(HANDOFF_DB_$$(notdir $$*)) scripts/handoff_write.tcl
	mkdir -p $(@D)/logs
	HANDOFF_DB=$(HANDOFF_DB_$(notdir $*)) HANDOFF_DIR=$(@D) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	$(call HANDOFF_RUN,$(@D)/logs/write) $(HANDOFF_OPENROAD) -log $(@D)/logs/write.log scripts/handoff_write.tcl
	sed -i '1,20s/^\*DIVIDER \/$$/*DIVIDER |/' $@
	grep -q '^\*DIVIDER |$$' $@

$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/$(level).v $(HANDOFF_DIR)/$(level)/$(level)_logic.v): \
  $(HANDOFF_DIR)/%.v: $(HANDOFF_DIR)/$$(subst _logic,,$$*)_SS.spef

$(HANDOFF_DIR)/%_TT.spef: $(HANDOFF_DIR)/%_SS.spef
	cp $< $@

$(HANDOFF_DIR)/%_FF.spef: $(HANDOFF_DIR)/%_SS.spef
	cp $< $@

# CONSTRAINTS
# One SDC for each mode and corner, written from the final database with the project's SDC. Each budget's
# reference register is the one that a session at that corner finds nearest the mean clock arrival, named in the
# file, so that the SDC stands alone. The same session times the database, and its slack is the reference that
# the read-back must repeat.
$(foreach level,$(HANDOFF_LEVELS),$(foreach scenario,$(call handoff_scenarios),\
  $(HANDOFF_DIR)/$(level)/$(level)_$(scenario).sdc)): $(HANDOFF_DIR)/%.sdc: $$(HANDOFF_DB_$$(call handoff_level,$$*)) \
  $(HANDOFF_DIR)/$$(call handoff_level,$$*)/$$(call handoff_level,$$*)_SS.spef \
  constraints/$$(call handoff_level,$$*)_$$(call handoff_mode,$$*).sdc \
  $$(filter $(HANDOFF_DIR)/%,$$(HANDOFF_LIBS_$$(call handoff_level,$$*)_$$(call handoff_corner,$$*))) \
  scripts/handoff_write_sdc.tcl
	mkdir -p $(@D)/reference
	SDC_DB=$(HANDOFF_DB_$(call handoff_level,$*)) SDC_SPEF=$(word 2,$^) SDC_SOURCE=$(word 3,$^) \
	SDC_LIBS="$(HANDOFF_LIBS_$(call handoff_level,$*)_$(call handoff_corner,$*))" SDC_CORNER=$(call handoff_corner,$*) \
	SDC_OUT=$@.tmp SDC_REFERENCE=$(@D)/reference/$(notdir $*).txt SDC_THREADS=$(HANDOFF_THREADS) \
	$(call HANDOFF_RUN,$(@D)/reference/$(notdir $*)) $(HANDOFF_OPENROAD) -log $(@D)/reference/$(notdir $*).log \
	  scripts/handoff_write_sdc.tcl > /dev/null
	grep -E "^(parasitics|scan_en|reference)" $(@D)/reference/$(notdir $*).log
	mv $@.tmp $@

# READ-BACK
# Each view in a fresh session, with its log beside a stamp in LEVEL/readback. The logic netlist's session also
# lists the ports against which the LEF and Liberty are read.
handoff_view = $(HANDOFF_DIR)/$(subst /readback/,/,$(1))
handoff_ports = $(HANDOFF_DIR)/$(call handoff_level,$(1))/readback/ports.txt

$(HANDOFF_DIR)/%/readback/ports.txt: $(HANDOFF_DIR)/$$*/readback/$$*_logic.v.ok ;

$(HANDOFF_DIR)/%.v.ok: $$(call handoff_view,$$*).v $$(HANDOFF_LEFS_$$(call handoff_level,$$*)) \
  $$(filter $(HANDOFF_DIR)/%,$$(HANDOFF_LIBS_$$(call handoff_level,$$*)_SS)) scripts/handoff_read_netlist.tcl
	mkdir -p $(@D)
	READ_NETLIST=$< READ_TOP=$(call handoff_level,$*) READ_DEF=$(HANDOFF_DEF_$(call handoff_level,$*)) \
	READ_LEFS="$(TECH_LEF) $(CELL_LEFS) $(HANDOFF_LEFS_$(call handoff_level,$*))" \
	READ_LIBS="$(HANDOFF_LIBS_$(call handoff_level,$*)_SS)" READ_THREADS=$(HANDOFF_THREADS) \
	READ_PHYSICAL=$(if $(filter %_logic,$*),0,1) $(if $(filter %_logic,$*),READ_PORTS=$(@D)/ports.txt) \
	$(call HANDOFF_RUN,$(basename $@)) $(HANDOFF_OPENROAD) scripts/handoff_read_netlist.tcl > $(basename $@).log 2>&1; \
	  status=$$?; grep -E "^(ok|FAIL) |^read-back|Error|ERROR" $(basename $@).log; exit $$status
	touch $@ $(if $(filter %_logic,$*),$(@D)/ports.txt)

$(HANDOFF_DIR)/%.lef.ok: $$(call handoff_view,$$*).lef $$(call handoff_ports,$$*) $$(HANDOFF_DB_$$(call handoff_level,$$*)) \
  scripts/handoff_read_lef.py
	$(call HANDOFF_RUN,$(basename $@)) $(HANDOFF_ODB_PYTHON) scripts/handoff_read_lef.py --lef $< --tech-lef $(TECH_LEF) \
	  --db $(HANDOFF_DB_$(call handoff_level,$*)) --ports $(call handoff_ports,$*) \
	  --pins $(foreach rule,$(HANDOFF_PINS_$(call handoff_level,$*)),'$(rule)') --supply-layers $(HANDOFF_SUPPLY_$(call handoff_level,$*)) \
	  --obstruction-layers $(HANDOFF_OBSTRUCTED_$(call handoff_level,$*)) \
	  --keepout-layers $(HANDOFF_KEEPOUT_$(call handoff_level,$*)) > $(basename $@).log 2>&1; \
	  status=$$?; grep -E "^(ok|FAIL) |^read-back|Error" $(basename $@).log; exit $$status
	touch $@

$(HANDOFF_DIR)/%.lib.ok: $$(call handoff_view,$$*).lib $$(call handoff_ports,$$*) scripts/handoff_read_liberty.tcl
	READ_LIB=$< READ_LIBRARY=$(notdir $*) READ_TOP=$(call handoff_level,$*) READ_PORTS=$(call handoff_ports,$*) \
	READ_CLOCKS="$(HANDOFF_CLOCKS_$(call handoff_level,$*))" READ_SUPPLIES="VDD VSS" \
	$(call HANDOFF_RUN,$(basename $@)) $(HANDOFF_STA) scripts/handoff_read_liberty.tcl > $(basename $@).log 2>&1; \
	  status=$$?; grep -E "^(ok|FAIL) |^read-back|Error" $(basename $@).log; exit $$status
	touch $@

# Each mode and corner on the logic netlist, with that corner's SPEF and Liberty and the mode's hand-off SDC. Every
# endpoint must be constrained, and the worst setup and hold must equal the reference session's within
# HANDOFF_TOLERANCE_PS.
HANDOFF_TOLERANCE_PS ?= 0.5

$(HANDOFF_DIR)/%.sdc.ok: $$(call handoff_view,$$*).sdc \
  $$(HANDOFF_DIR)/$$(call handoff_level,$$*)/$$(call handoff_level,$$*)_logic.v \
  $$(HANDOFF_DIR)/$$(call handoff_level,$$*)/$$(call handoff_level,$$*)_$$(call handoff_corner,$$*).spef \
  $$(HANDOFF_LEFS_$$(call handoff_level,$$*)) \
  $$(filter $(HANDOFF_DIR)/%,$$(HANDOFF_LIBS_$$(call handoff_level,$$*)_$$(call handoff_corner,$$*))) \
  scripts/handoff_read_spef.tcl
	READ_SDC=$< READ_NETLIST=$(word 2,$^) READ_SPEF=$(word 3,$^) READ_TOP=$(call handoff_level,$*) \
	READ_REFERENCE=$(HANDOFF_DIR)/$(call handoff_level,$*)/reference/$(notdir $*).txt \
	READ_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
	READ_LEFS="$(TECH_LEF) $(CELL_LEFS) $(HANDOFF_LEFS_$(call handoff_level,$*))" \
	READ_LIBS="$(HANDOFF_LIBS_$(call handoff_level,$*)_$(call handoff_corner,$*))" \
	READ_CLOCKS="$(HANDOFF_CLOCKS_$(call handoff_level,$*))" READ_THREADS=$(HANDOFF_THREADS) \
	$(call HANDOFF_RUN,$(basename $@)) $(HANDOFF_OPENROAD) scripts/handoff_read_spef.tcl > $(basename $@).log 2>&1; \
	  status=$$?; grep -E "^(ok|FAIL) |^read-back|Error|ERROR" $(basename $@).log; exit $$status
	touch $@

$(HANDOFF_DIR)/%.gds.ok: $$(call handoff_view,$$*).gds scripts/handoff_read_gds.py
	mkdir -p $(@D)
	$(call HANDOFF_RUN,$(basename $@)) $(PYTHON_EXE) scripts/handoff_read_gds.py --gds $< --top $(call handoff_level,$*) \
	  --def $(HANDOFF_DEF_$(call handoff_level,$*)) --allow-empty $(HANDOFF_EMPTY_$(call handoff_level,$*)) \
	  > $(basename $@).log 2>&1; status=$$?; cat $(basename $@).log; exit $$status
	touch $@

# BAD VIEWS
# A copy of the tile's abstract without its clock pin must fail the LEF read-back, and name the pin. Release 1.0's
# shift SDC, a copy of the project's that sources the signoff helper and holds scan_en at the port, must fail the
# read-back at FF: it does not stand alone, its clocks stay ideal without the flow's clock_tree_built, it leaves
# the gated registers untimed, and its hold differs from the final database's.
HANDOFF_BAD := $(HANDOFF_DIR)/bad

handoff-bad: $(HANDOFF_DIR)/nsq_tile/nsq_tile.lef $(HANDOFF_DIR)/nsq_tile/readback/ports.txt $(HANDOFF_DB_nsq_tile) \
  $(HANDOFF_DIR)/nsq_top/nsq_top_logic.v $(HANDOFF_DIR)/nsq_top/nsq_top_FF.spef $(HANDOFF_DIR)/nsq_top/nsq_top_shift_FF.sdc \
  $(filter $(HANDOFF_DIR)/%,$(HANDOFF_LIBS_nsq_top_FF))
	mkdir -p $(HANDOFF_BAD)
	awk '/^  PIN clk_core$$/ {skip = 1} !skip {print} /^  END clk_core$$/ {skip = 0}' $< > $(HANDOFF_BAD)/nsq_tile.lef
	! grep -q "PIN clk_core" $(HANDOFF_BAD)/nsq_tile.lef
	! $(HANDOFF_ODB_PYTHON) scripts/handoff_read_lef.py --lef $(HANDOFF_BAD)/nsq_tile.lef --tech-lef $(TECH_LEF) \
	  --db $(HANDOFF_DB_nsq_tile) --ports $(HANDOFF_DIR)/nsq_tile/readback/ports.txt --pins $(foreach rule,$(HANDOFF_PINS_nsq_tile),'$(rule)') \
	  --supply-layers $(HANDOFF_SUPPLY_nsq_tile) --obstruction-layers $(HANDOFF_OBSTRUCTED_nsq_tile) \
	  > $(HANDOFF_BAD)/lef.log 2>&1
	grep -E "^(ok|FAIL) |^read-back" $(HANDOFF_BAD)/lef.log
	grep -q "^FAIL  .*missing \['clk_core'\]" $(HANDOFF_BAD)/lef.log
	grep -q "^read-back of .* FAIL" $(HANDOFF_BAD)/lef.log
	@echo "handoff-bad: the LEF read-back fails on an abstract without clk_core"
	cp constraints/nsq_top_shift.sdc $(HANDOFF_BAD)/nsq_top_shift_1.0.sdc
	! READ_SDC=$(HANDOFF_BAD)/nsq_top_shift_1.0.sdc READ_NETLIST=$(HANDOFF_DIR)/nsq_top/nsq_top_logic.v \
	  READ_SPEF=$(HANDOFF_DIR)/nsq_top/nsq_top_FF.spef READ_TOP=nsq_top READ_REFERENCE=$(HANDOFF_DIR)/nsq_top/reference/nsq_top_shift_FF.txt \
	  READ_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) READ_LEFS="$(TECH_LEF) $(CELL_LEFS) $(HANDOFF_LEFS_nsq_top)" \
	  READ_LIBS="$(HANDOFF_LIBS_nsq_top_FF)" READ_CLOCKS="$(HANDOFF_CLOCKS_nsq_top)" READ_THREADS=$(HANDOFF_THREADS) \
	  $(HANDOFF_OPENROAD) scripts/handoff_read_spef.tcl > $(HANDOFF_BAD)/sdc.log 2>&1
	grep -E "^(ok|FAIL) |^read-back" $(HANDOFF_BAD)/sdc.log
	grep -q "^FAIL  .* does not stand alone: source " $(HANDOFF_BAD)/sdc.log
	grep -q "^FAIL  clocks not propagated" $(HANDOFF_BAD)/sdc.log
	grep -q "^FAIL  [0-9]* unconstrained endpoints" $(HANDOFF_BAD)/sdc.log
	grep -q "^FAIL  hold " $(HANDOFF_BAD)/sdc.log
	grep -q "^read-back of .* FAIL" $(HANDOFF_BAD)/sdc.log
	@echo "handoff-bad: the SDC read-back fails on release 1.0's shift SDC"
