# POWER
# The defaults are the flows' final netlists and parasitics. power-synth takes the top synthesized here from the
# current RTL, with the tile's final netlist where it exists and otherwise one written from its placed database.
POWER_DIR := build/power
POWER_RUNS := workload idle one_pol
POWER_NAME ?= final
POWER_TOP_NETLIST ?= build/top/6_final.v
POWER_TILE_NETLIST ?= build/tile/6_final.v
POWER_TOP_SPEF ?= build/top/6_final.spef
POWER_TILE_SPEF ?= build/tile/6_final.spef
POWER_RUN_DIR := $(POWER_DIR)/$(POWER_NAME)
POWER_SCOPE := nsq_power_tb/bench/dut
POWER_SDC := constraints/nsq_top_func.sdc
POWER_TIMEOUT ?= 3600
POWER_TIME = /usr/bin/time -f "%e s" -o $(1) timeout $(POWER_TIMEOUT)
POWER_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/nsq_top.json"))["files"]))')

.PHONY: power power-synth power-inputs power-windows power-sim power-report power-bad power-synth-bad

power: $(POWER_RUN_DIR)/ratios.txt

POWER_SYNTH_TILE := $(or $(wildcard build/tile/6_final.v),$(POWER_DIR)/placed/nsq_tile.v)
POWER_SYNTH_TILE_SPEF := $(if $(wildcard build/tile/6_final.v),build/tile/6_final.spef)
POWER_SYNTH_VARIABLES = POWER_NAME=synth POWER_TOP_NETLIST=$(POWER_DIR)/synth/nsq_top.v \
  POWER_TILE_NETLIST=$(POWER_SYNTH_TILE) POWER_TOP_SPEF= POWER_TILE_SPEF=$(POWER_SYNTH_TILE_SPEF)

power-synth: $(POWER_DIR)/synth/nsq_top.v $(filter $(POWER_DIR)/%,$(POWER_SYNTH_TILE))
	$(MAKE) power $(POWER_SYNTH_VARIABLES)

power-synth-bad: $(POWER_DIR)/synth/nsq_top.v $(filter $(POWER_DIR)/%,$(POWER_SYNTH_TILE))
	$(MAKE) power-bad $(POWER_SYNTH_VARIABLES)

# INPUTS
# Files of the tile and top flows are read, never made, from here. A checksum stamp stands in for them as a
# prerequisite, so that make cannot start those flows, and a missing file stops the run.
power-inputs: ;

$(POWER_DIR)/%.md5: power-inputs
	mkdir -p $(@D)
	md5sum $(POWER_INPUTS_$(notdir $*)) > $@.tmp
	if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

POWER_INPUTS_placed_tile := build/tile/5_placed.odb
POWER_INPUTS_netlists := $(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST)
POWER_INPUTS_parasitics := $(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST) $(POWER_TOP_SPEF) $(POWER_TILE_SPEF)

# TOP SYNTHESIS
# The same script and settings as the top flow's own synthesis, into this folder.
POWER_TOP_RTL := $(filter-out rtl/fakeregfile_128x64.sv,$(POWER_RTL))

$(POWER_DIR)/synth/nsq_top.v: $(POWER_TOP_RTL) flow/common/synth.tcl flow/common/platform.mk
	mkdir -p $(@D)
	SYNTH_TOP=nsq_top SYNTH_FILES="$(POWER_TOP_RTL)" SYNTH_BLACKBOXES=nsq_tile SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(@D)/reports SYNTH_DELAY_PS=700 \
	$(call POWER_TIME,$(@D)/synth.time) yosys -q -l $(@D)/synth.log -c flow/common/synth.tcl

# PLACED TILE
# Tap, filler and decap cells carry no logic, so the netlist is written without them.
$(POWER_DIR)/placed/nsq_tile.v: $(POWER_DIR)/placed/placed_tile.md5 scripts/power_netlist.tcl
	POWER_DB=$(POWER_INPUTS_placed_tile) POWER_NETLIST=$@ \
	  openroad -no_init -no_splash -threads 1 -exit scripts/power_netlist.tcl

