FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
include flow/common/platform.mk

BUILD := build
export FLOW_COMMON := $(CURDIR)/flow/common
export DONT_USE_REPAIR := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* BUF*_ASAP7_75t_SL
OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
TIMED = /usr/bin/time -f "%e s" -o $(basename $@).time

.PHONY: synth-tile synth-top-count tile-floorplan tile-pdn tile-pins tile-global tile-place tile-cts tile-grt tile-route tile-eco tile-final tile-views tile-gds tile-handoff tile-early tile-ci tile-image tile-routed-picture clean-tile

# SYNTHESIS
# NSQ_ORDER is a localparam of nsq_pkg, so another order is synthesized from a copy of the package in the build folder.
RTL_FILES := $(filter-out rtl/fakeregfile_128x64.sv,$(sort $(wildcard rtl/*.sv)))
NSQ_ORDER ?=
SYNTH_DIR := $(BUILD)/synth$(if $(NSQ_ORDER),/order$(NSQ_ORDER))
SYNTH_PACKAGE := $(if $(NSQ_ORDER),$(SYNTH_DIR)/nsq_pkg.sv,rtl/nsq_pkg.sv)
SYNTH_FILES := $(SYNTH_PACKAGE) $(filter-out rtl/nsq_pkg.sv,$(RTL_FILES))
# The tile is built from its own modules only, so that a change in the top's RTL leaves the tile's layout alone.
TILE_MODULES := nsq_clock_gate nsq_dither nsq_engine nsq_engine_loop nsq_engine_tap nsq_tile nsq_tile_code nsq_tile_feed
SYNTH_FILES_nsq_tile := $(SYNTH_PACKAGE) $(patsubst %,rtl/%.sv,$(TILE_MODULES))
SYNTH_FILES_nsq_top := $(SYNTH_FILES)
SYNTH_DELAY_PS := 700
SLVT_MODULES_nsq_tile := nsq_engine_loop
BLACKBOXES_nsq_top := nsq_tile

$(BUILD)/synth/order%/nsq_pkg.sv: rtl/nsq_pkg.sv
	mkdir -p $(@D)
	sed -E 's/(localparam int NSQ_ORDER = )[0-9]+;/\1$*;/' $< > $@
	grep -q "NSQ_ORDER = $*;" $@

.SECONDEXPANSION:
$(SYNTH_DIR)/%.v: $$(SYNTH_FILES_$$*) flow/common/synth.tcl flow/common/platform.mk
	mkdir -p $(SYNTH_DIR)/$*
	SYNTH_TOP=$* SYNTH_FILES="$(SYNTH_FILES_$*)" SYNTH_SLVT_MODULES="$(SLVT_MODULES_$*)" \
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
$(TILE_DIR)/5_1_cts.odb: $(TILE_DIR)/5_placed.odb flow/tile/cts.tcl
$(TILE_DIR)/5_2_grt.odb: $(TILE_DIR)/5_1_cts.odb flow/tile/global_route.tcl
$(TILE_DIR)/5_3_route.odb: $(TILE_DIR)/5_2_grt.odb flow/tile/detail_route.tcl
$(TILE_DIR)/5_4_eco.odb: $(TILE_DIR)/5_3_route.odb $(TILE_DIR)/5_3_route.spef flow/tile/eco.tcl
$(TILE_DIR)/6_final.odb: $(TILE_DIR)/5_4_eco.odb flow/tile/finish.tcl

$(TILE_DIR)/%.odb:
	mkdir -p $(TILE_DIR)
	$(TILE_ENV) $(TIMED) $(OPENROAD) -log $(TILE_DIR)/$*.log $(filter flow/tile/%.tcl,$^)

# Extraction of the routed tile, in a session of its own, for the ECO stage's hold repair.
$(TILE_DIR)/5_3_route.spef: $(TILE_DIR)/5_3_route.odb flow/tile/extract.tcl
	$(TILE_ENV) $(OPENROAD) -log $(TILE_DIR)/5_3_extract.log flow/tile/extract.tcl

# Hold margin of the ECO stage, on extracted wires.
export TILE_ECO_HOLD_MARGIN_PS ?= 6

tile-floorplan: $(TILE_DIR)/1_floorplan.odb
tile-pdn: $(TILE_DIR)/2_pdn.odb
tile-pins: $(TILE_DIR)/3_pins.odb
tile-global: $(TILE_DIR)/4_global.odb
tile-place: $(TILE_DIR)/5_placed.odb
tile-cts: $(TILE_DIR)/5_1_cts.odb
tile-grt: $(TILE_DIR)/5_2_grt.odb
tile-route: $(TILE_DIR)/5_3_route.odb
tile-eco: $(TILE_DIR)/5_4_eco.odb
tile-final: $(TILE_DIR)/6_final.odb

# The early check runs on the placed database, or on TILE_EARLY_DB (CI gives the globally placed one).
TILE_EARLY_DB ?= $(TILE_DIR)/5_placed.odb
tile-early: $(TILE_EARLY_DB)
	signoff run signoff/nsq_tile.toml --early $(TILE_EARLY_DB) --out $(TILE_DIR)/signoff_early

# CI route: the flow through global placement, then the early check on that database.
tile-ci: $(TILE_DIR)/4_global.odb
	signoff run signoff/nsq_tile.toml --early $(TILE_DIR)/4_global.odb --out $(TILE_DIR)/signoff_early_global

# LAYOUT
# KLayout finds the LEFs relative to the DEF's folder, so the technology file is written there. It reads the listed
# LEFs alone, not the tile's own abstract that the views put beside the DEF.
TILE_GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(TILE_DIR)/klayout.lyt: flow/common/platform.mk
	mkdir -p $(TILE_DIR)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(TECH_LEF) $(CELL_LEFS) --reference-dir $(TILE_DIR)
	sed -i 's#<lefdef>#<lefdef><read-lef-with-def>false</read-lef-with-def>#' $@

$(TILE_DIR)/6_final.gds: $(TILE_DIR)/6_final.odb $(TILE_DIR)/klayout.lyt
	klayout -zz -rd design_name=nsq_tile -rd in_def=$(TILE_DIR)/6_final.def -rd in_files="$(TILE_GDS_CELLS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TILE_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE_DIR)/gds.log 2>&1 || { tail $(TILE_DIR)/gds.log; exit 1; }
	! grep -q ERROR $(TILE_DIR)/gds.log

tile-gds: $(TILE_DIR)/6_final.gds

# VIEWS
# The full build writes the hand-off views from the final tile and its SPEF, each corner in its own session and
# from an SDC without a driving cell, which write_timing_model would add to every arc. CI places the top earlier,
# against views of the placed tile (TILE_VIEW_DB = the placed database), whose clock-tree arcs are dropped.
TILE_VIEW_DB ?= $(TILE_DIR)/6_final.odb
TILE_VIEW_FINAL := $(if $(findstring 6_final,$(TILE_VIEW_DB)),1,)
TILE_VIEWS := $(TILE_DIR)/nsq_tile_slow.lib $(TILE_DIR)/nsq_tile_fast.lib $(TILE_DIR)/nsq_tile_typical.lib
VIEW_CORNER_slow := SS
VIEW_CORNER_fast := FF
VIEW_CORNER_typical := TT

$(TILE_DIR)/views.sdc: constraints/nsq_tile_func.sdc
	mkdir -p $(TILE_DIR)
	grep -v "^set_driving_cell" $< > $@

$(TILE_DIR)/nsq_tile_%.lib: $(TILE_VIEW_DB) $(TILE_DIR)/views.sdc flow/tile/views.tcl flow/tile/view_clock_arcs.py
	$(TILE_ENV) FLOW_SDC=$(TILE_DIR)/views.sdc VIEW_DB=$(TILE_VIEW_DB) VIEW_SPEF=$(if $(TILE_VIEW_FINAL),$(TILE_DIR)/6_final.spef) \
	  VIEW_CORNER=$(VIEW_CORNER_$*) VIEW_NAME=$* $(OPENROAD) -log $(TILE_DIR)/views_$*.log flow/tile/views.tcl
	$(if $(TILE_VIEW_FINAL),cp $(TILE_DIR)/nsq_tile_$*.raw.lib $@,python3 flow/tile/view_clock_arcs.py $(TILE_DIR)/nsq_tile_$*.raw.lib $@)

$(TILE_DIR)/nsq_tile.lef: $(TILE_DIR)/nsq_tile_slow.lib

# The GDS that the top merges and the hand-off gives: the tile's own cells (its via cells) carry its name, so that
# they cannot join the top's cells of the same names (scripts/gds_prefix_cells.py).
$(TILE_DIR)/nsq_tile.gds: $(TILE_DIR)/6_final.gds scripts/gds_prefix_cells.py
	$(PYTHON_EXE) scripts/gds_prefix_cells.py $< $@ nsq_tile

tile-views: $(TILE_VIEWS) $(TILE_DIR)/nsq_tile.lef

# The tile's GDS and the views that the top is built against. make handoff gathers the hand-off files of both
# levels under build/handoff (make/handoff.mk).
tile-handoff: tile-views $(TILE_DIR)/nsq_tile.gds

tile-image: $(TILE_DIR)/5_placed.odb flow/tile/image.py
	$(PYTHON_EXE) flow/tile/image.py $(TILE_DIR)/5_placed.def $(TILE_DIR)/nsq_tile_placed.png

# The routed tile's metals, drawn from its GDS.
tile-routed-picture: $(TILE_DIR)/6_final.gds flow/common/layout_picture.py
	$(PYTHON_EXE) flow/common/layout_picture.py $< $(TILE_DIR)/nsq_tile_routed.png 500

clean-tile:
	rm -rf $(TILE_DIR)

# ---------------------------------------------------------------------------------------------------------------
# TOP LEVEL
# The top level's own targets are kept in flow/top/top.mk.
-include flow/top/top.mk

# CHECKS AND SIMULATIONS
-include $(sort $(wildcard make/*.mk))

# ---------------------------------------------------------------------------------------------------------------
# SIGN-OFF
# Every level from its RTL to GDS and hand-off views, the signoff command on each level (the tile first, since the
# top's levels check reads the tile's run), then the project's own checks and simulations. The tile's signoff run
# reads only the tile's final files, so it runs beside the top's flow, on TILE_SIGNOFF_JOBS jobs; the top's signoff
# run and the own checks only read the final databases, so they too run side by side. Each background step has its
# log in build/signoff_steps. A failing step does not stop the later ones, and the target fails at the end if any
# step failed. It takes hours.
SIGNOFF_JOBS ?= 8
TILE_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)
# SIGNOFF_RELEASE=1 adds the release runs of both levels, each in its own folder under build/signoff_release: the
# tile's after its signoff run, the top's beside the final steps.
SIGNOFF_RELEASE ?=
SIGNOFF_TILE_STEPS := tile-signoff $(if $(SIGNOFF_RELEASE),tile-release)
SIGNOFF_FINAL_STEPS := top-signoff checks sims power $(if $(SIGNOFF_RELEASE),top-release)

.PHONY: signoff tile-signoff top-signoff tile-release top-release
tile-signoff:
	signoff run signoff/nsq_tile.toml -j $(TILE_SIGNOFF_JOBS)

top-signoff:
	signoff run signoff/nsq_top.toml -j $(SIGNOFF_JOBS)

tile-release:
	signoff run signoff/nsq_tile.toml --release -j $(TILE_SIGNOFF_JOBS) --out $(BUILD)/signoff_release/nsq_tile

top-release:
	signoff run signoff/nsq_top.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_release/nsq_top

signoff:
	@failed=""; steps=$(BUILD)/signoff_steps; \
	echo "== make tile-handoff"; \
	$(MAKE) tile-handoff || failed="$$failed tile-handoff"; \
	mkdir -p $$steps; \
	echo "== make $(SIGNOFF_TILE_STEPS), logs in $$steps"; \
	( for step in $(SIGNOFF_TILE_STEPS); do \
	    $(MAKE) $$step > $$steps/$$step.log 2>&1; echo $$? > $$steps/$$step.status; \
	  done ) & \
	echo "== make top-gds"; \
	$(MAKE) top-gds || failed="$$failed top-gds"; \
	wait; \
	for step in $(SIGNOFF_TILE_STEPS); do \
	  echo "== $$step: exit `cat $$steps/$$step.status`"; \
	  tail -5 $$steps/$$step.log; \
	  test "`cat $$steps/$$step.status`" = 0 || failed="$$failed $$step"; \
	done; \
	echo "== make handoff"; \
	$(MAKE) -j $(HANDOFF_JOBS) handoff || failed="$$failed handoff"; \
	for step in $(SIGNOFF_FINAL_STEPS); do \
	  echo "== make $$step, log in $$steps/$$step.log"; \
	  ( $(MAKE) $$step > $$steps/$$step.log 2>&1; echo $$? > $$steps/$$step.status ) & \
	done; \
	wait; \
	for step in $(SIGNOFF_FINAL_STEPS); do \
	  echo "== $$step: exit `cat $$steps/$$step.status`"; \
	  tail -5 $$steps/$$step.log; \
	  test "`cat $$steps/$$step.status`" = 0 || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# ---------------------------------------------------------------------------------------------------------------
# TESTS
# Model self-test, committed vectors against the model, bank mappings and the latency bounds at the RTL's depths.
.PHONY: test
test:
	python3 -m unittest discover -s model -p 'test_*.py'
	python3 model/make_cases.py --check
	python3 model/check_banks.py
	python3 model/check_latency.py --feed 10 --code 6 --read 3
