# =============================================================================
# tpred_axi_regs.mk    Unit tests of tpred, axi_master and regs
# =============================================================================
# Run from the repository root: make -f tests/units/tpred_axi_regs.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

include tools/tools.mk

BUILD := build/units
HERE  := tests/units
UNITS := tpred axi_master regs
SEEDS := 1 2 3

# -----------------------------------------------------------------------------
# Verilator
# -----------------------------------------------------------------------------
# Each unit runs once a seed, and once more from random register values,
# where the other simulator runs in four states.
$(BUILD)/%/tb: $(HERE)/%.f $(HERE)/%_tb.sv rtl/tpred.v rtl/axi_master.v rtl/regs.v
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $*_tb -f $(HERE)/$*.f -Mdir $(@D) -o tb > $(@D).build.log 2>&1

.PHONY: all verilator simulator axi_master-bad tpred-bad clean

all: verilator simulator

verilator: $(foreach unit,$(UNITS),$(BUILD)/$(unit)/tb)
	@passed=0; failed=0; \
	for unit in $(UNITS); do \
	  for run in $(SEEDS) random; do \
	    log=$(BUILD)/$$unit.verilator_$$run.log; \
	    if [ $$run = random ]; then args="+verilator+seed+7 +verilator+rand+reset+2"; \
	    else args="+verilator+seed+$$run"; fi; \
	    $(BUILD)/$$unit/tb $$args > $$log 2>&1 || true; \
	    if grep -q '^BENCH PASS' $$log; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "failed: $$unit $$run ($$log)"; fi; \
	  done; \
	done; \
	echo "verilator: $$passed passed, $$failed failed"; test $$failed -eq 0

# The axi_master bench on the manager of BAD_REVISION, whose skids are
# too small for a whole burst. It must fail on axi_rready.
BAD_REVISION ?= cecf780

axi_master-bad:
	@mkdir -p $(BUILD)/axi_master_bad
	git show $(BAD_REVISION):rtl/axi_master.v > $(BUILD)/axi_master_bad/axi_master.v
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module axi_master_tb $(BUILD)/axi_master_bad/axi_master.v $(HERE)/axi_master_tb.sv \
	  -Mdir $(BUILD)/axi_master_bad -o tb > $(BUILD)/axi_master_bad.build.log 2>&1
	@$(BUILD)/axi_master_bad/tb +verilator+seed+1 > $(BUILD)/axi_master_bad.log 2>&1 || true; \
	if grep -q 'axi_rready low outside a reset or drain' $(BUILD)/axi_master_bad.log; then \
	  echo "axi_master-bad: the axi_rready check failed on $(BAD_REVISION), as it must"; \
	else \
	  echo "axi_master-bad: the axi_rready check passed $(BAD_REVISION)"; exit 1; \
	fi

# The tpred bench on the tpred of TPRED_BAD_REVISION, which takes the band
# modes and clears the flags at the frame start that applies them, before
# the last precinct of the frame in progress has passed. It must fail on
# the modes of that precinct.
TPRED_BAD_REVISION ?= 2ba636e

tpred-bad:
	@mkdir -p $(BUILD)/tpred_bad
	git show $(TPRED_BAD_REVISION):rtl/tpred.v > $(BUILD)/tpred_bad/tpred.v
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tpred_tb $(BUILD)/tpred_bad/tpred.v rtl/sram_256x128.v macros/fakeram_256x128.v \
	  $(HERE)/tpred_tb.sv -Mdir $(BUILD)/tpred_bad -o tb > $(BUILD)/tpred_bad.build.log 2>&1
	@$(BUILD)/tpred_bad/tb +verilator+seed+1 > $(BUILD)/tpred_bad.log 2>&1 || true; \
	if grep -q 'the last precinct of frame 12 took modes' $(BUILD)/tpred_bad.log; then \
	  echo "tpred-bad: the last precinct check failed on $(TPRED_BAD_REVISION), as it must"; \
	else \
	  echo "tpred-bad: the last precinct check passed $(TPRED_BAD_REVISION)"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Simulator
# -----------------------------------------------------------------------------
simulator:
	@mkdir -p $(BUILD); passed=0; failed=0; \
	for unit in $(UNITS); do \
	  for seed in $(SEEDS); do \
	    log=$(BUILD)/$$unit.simulator_$$seed.log; \
	    $(SIM_RUN) -f $(HERE)/$$unit.f --top $${unit}_tb --seed $$seed > $$log 2>&1 || true; \
	    if grep -q '^BENCH PASS' $$log; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "failed: $$unit seed $$seed ($$log)"; fi; \
	  done; \
	done; \
	echo "simulator: $$passed passed, $$failed failed"; test $$failed -eq 0

clean:
	rm -rf $(foreach unit,$(UNITS),$(BUILD)/$(unit) $(BUILD)/$(unit).*)
