# SCAN SHIFT AND FOUR-STATE RESET SIMULATIONS
# The netlists are the routed ones by default. SIMS_NETLISTS=placed takes netlists written from the placed
# databases instead (make sims-placed-netlists), and any other pair can be given as SIMS_TILE_NETLIST and
# SIMS_TOP_NETLIST.
SIMS_DIR := $(BUILD)/sims
SIMS_NETLISTS ?= final
SIMS_THREADS ?= 4
ifeq ($(SIMS_NETLISTS),placed)
SIMS_TILE_NETLIST ?= $(SIMS_DIR)/placed/nsq_tile.v
SIMS_TOP_NETLIST ?= $(SIMS_DIR)/placed/nsq_top.v
else
SIMS_TILE_NETLIST ?= $(BUILD)/tile/6_final.v
SIMS_TOP_NETLIST ?= $(BUILD)/top/6_final.v
endif
SIMS_RUN := $(SIMS_DIR)/$(SIMS_NETLISTS)
SIMS_TIMEOUT ?= 3600
SIMS_TIME = /usr/bin/time -f "%e s" -o $(1).time timeout $(SIMS_TIMEOUT)

.PHONY: sims sims-placed-netlists sims-scan sims-scan-tile sims-scan-top sims-reset sims-reset-rtl sims-reset-tile \
  sims-reset-gates sims-bad sims-scan-bad sims-reset-bad sims-lanes sims-lanes-bad sims-capture sims-capture-bad \
  sims-pol-return sims-pol-return-bad sims-commit-reset sims-commit-reset-bad sims-roots sims-roots-bad sims-gates \
  sims-gates-bad

sims: sims-scan sims-reset sims-lanes sims-capture sims-pol-return sims-commit-reset sims-roots sims-gates sims-bad

# INPUT LANES
# The lane checker is bound into the RTL input stage by its own Verilator build, since the signoff command's
# bench takes no bind. Its bad input is a copy of the stage without the zero load of a disabled rail.
sims-lanes:
	LANE_CHECKS_DIR=$(SIMS_DIR)/lanes THREADS=2 tb/lane_checks.sh

sims-lanes-bad:
	mkdir -p $(SIMS_DIR)/lanes_bad
	sed "s/lane_mask\[rail\] ? \(in_data\[[^]]*\]\) : 8'd0/\1/" rtl/nsq_in_stage.sv > $(SIMS_DIR)/lanes_bad/nsq_in_stage.sv
	! cmp -s rtl/nsq_in_stage.sv $(SIMS_DIR)/lanes_bad/nsq_in_stage.sv
	! LANE_CHECKS_DIR=$(SIMS_DIR)/lanes_bad THREADS=2 LANE_CHECKS_RUNS=one_pol tb/lane_checks.sh \
	  $(SIMS_DIR)/lanes_bad/nsq_in_stage.sv

# FEED CAPTURE LANES
# Built like the lane checker, with the capture checker bound into the feed. CAPTURE_FEED names the feed to
# check. The bad inputs are two copies of it, one without the gate enable of the zero load and one that loads
# the bank word instead of zero. The second runs one_pol alone, because it is seen only after a core reset in
# mid-traffic: when a rail leaves use, group B reads a word that the input stage wrote with zero in that rail.
CAPTURE_FEED ?= rtl/nsq_feed.sv
CAPTURE_BAD := $(SIMS_DIR)/capture_bad

sims-capture:
	CAPTURE_CHECKS_DIR=$(SIMS_DIR)/capture THREADS=2 tb/capture_checks.sh $(CAPTURE_FEED)

