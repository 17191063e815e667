# =============================================================================
# coder.mk    Unit tests of the coder
# =============================================================================
# Run from the repository root: make -f tests/units/coder.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

include tools/tools.mk

BUILD   ?= build/units/coder
FILES   := tests/units/coder.f
SOURCES := $(shell cat $(FILES))
HERE    := tests/units

# The clock gates simulate as the kit's own cell
FLOW_HOME ?= /opt/orfs/flow
CELLS     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# -----------------------------------------------------------------------------
# Vectors
# -----------------------------------------------------------------------------
# workload:   W = 256, back-to-back precincts, two frames with prediction
# irregular:  W = 192, odd group count, fallback, late start, stray start
# errors:     W = 128, late reconstruction beat, write-back area overflow
# full:       W = 3,840
SCENARIOS := workload irregular errors full

$(BUILD)/%/config.hex: $(HERE)/coder_vectors.py model/venc_model.py
	@mkdir -p $(@D)
	python3 $(HERE)/coder_vectors.py $* $(@D)

VECTORS := $(foreach scenario,$(SCENARIOS),$(BUILD)/$(scenario)/config.hex)

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# Each run is a scenario and its plusargs. stalls=1 makes every port of the
# coder slow and irregular within its promises. The last run starts Verilator
# from random register values, where the other simulator runs in four states.
RUNS := \
  workload:+stalls=0 \
  workload:+stalls=1 \
  irregular:+stalls=0 \
  irregular:+stalls=1 \
  errors:+stalls=0 \
  errors:+stalls=1 \
  full:+stalls=0 \
  full:+stalls=1 \
  irregular:+stalls=1:+verilator+rand+reset+2

VERILATOR_SIM := $(BUILD)/verilator/coder_tb

$(VERILATOR_SIM): $(SOURCES) $(FILES)
	@mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 4 \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module coder_tb \
	  -f $(FILES) -v $(CELLS) -Mdir $(BUILD)/verilator -o coder_tb \
	  > $(BUILD)/verilator.log 2>&1

.PHONY: all verilator simulator clean

all: verilator simulator

verilator: $(VERILATOR_SIM) $(VECTORS)
	@rm -f $(BUILD)/verilator_*.log; passed=0; failed=0; seed=1; \
	for run in $(RUNS); do \
	  scenario=$${run%%:*}; plusargs=$$(echo $${run#*:} | tr ':' ' '); \
	  log=$(BUILD)/verilator_$$(echo $$run | tr ':+=' '___').log; \
	  $(VERILATOR_SIM) +vectors=$(BUILD)/$$scenario +seed=$$seed $$plusargs > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: $$run ($$log)"; fi; \
	  grep -h 'coefficients a cycle' $$log | sed "s/^/$$run: /"; \
	  seed=$$((seed + 1)); \
	done; \
	echo "verilator: $$passed passed, $$failed failed"; test $$failed -eq 0

simulator: $(VECTORS)
	@rm -f $(BUILD)/simulator_*.log; passed=0; failed=0; seed=1; \
	for run in $(RUNS); do \
	  scenario=$${run%%:*}; plusargs=$$(echo $${run#*:} | tr ':' ' '); \
	  log=$(BUILD)/simulator_$$(echo $$run | tr ':+=' '___').log; \
	  $(SIM_RUN) -f $(FILES) -v $(CELLS) --top coder_tb --seed $$seed +vectors=$(BUILD)/$$scenario $$plusargs > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: $$run ($$log)"; fi; \
	  seed=$$((seed + 1)); \
	done; \
	echo "simulator: $$passed passed, $$failed failed"; test $$failed -eq 0

clean:
	rm -rf $(BUILD)
