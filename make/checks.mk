# TARGET CHECKS
# The databases and netlists of the tile and top flows are read in place and never built from here, so no rule
# below has them as prerequisites. A missing file stops the check in its recipe.
CHECKS_DIR := $(BUILD)/checks
export CHECKS_THREADS ?= 4
CHECKS_OPENROAD := openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit
CHECKS_PYTHON := openroad -python -no_splash -exit
CHECKS_TIMED = /usr/bin/time -f "%e s" -o $(CHECKS_DIR)/$(1).time
checks_need = @for file in $(1); do test -f $$file || { echo "FAIL  missing $$file"; exit 1; }; done

# PLACED VIEWS
# Netlists and estimated parasitics written from the placed databases, for flat timing before routing.
CHECKS_PLACED := $(CHECKS_DIR)/placed

.PHONY: checks-placed-views
checks-placed-views:
	$(call checks_need,$(BUILD)/tile/5_placed.odb $(BUILD)/top/5_place.odb $(BUILD)/tile/nsq_tile_slow.lib)
	mkdir -p $(CHECKS_PLACED)
	VIEW_DB=$(BUILD)/tile/5_placed.odb VIEW_NETLIST=$(CHECKS_PLACED)/nsq_tile.v VIEW_SPEF=$(CHECKS_PLACED)/nsq_tile.spef \
	$(call CHECKS_TIMED,placed_tile) $(CHECKS_OPENROAD) -log $(CHECKS_PLACED)/nsq_tile.log scripts/placed_views.tcl
	VIEW_DB=$(BUILD)/top/5_place.odb VIEW_NETLIST=$(CHECKS_PLACED)/nsq_top.v VIEW_SPEF=$(CHECKS_PLACED)/nsq_top.spef \
	VIEW_TILE_LIB=$(BUILD)/tile/nsq_tile_slow.lib \
	$(call CHECKS_TIMED,placed_top) $(CHECKS_OPENROAD) -log $(CHECKS_PLACED)/nsq_top.log scripts/placed_views.tcl

# FLAT TIMING
# Both final netlists, the top SPEF and the tile SPEF once per copy, one mode and corner a session. A signoff run's
# files serve as well (FLAT_TOP_NETLIST=OUT/layout/final.v, FLAT_TOP_SPEF=OUT/parasitics/CORNER.spef). With the
# tree built, each session first finds the top's port reference registers in the top's database, with the tile's
# Liberty view at that corner.
export FLAT_TOP_NETLIST ?= $(BUILD)/top/6_final.v
export FLAT_TILE_NETLIST ?= $(BUILD)/tile/6_final.v
export FLAT_TOP_SPEF ?= $(BUILD)/top/6_final.spef
export FLAT_TILE_SPEF ?= $(BUILD)/tile/6_final.spef
export FLAT_CLOCKS ?= propagated
export FLAT_TOP_DB ?= $(BUILD)/top/6_final.odb
export FLAT_TILE_LIB_SS ?= $(BUILD)/tile/nsq_tile_slow.lib
export FLAT_TILE_LIB_FF ?= $(BUILD)/tile/nsq_tile_fast.lib
export FLAT_TILE_LIB_TT ?= $(BUILD)/tile/nsq_tile_typical.lib
FLAT_DIR ?= $(CHECKS_DIR)/flat
FLAT_SESSIONS := func-SS func-FF func-TT shift-SS shift-FF shift-TT
flat_word = $(word $(2),$(subst -, ,$(1)))

# Every session runs even when one fails, and the summary then fails on any miss or missing result.
FLAT_SUMMARIES := $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/summary.txt)

.PHONY: checks-flat checks-flat-placed $(addprefix checks-flat-,$(FLAT_SESSIONS))
checks-flat:
	$(MAKE) -k $(addprefix checks-flat-,$(FLAT_SESSIONS)) || true
	@cat $(FLAT_SUMMARIES)
	@test `cat $(FLAT_SUMMARIES) | grep -c "^flat timing .* PASS"` -eq $(words $(FLAT_SESSIONS))

flat_need = $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF) \
  $(if $(filter propagated,$(FLAT_CLOCKS)),$(FLAT_TOP_DB) $(FLAT_TILE_LIB_$(1)))