sims-capture-bad:
	mkdir -p $(CAPTURE_BAD)/no_edge $(CAPTURE_BAD)/no_zero
	rm -f $(CAPTURE_BAD)/*/run.*.log
	sed "s/issue_lanes | lane_zero/issue_lanes/" $(CAPTURE_FEED) > $(CAPTURE_BAD)/no_edge/nsq_feed.sv
	! cmp -s $(CAPTURE_FEED) $(CAPTURE_BAD)/no_edge/nsq_feed.sv
	sed "s/read_tile_lanes\[rail\] ? \({read_data[^}]*}\) : 16'd0/\1/" $(CAPTURE_FEED) > $(CAPTURE_BAD)/no_zero/nsq_feed.sv
	! cmp -s $(CAPTURE_FEED) $(CAPTURE_BAD)/no_zero/nsq_feed.sv
	! CAPTURE_CHECKS_DIR=$(CAPTURE_BAD)/no_edge THREADS=2 CAPTURE_CHECKS_RUNS="one_pol swap" tb/capture_checks.sh \
	  $(CAPTURE_BAD)/no_edge/nsq_feed.sv
	grep -H "%Error.*capture lanes: " $(CAPTURE_BAD)/no_edge/run.one_pol.log
	grep -H "%Error.*capture lanes: " $(CAPTURE_BAD)/no_edge/run.swap.log
	! CAPTURE_CHECKS_DIR=$(CAPTURE_BAD)/no_zero THREADS=2 CAPTURE_CHECKS_RUNS=one_pol tb/capture_checks.sh \
	  $(CAPTURE_BAD)/no_zero/nsq_feed.sv
	grep -H "%Error.*capture lanes: " $(CAPTURE_BAD)/no_zero/run.one_pol.log

# POLARIZATION RETURN AFTER A CORE RESET
# The pol_return bench alone, with POL_RETURN_FEED as the tile feed, at the minimum core reset and at twice it.
# Its bad input clocks the lane enable flops of slot B's Y rails from the Y root and loads them from the tile's
# reset register, so they stay on after a reset until the root's next edge and the LFSRs leave S_0 one edge early.
POL_RETURN_FEED ?= rtl/nsq_tile_feed.sv
POL_RETURN_BAD := $(SIMS_DIR)/pol_return_bad
POL_RETURN_ARGS := nsq_pol_return_tb reset_cycles rtl/nsq_tile_feed.sv

sims-pol-return:
	BENCH_DIR=$(SIMS_DIR)/pol_return THREADS=2 tb/extra_bench.sh $(POL_RETURN_ARGS) $(POL_RETURN_FEED) 32 64

sims-pol-return-bad:
	mkdir -p $(POL_RETURN_BAD)
	rm -f $(POL_RETURN_BAD)/run.*.log
	sed -e '/begin : lane$$/a\    wire enable_clk = SLOT == 1 \&\& rail >= 2 ? polarization_clk[1] : clk_core;' \
	  -e '/begin : lane$$/,/lane_gate/s/posedge clk_core/posedge enable_clk/' \
	  -e 's/lane_enable\[rail\] <= reset_next ||/lane_enable[rail] <= (SLOT == 1 \&\& rail >= 2 ? reset : reset_next) ||/' \
	  $(POL_RETURN_FEED) > $(POL_RETURN_BAD)/nsq_tile_feed.sv
	grep -q "posedge enable_clk" $(POL_RETURN_BAD)/nsq_tile_feed.sv
	grep -q "? reset : reset_next) ||" $(POL_RETURN_BAD)/nsq_tile_feed.sv
	! BENCH_DIR=$(POL_RETURN_BAD) THREADS=2 tb/extra_bench.sh $(POL_RETURN_ARGS) $(POL_RETURN_BAD)/nsq_tile_feed.sv 32 64
	grep -H "BENCH FAIL output beat 84 .* rail Y[IQ] (round 1, slot 8)" $(POL_RETURN_BAD)/run.32.log
	grep -H "BENCH FAIL output beat 84 .* rail Y[IQ] (round 1, slot 8)" $(POL_RETURN_BAD)/run.64.log

# COMMIT AT THE FIRST EDGE OF A CFG RESET
# The commit_reset bench alone, with COMMIT_RESET_REGS as the register file, with the waiting COMMIT first sampled on
# the second and on the third cfg edge after the COMMIT edge. Its bad input opens the held set's gate for a COMMIT
# inside a cfg reset, so the first edge of the reset loads the defaults together with the toggle flip to 0.
COMMIT_RESET_REGS ?= rtl/nsq_regs.sv
COMMIT_RESET_BAD := $(SIMS_DIR)/commit_reset_bad
COMMIT_RESET_ARGS := nsq_commit_reset_tb second_commit rtl/nsq_regs.sv

sims-commit-reset:
	BENCH_DIR=$(SIMS_DIR)/commit_reset THREADS=2 tb/extra_bench.sh $(COMMIT_RESET_ARGS) $(COMMIT_RESET_REGS) 2 3

sims-commit-reset-bad:
	mkdir -p $(COMMIT_RESET_BAD)
	rm -f $(COMMIT_RESET_BAD)/run.*.log
	sed 's/((cfg_reset_n \&\& access \&\& commit_write) ||/((access \&\& commit_write) ||/' $(COMMIT_RESET_REGS) \
	  > $(COMMIT_RESET_BAD)/nsq_regs.sv
	grep -q "enable *((access && commit_write) || (!cfg_reset_n && reset_seen))" $(COMMIT_RESET_BAD)/nsq_regs.sv
	! BENCH_DIR=$(COMMIT_RESET_BAD) THREADS=2 tb/extra_bench.sh $(COMMIT_RESET_ARGS) $(COMMIT_RESET_BAD)/nsq_regs.sv 2 3
	grep -H "BENCH FAIL output beat 56 (round 1) after the cfg reset: " $(COMMIT_RESET_BAD)/run.2.log
	grep -H "BENCH FAIL output beat 56 (round 1) after the cfg reset: " $(COMMIT_RESET_BAD)/run.3.log

# TILE ROOT GATES
# The root-gate checker is bound into every tile, once in the main bench and once in a bench of one tile, which
# also puts words into the reset cycles. The bad inputs are four copies of the tile RTL: the Y root enable taken
# from the reset register, a lane enable that a word in the last reset cycle opens, root enables without the
# engine term, and the Y root held open by slot A's YI (mutant 12 of the tile's signoff draw, which no port shows).
# Each runs the tile bench alone.
ROOTS_BAD := $(SIMS_DIR)/roots_bad

sims-roots:
	ROOT_CHECKS_DIR=$(SIMS_DIR)/roots THREADS=2 tb/root_checks.sh

sims-roots-bad:
	mkdir -p $(ROOTS_BAD)/pin $(ROOTS_BAD)/word $(ROOTS_BAD)/term $(ROOTS_BAD)/open
	sed "s/polarization_enable\[1\] <= reset_next ||/polarization_enable[1] <= reset ||/" rtl/nsq_tile.sv \
	  > $(ROOTS_BAD)/pin/nsq_tile.sv
	! cmp -s rtl/nsq_tile.sv $(ROOTS_BAD)/pin/nsq_tile.sv
	sed "s/lane_need\[rail\] = !reset && slot_word/lane_need[rail] = slot_word/" rtl/nsq_tile_feed.sv \
	  > $(ROOTS_BAD)/word/nsq_tile_feed.sv
	! cmp -s rtl/nsq_tile_feed.sv $(ROOTS_BAD)/word/nsq_tile_feed.sv
	sed "s/rail_need\[rail\] = lane_need\[rail\] || |loading;/rail_need[rail] = lane_need[rail];/" rtl/nsq_tile_feed.sv \
	  > $(ROOTS_BAD)/term/nsq_tile_feed.sv
	! cmp -s rtl/nsq_tile_feed.sv $(ROOTS_BAD)/term/nsq_tile_feed.sv
	! ROOT_CHECKS_DIR=$(ROOTS_BAD)/pin THREADS=2 ROOT_CHECKS_RUNS=tile tb/root_checks.sh $(ROOTS_BAD)/pin/nsq_tile.sv
	grep -H "%Error.*root gates of tile 5: Y root took 0 edges at edge [0-9]*, expected 1, tile in reset" \
	  $(ROOTS_BAD)/pin/run.tile.log
	! ROOT_CHECKS_DIR=$(ROOTS_BAD)/word THREADS=2 ROOT_CHECKS_RUNS=tile tb/root_checks.sh $(ROOTS_BAD)/word/nsq_tile_feed.sv
	grep -H "%Error.*root gates of tile 5: .* lane gate took 1 edges .*first cycle after a reset" \
	  $(ROOTS_BAD)/word/run.tile.log
	! ROOT_CHECKS_DIR=$(ROOTS_BAD)/term THREADS=2 ROOT_CHECKS_RUNS=tile tb/root_checks.sh $(ROOTS_BAD)/term/nsq_tile_feed.sv
	grep -H "%Error.*root gates of tile 5: .* root took 0 edges at edge [0-9]*, expected 1" $(ROOTS_BAD)/term/run.tile.log
	python3 tb/mutants/make_mutants.py $(ROOTS_BAD)/open/rtl t12
	! ROOT_CHECKS_DIR=$(ROOTS_BAD)/open THREADS=2 ROOT_CHECKS_RUNS=tile tb/root_checks.sh \
	  $(ROOTS_BAD)/open/rtl/t12/nsq_tile_feed.sv
	grep -H "%Error.*root gates of tile 5: Y root took 1 edges at edge [0-9]*, expected 0" $(ROOTS_BAD)/open/run.tile.log

# POLARIZATION GATES
# Built like the lane checker, with the nesting checker bound into the input stage, feed, collect and output stage.
# The bad inputs are a feed whose gate enable leaves out the zero load of the capture lanes, and a collect whose
# enable leaves out the dirty rails. Both must fail on the checker's own message.
GATE_BAD := $(SIMS_DIR)/gates_bad

sims-gates:
	GATE_CHECKS_DIR=$(SIMS_DIR)/gates THREADS=2 tb/gate_checks.sh

sims-gates-bad:
	mkdir -p $(GATE_BAD)/feed $(GATE_BAD)/collect
	rm -f $(GATE_BAD)/*/run.*.log
	sed "s/issue_lanes | lane_zero | read_tile_lanes/issue_lanes | read_tile_lanes/" rtl/nsq_feed.sv > $(GATE_BAD)/feed/nsq_feed.sv
	! cmp -s rtl/nsq_feed.sv $(GATE_BAD)/feed/nsq_feed.sv
	sed "s/receive_rails | rail_dirty | even_lanes/receive_rails | even_lanes/" rtl/nsq_collect.sv \
	  > $(GATE_BAD)/collect/nsq_collect.sv
	! cmp -s rtl/nsq_collect.sv $(GATE_BAD)/collect/nsq_collect.sv
	! GATE_CHECKS_DIR=$(GATE_BAD)/feed THREADS=2 GATE_CHECKS_RUNS=one_pol tb/gate_checks.sh $(GATE_BAD)/feed/nsq_feed.sv
	grep -H "%Error.*polarization gates of u_feed: " $(GATE_BAD)/feed/run.one_pol.log
	! GATE_CHECKS_DIR=$(GATE_BAD)/collect THREADS=2 GATE_CHECKS_RUNS=one_pol tb/gate_checks.sh \
	  $(GATE_BAD)/collect/nsq_collect.sv
	grep -H "%Error.*polarization gates of u_collect: " $(GATE_BAD)/collect/run.one_pol.log