# WINDOWS
# The RTL runs give each run's steady window, and every netlist run must print the same one. Both run in the same
# simulator, because the bench's cfg handshakes land on other edges under another simulator's scheduling.
$(POWER_DIR)/rtl/nsq_tb.vvp: $(POWER_RTL) tb/power/icg_cells.v tb/nsq_tb.sv
	mkdir -p $(@D)
	iverilog -g2012 -gsupported-assertions -s nsq_tb -o $@ $^ > $(@D)/build.log 2>&1 || \
	  (grep -v "sorry: constant selects" $(@D)/build.log; exit 1)

$(POWER_DIR)/rtl/%.window: $(POWER_DIR)/rtl/nsq_tb.vvp
	timeout $(POWER_TIMEOUT) vvp -n $< +test=$* > $(@D)/$*.log
	grep -qx "BENCH PASS" $(@D)/$*.log
	grep "^FIGURE power_" $(@D)/$*.log > $@.tmp
	test `wc -l < $@.tmp` -eq 2
	mv $@.tmp $@

power-windows: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/rtl/$(run).window)

# CELL MODELS
# Yosys turns every kit cell but the clock gate into a model. The clock gate's own model is in tb/power.
$(POWER_DIR)/cells.v: flow/common/platform.mk
	mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$(LIBS_LVT_TT) $(LIBS_SLVT_TT),read_liberty -ignore_miss_func $(lib);) \
	  write_verilog -noattr $@"

# NETLIST SIMULATION
POWER_BENCH := tb/nsq_tb.sv tb/power/nsq_power_tb.sv
POWER_GATE_FILES := $(POWER_DIR)/cells.v tb/power/icg_cells.v rtl/fakeregfile_128x64.sv rtl/nsq_pkg.sv

$(POWER_RUN_DIR)/nsq_power_tb.vvp: $(POWER_RUN_DIR)/netlists.md5 $(POWER_GATE_FILES) $(POWER_BENCH)
	$(call POWER_TIME,$(@D)/build.time) iverilog -g2012 -s nsq_power_tb -o $@ $(POWER_GATE_FILES) \
	  $(POWER_TILE_NETLIST) $(POWER_TOP_NETLIST) $(POWER_BENCH) > $(@D)/build.log 2>&1 || \
	  (grep -v "sorry: constant selects" $(@D)/build.log; exit 1)

$(POWER_RUN_DIR)/%.vcd: $(POWER_RUN_DIR)/nsq_power_tb.vvp $(POWER_DIR)/rtl/%.window scripts/power_window.py
	$(call POWER_TIME,$(@D)/$*.sim.time) vvp -n $< +test=$* +activity=$(@D)/$*.full.vcd \
	  `awk '{printf "+%s=%s ", $$2, $$3}' $(POWER_DIR)/rtl/$*.window` > $(@D)/$*.log
	grep -qx "BENCH PASS" $(@D)/$*.log
	grep "^FIGURE power_" $(@D)/$*.log | diff $(POWER_DIR)/rtl/$*.window -
	python3 scripts/power_window.py $(@D)/$*.full.vcd $@
	rm $(@D)/$*.full.vcd

power-sim: $(foreach run,$(POWER_RUNS),$(POWER_RUN_DIR)/$(run).vcd)

# POWER
POWER_CLOCKS := $(if $(POWER_TOP_SPEF),propagated,ideal)

$(POWER_RUN_DIR)/%.json: $(POWER_RUN_DIR)/%.vcd $(POWER_RUN_DIR)/parasitics.md5 scripts/power_report.tcl $(POWER_SDC)
	POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) POWER_TILE_NETLIST=$(POWER_TILE_NETLIST) \
	POWER_TOP_SPEF=$(POWER_TOP_SPEF) POWER_TILE_SPEF=$(POWER_TILE_SPEF) POWER_SDC=$(POWER_SDC) \
	POWER_CLOCKS=$(POWER_CLOCKS) POWER_SCOPE=$(POWER_SCOPE) POWER_ACTIVITY=$< POWER_REPORT=$@.tmp \
	$(call POWER_TIME,$(basename $@).power.time) sta -no_init -no_splash -threads 1 -exit scripts/power_report.tcl \
	  > $(basename $@).power.log 2>&1 || (grep -i "error" $(basename $@).power.log; exit 1)
	mv $@.tmp $@

power-report: $(foreach run,$(POWER_RUNS),$(POWER_RUN_DIR)/$(run).json)

