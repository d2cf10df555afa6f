ifndef PLATFORM_DIR
include flow/common/platform.mk
endif

# RUN
# Wire resistance and capacitance per layer (ohm/um, fF/um) for the top's global-route estimates and its clock
# estimate at placement (rc.tcl), fitted to signoff's extraction of rebuild-3's routed top over its 8,222 signal
# nets longer than 20 um (record top-eco-7). With the platform's values, global route read 72 of the 204 slew misses
# that the extraction holds, and with these 212.
TOP_LAYER_RC ?= M2 29.9 0.163 M3 31.6 0.157 M4 18.1 0.205 M5 19.0 0.131 M6 11.9 0.233 M7 12.6 0.160
export FLOW_COMMON ?= $(CURDIR)/flow/common
export TOP_BUILD := build/top
TOP_LOGS := $(TOP_BUILD)/logs
TOP_CPUS ?= 7-14
export TOP_THREADS ?= 8
TOP_RUN = taskset -c $(TOP_CPUS) /usr/bin/time -f '%e s wall, %M kB peak' -o $(TOP_LOGS)/$(1).time
TOP_OPENROAD = FLOW_SDC=$(TOP_SDC) SCAN_EXCLUDE='$(TOP_SCAN_EXCLUDE)' WIRE_LAYER_RC='$(TOP_LAYER_RC)' $(call TOP_RUN,$(1)) openroad -no_init -no_splash -threads $(TOP_THREADS) -exit \
  -log $(TOP_LOGS)/$(1).log flow/top/$(1).tcl

# HARDENED TILE
# The tile flow writes these views (make tile-views).
export TOP_TILE_LEF ?= build/tile/nsq_tile.lef
export TOP_TILE_LIB_SLOW ?= build/tile/nsq_tile_slow.lib
export TOP_TILE_LIB_FAST ?= build/tile/nsq_tile_fast.lib
TOP_TILE_LIB_TYPICAL ?= build/tile/nsq_tile_typical.lib

# SYNTHESIS
# The tile is a black box here, and the SRAM comes from its Liberty, so its simulation model stays out.
TOP_RTL ?= $(filter-out rtl/fakeregfile_128x64.sv,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("designs/nsq_top.json"))["files"]))'))
export TOP_NETLIST ?= $(TOP_BUILD)/1_synth.v
TOP_SYNTH_DELAY_PS ?= 700
export TOP_SDC := constraints/nsq_top_func.sdc
export TOP_SHIFT_SDC := constraints/nsq_top_shift.sdc

# FLOORPLAN
export TOP_CHANNEL_UM ?= 10
# The spine carries every horizontal feed, code and coefficient wire, since the top crosses the routed tiles on M7
# alone, which runs north-south. About 1,500 wires at its west end need 45 um at the derated M2, M4 and M6 tracks.
export TOP_SPINE_UM ?= 45
export TOP_EDGE_UM ?= 4
export TOP_WEST_UM ?= 60
export TOP_KEEPOUT_GAP_UM ?= 2
export TOP_KEEPOUT_MARGIN_UM ?= 4
export TOP_INPUT_STRIP_UM ?= 8
export TOP_BANK_CHANNEL_UM ?= 20
export TOP_BANK_GAP_UM ?= 2.16
export TOP_COLLECT_STRIP_UM ?= 20
export TOP_MACRO_HALO_UM ?= 2
export TOP_IN_BANKS ?= *input_bank*
export TOP_OUT_BANKS ?= *output_bank*

# PLACEMENT AND ROUTING
export DONT_USE_REPAIR ?= $(DONT_USE_CELLS)
export TOP_MIN_ROUTING_LAYER := M2
export TOP_MAX_ROUTING_LAYER := M7
export TOP_PLACE_DENSITY ?= 0.55
# After global placement, a gate with its enable from an input port draws in its registers that lie over
# TOP_GATE_REACH_UM away.
export TOP_GATE_REACH_UM ?= 40