$(addprefix checks-flat-,$(FLAT_SESSIONS)): checks-flat-%:
	$(call checks_need,$(call flat_need,$(call flat_word,$*,2)))
	mkdir -p $(FLAT_DIR)/$*
	rm -f $(FLAT_DIR)/$*/summary.txt
	FLAT_MODE=$(call flat_word,$*,1) FLAT_CORNER=$(call flat_word,$*,2) FLAT_OUT=$(FLAT_DIR)/$* \
	FLAT_SDC=constraints/nsq_top_$(call flat_word,$*,1).sdc \
	/usr/bin/time -f "%e s" -o $(FLAT_DIR)/$*/time sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit \
	  scripts/flat_timing.tcl > $(FLAT_DIR)/$*/sta.log 2>&1; \
	  status=$$?; grep -E "^(ok|FAIL) |^flat timing|Error" $(FLAT_DIR)/$*/sta.log; exit $$status
	grep -q "^flat timing .* PASS" $(FLAT_DIR)/$*/summary.txt

# The bad-input test loads one tile output net in the SPEF and expects the func SS session to fail on it.
.PHONY: checks-flat-bad checks-flat-placed-bad
checks-flat-bad:
	$(call checks_need,$(call flat_need,SS))
	python3 tests/flat_timing_bad.py $(FLAT_TILE_SPEF) $(FLAT_DIR)/bad

# Before routing, the netlists and estimated SPEF of checks-placed-views, with ideal clocks since no tree is built.
FLAT_PLACED := FLAT_DIR=$(CHECKS_DIR)/flat_placed FLAT_CLOCKS=ideal \
  FLAT_TOP_NETLIST=$(CHECKS_PLACED)/nsq_top.v FLAT_TILE_NETLIST=$(CHECKS_PLACED)/nsq_tile.v \
  FLAT_TOP_SPEF=$(CHECKS_PLACED)/nsq_top.spef FLAT_TILE_SPEF=$(CHECKS_PLACED)/nsq_tile.spef

checks-flat-placed:
	$(MAKE) checks-flat $(FLAT_PLACED)

checks-flat-placed-bad:
	$(MAKE) checks-flat-bad $(FLAT_PLACED)

# LAYOUT TARGETS
# The final databases once the flows have written them, the placed ones until then.
CHECKS_TILE_DB ?= $(firstword $(wildcard $(BUILD)/tile/6_final.odb) $(BUILD)/tile/5_placed.odb)
CHECKS_TOP_DB ?= $(firstword $(wildcard $(BUILD)/top/6_final.odb) $(BUILD)/top/5_place.odb)
CHECKS_TARGETS := utilization channels keepout slvt gating

.PHONY: checks-targets checks-targets-bad $(addprefix checks-,$(CHECKS_TARGETS)) $(addsuffix -bad,$(addprefix checks-,$(CHECKS_TARGETS)))
checks-targets:
	$(MAKE) -k $(addprefix checks-,$(CHECKS_TARGETS))

$(addprefix checks-,$(CHECKS_TARGETS)): checks-%:
	$(call checks_need,$(CHECKS_TILE_DB) $(CHECKS_TOP_DB))
	mkdir -p $(CHECKS_DIR)
	$(call CHECKS_TIMED,$*) $(CHECKS_PYTHON) scripts/check_targets.py $* --top-db $(CHECKS_TOP_DB) \
	  --tile-db $(CHECKS_TILE_DB)

# Each bad-input test breaks a copy of the databases and passes only when the check names every fault.
checks-targets-bad:
	$(MAKE) -k $(addsuffix -bad,$(addprefix checks-,$(CHECKS_TARGETS)))

$(addsuffix -bad,$(addprefix checks-,$(CHECKS_TARGETS))): checks-%-bad:
	$(call checks_need,$(CHECKS_TILE_DB) $(CHECKS_TOP_DB))
	$(CHECKS_PYTHON) tests/check_targets_bad.py $* $(CHECKS_TOP_DB) $(CHECKS_TILE_DB) $(CHECKS_DIR)/bad/$*

# ALL
.PHONY: checks checks-bad
checks:
	$(MAKE) -k checks-targets checks-flat

checks-bad:
	$(MAKE) -k checks-targets-bad checks-flat-bad