POWER_RATIOS = python3 scripts/power_ratios.py --netlist "$(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST)" \
  --parasitics "$(or $(strip $(POWER_TOP_SPEF) $(POWER_TILE_SPEF)),none)"

$(POWER_RUN_DIR)/ratios.txt: $(foreach run,$(POWER_RUNS),$(POWER_RUN_DIR)/$(run).json) scripts/power_ratios.py
	$(POWER_RATIOS) --summary $@.tmp $(foreach run,$(POWER_RUNS),$(run)=$(POWER_RUN_DIR)/$(run).json)
	mv $@.tmp $@

# BAD INPUTS
# The idle run's activity with every gated clock following clk_core must fail the idle limit, and the idle trace read
# under the bench's scope instead of the design's must stop the report on unannotated pins.
$(POWER_RUN_DIR)/bypassed/idle.vcd: $(POWER_RUN_DIR)/idle.vcd tests/power_bypass_gates.py
	mkdir -p $(@D)
	python3 tests/power_bypass_gates.py $< $@

power-bad: $(POWER_RUN_DIR)/bypassed/idle.json $(POWER_RUN_DIR)/workload.json $(POWER_RUN_DIR)/one_pol.json \
  $(POWER_RUN_DIR)/idle.vcd
	! $(POWER_RATIOS) workload=$(POWER_RUN_DIR)/workload.json idle=$(POWER_RUN_DIR)/bypassed/idle.json \
	  one_pol=$(POWER_RUN_DIR)/one_pol.json > $(POWER_RUN_DIR)/bypassed/ratios.txt
	cat $(POWER_RUN_DIR)/bypassed/ratios.txt
	grep -q "^FAIL power ratios: idle at" $(POWER_RUN_DIR)/bypassed/ratios.txt
	! POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) POWER_TILE_NETLIST=$(POWER_TILE_NETLIST) \
	  POWER_TOP_SPEF=$(POWER_TOP_SPEF) POWER_TILE_SPEF=$(POWER_TILE_SPEF) POWER_SDC=$(POWER_SDC) \
	  POWER_CLOCKS=$(POWER_CLOCKS) POWER_SCOPE=nsq_power_tb/bench POWER_ACTIVITY=$(POWER_RUN_DIR)/idle.vcd \
	  POWER_REPORT=$(POWER_RUN_DIR)/bypassed/scope.json timeout $(POWER_TIMEOUT) \
	  sta -no_init -no_splash -threads 1 -exit scripts/power_report.tcl > $(POWER_RUN_DIR)/bypassed/scope.log 2>&1
	grep "have no activity from the trace" $(POWER_RUN_DIR)/bypassed/scope.log
	test ! -e $(POWER_RUN_DIR)/bypassed/scope.json

# BREAKDOWN
# Standard-cell power of the three runs by unit, clock-tree level and polarization, on the netlists, parasitics and
# traces of the ratios. One process reads all three traces, so the design is loaded once.
.PHONY: power-breakdown

POWER_BREAKDOWN_RUNS := workload one_pol idle

power-breakdown: $(POWER_RUN_DIR)/breakdown.txt

$(POWER_RUN_DIR)/breakdown.txt: $(foreach run,$(POWER_BREAKDOWN_RUNS),$(POWER_RUN_DIR)/$(run).vcd) \
  $(POWER_RUN_DIR)/parasitics.md5 scripts/power_breakdown.tcl $(POWER_SDC)
	POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) POWER_TILE_NETLIST=$(POWER_TILE_NETLIST) \
	POWER_TOP_SPEF=$(POWER_TOP_SPEF) POWER_TILE_SPEF=$(POWER_TILE_SPEF) POWER_SDC=$(POWER_SDC) \
	POWER_CLOCKS=$(POWER_CLOCKS) POWER_SCOPE=$(POWER_SCOPE) POWER_BREAKDOWN=$@.tmp \
	POWER_BREAKDOWN_RUNS="$(foreach run,$(POWER_BREAKDOWN_RUNS),$(run)=$(POWER_RUN_DIR)/$(run).vcd)" \
	$(call POWER_TIME,$(@D)/breakdown.time) sta -no_init -no_splash -threads 1 -exit scripts/power_breakdown.tcl \
	  > $(@D)/breakdown.log 2>&1 || (grep -i "error\|FAIL" $(@D)/breakdown.log; exit 1)
	mv $@.tmp $@