# CLOCK TREE
# Each SRAM bank group gets its own branch, which is ahead of the registers on the bank inputs by TOP_SRAM_ADVANCE_PS at FF
# to cover the macro's 50 ps hold. Gates whose enables arrive late, and registers on port paths, are moved within
# the skew limits below, and the core reset flop is clocked early.
# The root buffer's cell is also the one that the tree builder inserts for delay and puts at the root of each
# gate's tree. Of the 243 delay buffers of rebuild-9, all BUFx12, 193 drove one load, but the rest branch to up to
# eight: with BUFx4 those stages came out slow and the registers spread from 680 to 927 ps at SS, against 671 to
# 813 ps with BUFx12 and 656 to 823 ps with BUFx8 (the tree builder alone, placement estimate).
export TOP_CTS_ROOT_BUFFER ?= BUFx8_ASAP7_75t_L
export TOP_CTS_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export TOP_CLOCK_PORT_BUFFER ?= BUFx12_ASAP7_75t_L
export TOP_SRAM_GATE_CELL ?= ICGx4_ASAP7_75t_L
export TOP_BRANCH_BUFFER ?= BUFx8_ASAP7_75t_L
export TOP_SRAM_ROW_BUFFER ?= BUFx4_ASAP7_75t_L
export TOP_PORT_SKEW_PS ?= 35
export TOP_PORT_LATE_PS ?= 0
export TOP_TAP_REACH_UM ?= 40
export TOP_TAP_TOLERANCE_PS ?= 20
export TOP_INNER_SKEW_PS ?= 100
export TOP_SRAM_ADVANCE_PS ?= 60
export TOP_RESET_REGISTER ?= u_regs/core_reset_sync/rst_sync_n*
export TOP_RESET_ADVANCE_PS ?= 100
export TOP_HOLD_MARGIN_PS ?= 5
# The tiles' early delays in hold repair, 2 points under the SDC's 0.95 (derate_tiles_early in timing_procs.tcl).
export TOP_TILE_EARLY_DERATE ?= 0.93
# A leaf clock buffer further than this from the centre of its sinks is moved there.
export TOP_LEAF_REACH_UM ?= 20
# A tile's clock pin further than this from its leaf buffer gets a buffer of its own.
export TOP_TILE_REACH_UM ?= 60
# Clock nets whose slowest load reads over this at SS on placement parasitics are split after the tree is built.
# Wire-bound clock nets read about 6% less at TT, and 1.4 times as much once routed (rebuild-9's level-3 nets).
export TOP_CLOCK_SPLIT_SLEW_PS ?= 45

# TIMING REPAIR AFTER GLOBAL ROUTE
# Against signoff's parasitics on top-route-3, the flow's own read hold 13 ps high on scan paths between clock
# gates and setup 13.6 ps high on the input lanes. Hold is repaired to TOP_GRT_HOLD_MARGIN_PS, and delay cells on
# input paths then shrink back until setup has TOP_GRT_SETUP_MARGIN_PS, while hold keeps TOP_HOLD_MARGIN_PS. A
# 40% slew margin there (for long nets up to 451 ps in signoff against 320) added 1,143 buffers, took setup to
# -56.8 ps before repair and left hold repair blocked, so it was not kept.
export TOP_GRT_HOLD_MARGIN_PS ?= 15
# Drivers of pins over the slew limit less this share, which repair_design leaves, get a larger drive at global
# route, or a buffer on the net where none is enough. In rebuild-5 the feed nets read up to 365 ps in signoff's
# extraction of the rerouted top where global route had held them under 304 ps (a 5% margin), so global route keeps
# 20%. The ECO works on the extraction and keeps 5%. TOP_MAX_SLEW_PS is the Liberty's default limit.
export TOP_MAX_SLEW_PS ?= 320
export TOP_SLEW_MARGIN_PCT ?= 20
export TOP_ECO_SLEW_MARGIN_PCT ?= 5
export TOP_SPLIT_BUFFER ?= BUFx4_ASAP7_75t_L
# Nets of input ports and macro outputs longer than this are split at global route (split_fixed_driver_nets).
export TOP_FIXED_DRIVER_SPLIT_UM ?= 100
export TOP_GRT_SETUP_MARGIN_PS ?= 20