# PLACED NETLISTS
# Written on request only, so that no rule here can start the placement flows.
sims-placed-netlists:
	mkdir -p $(SIMS_DIR)/placed
	SIMS_DB=$(BUILD)/tile/5_placed.odb SIMS_NETLIST=$(SIMS_DIR)/placed/nsq_tile.v \
	  openroad -no_init -no_splash -threads 1 -exit scripts/sims_netlist.tcl
	SIMS_DB=$(BUILD)/top/5_place.odb SIMS_NETLIST=$(SIMS_DIR)/placed/nsq_top.v \
	  openroad -no_init -no_splash -threads 1 -exit scripts/sims_netlist.tcl

# CELL MODELS
# Every cell from the kit's Liberty except the clock gates, which tb/cells/asap7_icg.sv supplies.
SIMS_CELLS := $(SIMS_DIR)/cells/asap7_cells.v
SIMS_LIBERTY := $(LIBS_LVT_TT) $(LIBS_SLVT_TT)

$(SIMS_CELLS): flow/common/platform.mk
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "$(foreach lib,$(SIMS_LIBERTY),read_liberty -ignore_miss_func $(lib);) \
	  write_verilog -noattr $@"

SIMS_MODELS := tb/cells/asap7_icg.sv $(SIMS_CELLS)

