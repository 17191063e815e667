# =============================================================================
# dwt_vert.mk    Unit tests of dwt_vert
# =============================================================================
# Run from the repository root: make -f tests/units/dwt_vert.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

include tools/tools.mk

BUILD   ?= build/units/dwt_vert
FILES   := tests/units/dwt_vert_tb.f
SOURCES := $(shell cat $(FILES))
SEEDS   := 1 2 3

# Revision whose flush pass starts right after line H-1, for the check of
# the pair start times
BAD_REVISION ?= cecf780

VERILATOR_SIM := $(BUILD)/verilator/dwt_vert_tb

$(VERILATOR_SIM): $(SOURCES) $(FILES)
	@mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-TIMESCALEMOD -Wno-lint -Wno-style \
	  --top-module dwt_vert_tb -f $(FILES) -Mdir $(BUILD)/verilator -o dwt_vert_tb \
	  > $(BUILD)/verilator.log 2>&1

.PHONY: all verilator simulator bad clean

all: verilator simulator

verilator: $(VERILATOR_SIM)
	@passed=0; failed=0; \
	for seed in $(SEEDS); do \
	  log=$(BUILD)/verilator_$$seed.log; \
	  $(VERILATOR_SIM) +seed=$$seed > $$log 2>&1 || true; \
	  if grep -q '^1 passed, 0 failed' $$log; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: seed $$seed ($$log)"; fi; \
	done; \
	echo "verilator: $$passed passed, $$failed failed"; test $$failed -eq 0

simulator:
	@mkdir -p $(BUILD); passed=0; failed=0; \
	for seed in $(SEEDS); do \
	  log=$(BUILD)/simulator_$$seed.log; \
	  $(SIM_RUN) -f $(FILES) --top dwt_vert_tb +seed=$$seed > $$log 2>&1 || true; \
	  if grep -q '^1 passed, 0 failed' $$log; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: seed $$seed ($$log)"; fi; \
	done; \
	echo "simulator: $$passed passed, $$failed failed"; test $$failed -eq 0

# The same bench on the dwt_vert of BAD_REVISION, which it must fail on the
# start time of a flush pass.
bad:
	@mkdir -p $(BUILD)/bad
	git show $(BAD_REVISION):rtl/dwt_vert.v > $(BUILD)/bad/dwt_vert.v
	verilator --binary --timing -j 4 -Wno-fatal -Wno-TIMESCALEMOD -Wno-lint -Wno-style \
	  --top-module dwt_vert_tb macros/fakeram7_256x256.v rtl/sram_256x256.v $(BUILD)/bad/dwt_vert.v \
	  tests/units/dwt_vert_tb.sv -Mdir $(BUILD)/bad -o dwt_vert_tb > $(BUILD)/bad.log 2>&1
	@$(BUILD)/bad/dwt_vert_tb +seed=1 > $(BUILD)/bad/run.log 2>&1 || true; \
	if grep -q 'after its line or flush start' $(BUILD)/bad/run.log; then \
	  echo "bad: the pair start check failed on $(BAD_REVISION), as it must"; \
	else \
	  echo "bad: the pair start check passed $(BAD_REVISION)"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