# ECO ON THE ROUTED TOP
# Slew repair, threshold swaps and hold delay cells on the extracted routed top. Where a cell was added, resized or
# moved, the top is routed again from the updated global route (about as long as the route stage). The SLVT cap
# stays under the 35% target.
export TOP_ECO_SETUP_MARGIN_PS ?= 15
export TOP_ECO_HOLD_TARGET_PS ?= 5
export TOP_SLVT_CAP ?= 0.33

# THRESHOLD SWAPS AFTER THE ECO
# The ECO's new route moves clock arrivals and slews a little: rebuild-10's routed ECO left input lane 2's port
# registers 44.8 ps past the port registers' mean at SS (the tree stage's window, TOP_PORT_SKEW_PS, is 35 ps) and one
# pin at 326 ps of slew. The swap stage takes what is left to SLVT twins, which keep the wires (flow/top/swap.tcl).

# ROUTING AND FILL
export TOP_LAYER_ADJUSTMENT ?= 0.25
export TOP_BUS_LAYERS ?= M4 M6
export TOP_BUS_LAYER_ADJUSTMENT ?= 0.05
export TOP_FILL_CELLS ?= FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# SCAN
# The top's chains by clock, so that none mixes clocks. Synchronizer flops stay out of the chains, and the reset
# synchronizers' clearing flops have no scan twin anyway.
export TOP_SCAN_CHAIN_CLOCKS := clk_core clk_core clk_core clk_cfg
TOP_SCAN_EXCLUDE := *_synchronizer/* *_reset_sync/*

# TARGETS
.PHONY: top-synth top-floorplan top-pdn top-global top-place top-cts top-grt top-route top-eco top-swap top-final top-gds top-routed-picture top-paths top-ir top-check top-check-bad top-early top-picture

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-global: $(TOP_BUILD)/4_global.odb
top-place: $(TOP_BUILD)/5_place.odb
top-cts: $(TOP_BUILD)/6_cts.odb
top-grt: $(TOP_BUILD)/7_grt.odb
top-route: $(TOP_BUILD)/8_route.odb
top-eco: $(TOP_BUILD)/9_eco.odb
top-swap: $(TOP_BUILD)/9_swap.odb
top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds

$(TOP_NETLIST): $(TOP_RTL) flow/common/synth.tcl
	mkdir -p $(TOP_LOGS)
	SYNTH_TOP=nsq_top SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES=nsq_tile SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(TOP_BUILD)/reports/synth SYNTH_DELAY_PS=$(TOP_SYNTH_DELAY_PS) \
	$(call TOP_RUN,synth) yosys -q -l $(TOP_LOGS)/synth.log -c flow/common/synth.tcl

$(TOP_BUILD)/2_floorplan.odb: $(TOP_NETLIST) flow/top/floorplan.tcl flow/top/procs.tcl flow/top/libraries.tcl \
  $(TOP_SDC) $(TOP_TILE_LEF) $(TOP_TILE_LIB_SLOW)
	mkdir -p $(TOP_LOGS)
	$(call TOP_OPENROAD,floorplan)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb flow/top/pdn.tcl
	$(call TOP_OPENROAD,pdn)

$(TOP_BUILD)/4_global.odb: $(TOP_BUILD)/3_pdn.odb flow/top/place_global.tcl flow/top/scan_stitch.tcl $(TOP_SDC)
	$(call TOP_OPENROAD,place_global)

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/4_global.odb flow/top/place_repair.tcl $(TOP_SDC)
	$(call TOP_OPENROAD,place_repair)

$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/5_place.odb flow/top/cts.tcl flow/top/clock_procs.tcl flow/top/timing_procs.tcl \
  flow/common/scan_reorder.tcl $(TOP_SDC)
	rm -f $(TOP_BUILD)/reports/clock_cts.rpt
	$(call TOP_OPENROAD,cts)

$(TOP_BUILD)/7_grt.odb: $(TOP_BUILD)/6_cts.odb flow/top/grt.tcl flow/top/timing_procs.tcl $(TOP_SDC)
	$(call TOP_OPENROAD,grt)

$(TOP_BUILD)/8_route.odb: $(TOP_BUILD)/7_grt.odb flow/top/route.tcl flow/top/procs.tcl
	$(call TOP_OPENROAD,route)

$(TOP_BUILD)/8_route.spef: $(TOP_BUILD)/8_route.odb flow/top/extract.tcl
	$(call TOP_OPENROAD,extract)

$(TOP_BUILD)/9_eco.odb: $(TOP_BUILD)/8_route.odb $(TOP_BUILD)/8_route.spef flow/top/eco.tcl flow/top/timing_procs.tcl flow/top/procs.tcl \
  $(TOP_SDC)
	$(call TOP_OPENROAD,eco)

$(TOP_BUILD)/9_eco.spef: $(TOP_BUILD)/9_eco.odb

$(TOP_BUILD)/9_swap.odb: $(TOP_BUILD)/9_eco.odb $(TOP_BUILD)/9_eco.spef flow/top/swap.tcl flow/top/timing_procs.tcl \
  flow/top/clock_procs.tcl $(TOP_SDC)
	$(call TOP_OPENROAD,swap)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/9_swap.odb flow/top/final.tcl $(TOP_SDC)
	$(call TOP_OPENROAD,final)

$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef: $(TOP_BUILD)/6_final.odb

# GDS
# The layer map and LEF list come from the platform's template, with LEF paths relative to the DEF's folder. The
# reader takes the listed LEFs alone: by default it also reads every LEF beside the DEF, and the top's own abstract
# (nsq_top.lef) lies there once the views are written, which stopped a second GDS of one build on a duplicate
# macro. The SRAM has no GDS of its own, so its cell may stay empty.
TOP_TILE_GDS ?= build/tile/nsq_tile.gds
TOP_CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
TOP_GDS_ALLOW_EMPTY ?= fakeregfile_128x64

$(TOP_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(TOP_TILE_LEF)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(TOP_TILE_LEF) --reference-dir $(TOP_BUILD)
	sed -i 's#<lefdef>#<lefdef><read-lef-with-def>false</read-lef-with-def>#' $@

# The GDS follows the database, which the final stage writes with the DEF: make keeps the DEF's old date, since its
# own rule has no recipe, and did not stream a new final stage's DEF.
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/klayout.lyt $(TOP_TILE_GDS)
	GDS_ALLOW_EMPTY='$(TOP_GDS_ALLOW_EMPTY)' $(call TOP_RUN,gds) klayout -zz -rd design_name=nsq_top \
	  -rd in_def=$(TOP_BUILD)/6_final.def -rd in_files="$(TOP_CELL_GDS) $(TOP_TILE_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_LOGS)/gds.log 2>&1 || (tail -20 $(TOP_LOGS)/gds.log; rm -f $@; false)
	tail -3 $(TOP_LOGS)/gds.log

# VIEWS
# Liberty at each corner from the final top and its hand-off SPEF, each in a session of its own and from an SDC
# without a driving cell, which write_timing_model would add to every arc. The SS session also writes the abstract.
TOP_VIEWS := $(TOP_BUILD)/nsq_top_slow.lib $(TOP_BUILD)/nsq_top_typical.lib $(TOP_BUILD)/nsq_top_fast.lib
TOP_VIEW_SPEF ?= build/handoff/nsq_top/nsq_top_SS.spef
TOP_VIEW_TILE_LIB_slow := $(TOP_TILE_LIB_SLOW)
TOP_VIEW_TILE_LIB_typical := $(TOP_TILE_LIB_TYPICAL)
TOP_VIEW_TILE_LIB_fast := $(TOP_TILE_LIB_FAST)
TOP_VIEW_CORNER_slow := SS
TOP_VIEW_CORNER_typical := TT
TOP_VIEW_CORNER_fast := FF

$(TOP_BUILD)/views.sdc: $(TOP_SDC)
	grep -v "^set_driving_cell" $< > $@

$(TOP_BUILD)/nsq_top_%.lib: $(TOP_BUILD)/6_final.odb $(TOP_VIEW_SPEF) $(TOP_BUILD)/views.sdc $$(TOP_VIEW_TILE_LIB_$$*) \
  flow/top/views.tcl
	mkdir -p $(TOP_LOGS)
	FLOW_SDC=$(TOP_BUILD)/views.sdc VIEW_DB=$(TOP_BUILD)/6_final.odb VIEW_SPEF=$(TOP_VIEW_SPEF) \
	VIEW_TILE_LIB=$(TOP_VIEW_TILE_LIB_$*) VIEW_CORNER=$(TOP_VIEW_CORNER_$*) VIEW_NAME=$* VIEW_DIR=$(TOP_BUILD) \
	$(call TOP_RUN,views_$*) openroad -no_init -no_splash -threads $(TOP_THREADS) -exit -log $(TOP_LOGS)/views_$*.log \
	  flow/top/views.tcl

$(TOP_BUILD)/nsq_top.raw.lef: $(TOP_BUILD)/nsq_top_slow.lib

$(TOP_BUILD)/nsq_top.lef: $(TOP_BUILD)/nsq_top.raw.lef flow/top/view_abstract.py
	python3 flow/top/view_abstract.py $< $@

.PHONY: top-views
top-views: $(TOP_VIEWS) $(TOP_BUILD)/nsq_top.lef

# The routed top's metals, drawn from its GDS with the tiles' wiring and the power grid.
top-routed-picture: $(TOP_BUILD)/6_final.gds flow/common/layout_picture.py
	$(PYTHON_EXE) flow/common/layout_picture.py $< $(TOP_BUILD)/nsq_top_routed.png 1600

# Worst path of each stage of the data flow.
top-paths: $(TOP_BUILD)/5_place.odb flow/top/paths.tcl
	$(call TOP_OPENROAD,paths)

# Static drop at the typical corner, on the placed grid.
export TOP_TILE_POWER_MW ?= 40

top-ir: $(TOP_BUILD)/5_place.odb flow/top/ir.tcl
	$(call TOP_OPENROAD,ir)

# CHECKS
# The floorplan check needs the tile's floorplan for its utilization. The second target shows it failing on a
# broken copy of the placed top.
TOP_TILE_FLOORPLAN ?= build/tile/1_floorplan.odb
TOP_CHECK = openroad -python -no_splash -exit

top-check: $(TOP_BUILD)/5_place.odb
	$(TOP_CHECK) scripts/check_floorplan.py --odb $< --top-settings flow/top/top.mk \
	  --tile-floorplan $(TOP_TILE_FLOORPLAN)

top-check-bad: $(TOP_BUILD)/5_place.odb
	$(TOP_CHECK) tests/check_floorplan_bad.py $< flow/top/top.mk $(TOP_BUILD)/check_bad

TOP_EARLY_DB ?= $(TOP_BUILD)/5_place.odb
top-early: $(TOP_EARLY_DB)
	signoff run signoff/nsq_top.toml --early $(TOP_EARLY_DB) --out $(TOP_BUILD)/signoff_early

# KLayout resolves LEF paths against the DEF's folder, so the tile's goes in absolute.
top-picture: $(TOP_BUILD)/5_place.odb flow/top/picture.py
	TOP_TILE_LEF=$(abspath $(TOP_TILE_LEF)) $(PYTHON_EXE) flow/top/picture.py $(TOP_BUILD)/5_place.def \
	  $(TOP_BUILD)/nsq_top_placed.png