# SCAN SHIFT
# Chain lengths come from the stitch reports of the flows, checked against the scan flops of each netlist.
SIMS_TILE_SCAN_REPORT ?= $(BUILD)/tile/4_global.log
SIMS_TOP_SCAN_REPORT ?= $(BUILD)/top/logs/place_global.log
SIMS_VERILATOR := verilator --binary --timing -j $(SIMS_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module scan_tb

$(SIMS_RUN)/scan_tile/chains.txt: $(SIMS_TILE_NETLIST) $(SIMS_TILE_SCAN_REPORT) scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py --tile-report $(SIMS_TILE_SCAN_REPORT) --tile-netlist $(SIMS_TILE_NETLIST) --out $@

$(SIMS_RUN)/scan_top/chains.txt: $(SIMS_TILE_NETLIST) $(SIMS_TOP_NETLIST) $(SIMS_TILE_SCAN_REPORT) \
  $(SIMS_TOP_SCAN_REPORT) scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py --tile-report $(SIMS_TILE_SCAN_REPORT) --tile-netlist $(SIMS_TILE_NETLIST) \
	  --top-report $(SIMS_TOP_SCAN_REPORT) --top-netlist $(SIMS_TOP_NETLIST) --out $@

$(SIMS_RUN)/scan_tile/scan_tb: tb/scan/scan_tb.sv $(SIMS_MODELS) $(SIMS_TILE_NETLIST)
	mkdir -p $(@D)
	$(call SIMS_TIME,$(@D)/build) $(SIMS_VERILATOR) -Mdir $(@D)/obj -o ../scan_tb $^ \
	  > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)

