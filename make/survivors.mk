# MUTANT SURVIVORS
# signoff does not try its no-output proof on the top (the design is too large), so the top's survivors stand on
# this side-by-side run of their hand-made copies against the RTL (tb/mutants/survivors.sh), a simulation and not
# a proof. Its bad input is top 28's copy under core resets of 2 to 5 cycles, shorter than the specification
# allows, where that mutant reaches the output (Scan and reset simulations, section Survivors of 73273e8).
.PHONY: survivors survivors-bad

SURVIVORS_DIR := $(BUILD)/survivors
SURVIVORS_JOBS ?= 2

survivors:
	MUTANTS_DIR=$(SURVIVORS_DIR) MUTANTS_JOBS=$(SURVIVORS_JOBS) tb/mutants/survivors.sh

survivors-bad:
	mkdir -p $(SURVIVORS_DIR)
	! MUTANTS_DIR=$(SURVIVORS_DIR) MUTANTS_JOBS=$(SURVIVORS_JOBS) SURVIVORS=p28 SURVIVOR_SEEDS=4 \
	  SURVIVOR_CYCLES=100000 SBS_PLUSARGS="+reset_every=400 +reset_shortest=2 +reset_longest=5" \
	  tb/mutants/survivors.sh > $(SURVIVORS_DIR)/bad.log 2>&1
	cat $(SURVIVORS_DIR)/bad.log
	grep -q "^FAIL  p28 seed 4: DIFF core cycle" $(SURVIVORS_DIR)/bad.log
	@echo "survivors-bad: the side-by-side run fails on top 28 under resets shorter than the specification's"
