FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
include flow/common/platform.mk

BUILD := build
export FLOW_COMMON := $(CURDIR)/flow/common
export DONT_USE_REPAIR := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* BUF*_ASAP7_75t_SL
OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
TIMED = /usr/bin/time -f "%e s" -o $(basename $@).time

.PHONY: synth-tile synth-top-count tile-floorplan tile-pdn tile-pins tile-global tile-place tile-views tile-early tile-ci tile-image clean-tile

# SYNTHESIS
# NSQ_ORDER is a localparam of nsq_pkg, so another order is synthesized from a copy of the package in the build folder.
RTL_FILES := $(filter-out rtl/fakeregfile_128x64.sv,$(sort $(wildcard rtl/*.sv)))
NSQ_ORDER ?=
SYNTH_DIR := $(BUILD)/synth$(if $(NSQ_ORDER),/order$(NSQ_ORDER))
SYNTH_PACKAGE := $(if $(NSQ_ORDER),$(SYNTH_DIR)/nsq_pkg.sv,rtl/nsq_pkg.sv)
SYNTH_FILES := $(SYNTH_PACKAGE) $(filter-out rtl/nsq_pkg.sv,$(RTL_FILES))
SYNTH_DELAY_PS := 700
SLVT_MODULES_nsq_tile := nsq_engine_loop
BLACKBOXES_nsq_top := nsq_tile

$(BUILD)/synth/order%/nsq_pkg.sv: rtl/nsq_pkg.sv
	mkdir -p $(@D)
	sed -E 's/(localparam int NSQ_ORDER = )[0-9]+;/\1$*;/' $< > $@
	grep -q "NSQ_ORDER = $*;" $@

$(SYNTH_DIR)/%.v: $(SYNTH_FILES) flow/common/synth.tcl flow/common/platform.mk
	mkdir -p $(SYNTH_DIR)/$*
	SYNTH_TOP=$* SYNTH_FILES="$(SYNTH_FILES)" SYNTH_SLVT_MODULES="$(SLVT_MODULES_$*)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(SYNTH_DIR)/$* \
	SYNTH_DELAY_PS=$(SYNTH_DELAY_PS) \
	$(TIMED) yosys -q -l $(SYNTH_DIR)/$*/synth.log -c flow/common/synth.tcl
	grep -A1 "Count including submodules" $(SYNTH_DIR)/$*/stat.txt >/dev/null
	@echo "$*: `awk '/cells$$/ {count = $$1} END {print count}' $(SYNTH_DIR)/$*/stat.txt` cells"

synth-tile: $(SYNTH_DIR)/nsq_tile.v

synth-top-count: $(SYNTH_DIR)/nsq_top.v

# TILE
# One OpenROAD session a stage, each saving its database. CI stops at tile-global.
TILE_DIR := $(BUILD)/tile
TILE_NETLIST := $(BUILD)/synth/nsq_tile.v
TILE_ENV := TILE_DIR=$(TILE_DIR) NETLIST=$(TILE_NETLIST) FLOW_SDC=constraints/nsq_tile_func.sdc
COMMON_TCL := $(wildcard flow/common/*.tcl) flow/common/platform.mk constraints/nsq_tile_func.sdc

$(TILE_DIR)/1_floorplan.odb: $(TILE_NETLIST) flow/tile/floorplan.tcl $(COMMON_TCL)
$(TILE_DIR)/2_pdn.odb: $(TILE_DIR)/1_floorplan.odb flow/tile/pdn.tcl
$(TILE_DIR)/3_pins.odb: $(TILE_DIR)/2_pdn.odb flow/tile/pins.tcl
$(TILE_DIR)/4_global.odb: $(TILE_DIR)/3_pins.odb flow/tile/place_global.tcl
$(TILE_DIR)/5_placed.odb: $(TILE_DIR)/4_global.odb flow/tile/place_repair.tcl

$(TILE_DIR)/%.odb:
	mkdir -p $(TILE_DIR)
	$(TILE_ENV) $(TIMED) $(OPENROAD) -log $(TILE_DIR)/$*.log $(filter flow/tile/%.tcl,$^)

tile-floorplan: $(TILE_DIR)/1_floorplan.odb
tile-pdn: $(TILE_DIR)/2_pdn.odb
tile-pins: $(TILE_DIR)/3_pins.odb
tile-global: $(TILE_DIR)/4_global.odb
tile-place: $(TILE_DIR)/5_placed.odb

# The early check runs on the placed database, or on TILE_EARLY_DB (CI gives the globally placed one).
TILE_EARLY_DB ?= $(TILE_DIR)/5_placed.odb
tile-early: $(TILE_EARLY_DB)
	signoff run signoff/nsq_tile.toml --early $(TILE_EARLY_DB) --out $(TILE_DIR)/signoff_early

# CI route: the flow through global placement, then the early check on that database.
tile-ci: $(TILE_DIR)/4_global.odb
	signoff run signoff/nsq_tile.toml --early $(TILE_DIR)/4_global.odb --out $(TILE_DIR)/signoff_early_global

# VIEWS
# The top is placed against these, written from the placed tile before its clock tree, so they are estimates.
TILE_VIEWS := $(TILE_DIR)/nsq_tile_slow.lib $(TILE_DIR)/nsq_tile_fast.lib $(TILE_DIR)/nsq_tile_typical.lib
VIEW_CORNER_slow := SS
VIEW_CORNER_fast := FF
VIEW_CORNER_typical := TT

$(TILE_DIR)/nsq_tile_%.lib: $(TILE_DIR)/5_placed.odb flow/tile/views.tcl flow/tile/view_clock_arcs.py
	$(TILE_ENV) VIEW_CORNER=$(VIEW_CORNER_$*) VIEW_NAME=$* $(OPENROAD) -log $(TILE_DIR)/views_$*.log flow/tile/views.tcl
	python3 flow/tile/view_clock_arcs.py $(TILE_DIR)/nsq_tile_$*.raw.lib $@

$(TILE_DIR)/nsq_tile.lef: $(TILE_DIR)/nsq_tile_slow.lib

tile-views: $(TILE_VIEWS) $(TILE_DIR)/nsq_tile.lef

tile-image: $(TILE_DIR)/5_placed.odb flow/tile/image.py
	$(PYTHON_EXE) flow/tile/image.py $(TILE_DIR)/5_placed.def $(TILE_DIR)/nsq_tile_placed.png

clean-tile:
	rm -rf $(TILE_DIR)

# ---------------------------------------------------------------------------------------------------------------
# TOP LEVEL
# The top level's own targets are kept in flow/top/top.mk.
-include flow/top/top.mk

# CHECKS AND SIMULATIONS
-include $(sort $(wildcard make/*.mk))

# ---------------------------------------------------------------------------------------------------------------
# TESTS
# Model self-test, committed vectors against the model, bank mappings and the latency bounds at the RTL's depths.
.PHONY: test
test:
	python3 -m unittest discover -s model -p 'test_*.py'
	python3 model/make_cases.py --check
	python3 model/check_banks.py
	python3 model/check_latency.py --feed 10 --code 6 --read 3