$(SIMS_RUN)/scan_top/scan_tb: tb/scan/scan_tb.sv $(SIMS_MODELS) rtl/fakeregfile_128x64.sv $(SIMS_TILE_NETLIST) \
  $(SIMS_TOP_NETLIST)
	mkdir -p $(@D)
	$(call SIMS_TIME,$(@D)/build) $(SIMS_VERILATOR) -DSCAN_TOP -Mdir $(@D)/obj -o ../scan_tb $^ \
	  > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)

sims-scan-tile sims-scan-top: sims-scan-%: $(SIMS_RUN)/scan_%/scan_tb $(SIMS_RUN)/scan_%/chains.txt
	$(call SIMS_TIME,$(SIMS_RUN)/scan_$*/run) $< +chains=$(SIMS_RUN)/scan_$*/chains.txt \
	  > $(SIMS_RUN)/scan_$*/run.log 2>&1 || (tail -20 $(SIMS_RUN)/scan_$*/run.log; exit 1)
	grep '^SCAN PASS' $(SIMS_RUN)/scan_$*/run.log

sims-scan: sims-scan-tile sims-scan-top

# FOUR-STATE RESET
# Three builds of nsq_top: RTL, RTL with the tile's netlist, and both netlists. Each runs with the cfg reset
# ending last and with the core reset ending last.
SIMS_IVERILOG := iverilog -g2012 -gsupported-assertions -s reset_tb
SIMS_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/nsq_top.json"))["files"]))')
SIMS_RESET_RTL := tb/reset/reset_tb.sv tb/cells/asap7_icg.sv $(SIMS_RTL)
SIMS_RESET_TILE := tb/reset/reset_tb.sv $(SIMS_MODELS) $(filter-out rtl/nsq_tile.sv,$(SIMS_RTL)) $(SIMS_TILE_NETLIST)
SIMS_RESET_GATES := tb/reset/reset_tb.sv $(SIMS_MODELS) rtl/fakeregfile_128x64.sv $(SIMS_TILE_NETLIST) \
  $(SIMS_TOP_NETLIST)

$(SIMS_DIR)/rtl/reset/reset_tb.vvp: $(SIMS_RESET_RTL)
$(SIMS_RUN)/reset_tile/reset_tb.vvp: $(SIMS_RESET_TILE)
$(SIMS_RUN)/reset_gates/reset_tb.vvp: $(SIMS_RESET_GATES)

%/reset_tb.vvp:
	mkdir -p $(@D)
	$(call SIMS_TIME,$(@D)/build) $(SIMS_IVERILOG) -o $@ $^ > $(@D)/build.log 2>&1 || \
	  (grep -v 'sorry: constant selects' $(@D)/build.log; exit 1)

# Both orders run to the end before the verdict, so that one failure does not hide the other.
define SIMS_RESET_RUN
	$(call SIMS_TIME,$(1)/run_cfg_last) vvp -n $(1)/reset_tb.vvp > $(1)/run_cfg_last.log 2>&1; \
	$(call SIMS_TIME,$(1)/run_core_last) vvp -n $(1)/reset_tb.vvp +core_last > $(1)/run_core_last.log 2>&1; \
	for order in cfg_last core_last; do \
	  grep -H -E '^(RESET|[a-z_]+: [0-9]+ failures)' $(1)/run_$$order.log; \
	done; \
	grep -q '^RESET PASS' $(1)/run_cfg_last.log && grep -q '^RESET PASS' $(1)/run_core_last.log
endef

sims-reset-rtl: $(SIMS_DIR)/rtl/reset/reset_tb.vvp
	$(call SIMS_RESET_RUN,$(<D))

sims-reset-tile: $(SIMS_RUN)/reset_tile/reset_tb.vvp
	$(call SIMS_RESET_RUN,$(<D))

sims-reset-gates: $(SIMS_RUN)/reset_gates/reset_tb.vvp
	$(call SIMS_RESET_RUN,$(<D))

sims-reset: sims-reset-rtl sims-reset-tile sims-reset-gates

# BAD INPUTS
# Each must fail in the expected way. The scan copies are of the tile's netlist, one with a chain cut and one
# with scan_in[0] and scan_in[1] exchanged. The reset copy of the RTL has no reset on cfg_ack.
SIMS_BAD := $(SIMS_RUN)/bad

$(SIMS_BAD)/scan_cut.v: $(SIMS_TILE_NETLIST) scripts/scan_break.py
	mkdir -p $(@D)
	python3 scripts/scan_break.py cut $< $@

$(SIMS_BAD)/scan_swap.v: $(SIMS_TILE_NETLIST) scripts/scan_break.py
	mkdir -p $(@D)
	python3 scripts/scan_break.py swap $< $@ --chains 0,1

$(SIMS_BAD)/scan_%/scan_tb: tb/scan/scan_tb.sv $(SIMS_MODELS) $(SIMS_BAD)/scan_%.v
	mkdir -p $(@D)
	$(call SIMS_TIME,$(@D)/build) $(SIMS_VERILATOR) -Mdir $(@D)/obj -o ../scan_tb $^ > $(@D)/build.log 2>&1 || \
	  (tail -20 $(@D)/build.log; exit 1)

sims-scan-bad: $(SIMS_BAD)/scan_cut/scan_tb $(SIMS_BAD)/scan_swap/scan_tb $(SIMS_RUN)/scan_tile/chains.txt
	! timeout $(SIMS_TIMEOUT) $(SIMS_BAD)/scan_cut/scan_tb +chains=$(SIMS_RUN)/scan_tile/chains.txt > $(SIMS_BAD)/scan_cut/run.log 2>&1
	grep -E '^chain [0-9]+: .* wrong' $(SIMS_BAD)/scan_cut/run.log
	grep 'SCAN FAIL: 1 of 8 chains wrong' $(SIMS_BAD)/scan_cut/run.log
	! timeout $(SIMS_TIMEOUT) $(SIMS_BAD)/scan_swap/scan_tb +chains=$(SIMS_RUN)/scan_tile/chains.txt > $(SIMS_BAD)/scan_swap/run.log 2>&1
	grep -E '^chain [01]: .* wrong' $(SIMS_BAD)/scan_swap/run.log
	grep 'SCAN FAIL: 2 of 8 chains wrong' $(SIMS_BAD)/scan_swap/run.log

$(SIMS_DIR)/rtl/bad/nsq_regs.sv: rtl/nsq_regs.sv scripts/reset_drop.py
	mkdir -p $(@D)
	python3 scripts/reset_drop.py $< $@ --register cfg_ack --reset cfg_reset_n

$(SIMS_DIR)/rtl/bad/reset_tb.vvp: $(subst rtl/nsq_regs.sv,$(SIMS_DIR)/rtl/bad/nsq_regs.sv,$(SIMS_RESET_RTL))

sims-reset-bad: $(SIMS_DIR)/rtl/bad/reset_tb.vvp
	! timeout $(SIMS_TIMEOUT) vvp -n $< > $(<D)/run.log 2>&1
	grep -E '^cfg_ack: [0-9]+ failures' $(<D)/run.log
	grep '^RESET FAIL' $(<D)/run.log

sims-bad: sims-scan-bad sims-reset-bad sims-lanes-bad sims-capture-bad sims-pol-return-bad sims-commit-reset-bad \
  sims-roots-bad sims-gates-bad
