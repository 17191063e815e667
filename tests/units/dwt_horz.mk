# =============================================================================
# dwt_horz.mk    Unit tests of dwt_horz and group_order
# =============================================================================
# Run from the repository root: make -f tests/units/dwt_horz.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

include tools/tools.mk

BUILD   ?= build/units/dwt_horz
FILES   := tests/units/dwt_horz.f
SOURCES := $(shell cat $(FILES))
HERE    := tests/units

# The clock gates simulate as the kit's own cell
FLOW_HOME ?= /opt/orfs/flow
CELLS     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# -----------------------------------------------------------------------------
# Vectors
# -----------------------------------------------------------------------------
# small:  the three narrowest widths, two pairs each
# sweep:  every width from 64 to 3,840, one pair each
# model:  the widths of the reference model's cases
# wide:   three pairs at 3,840
$(BUILD)/small.pairs.hex: $(HERE)/make_vectors.py $(HERE)/queue_depth.py
	@mkdir -p $(@D)
	python3 $(HERE)/make_vectors.py --out $(BUILD)/small --widths 64,128,192 --repeat 2 --seed 1

$(BUILD)/sweep.pairs.hex: $(HERE)/make_vectors.py $(HERE)/queue_depth.py
	@mkdir -p $(@D)
	python3 $(HERE)/make_vectors.py --out $(BUILD)/sweep --widths 64:3840:64 --seed 2

$(BUILD)/model.pairs.hex: $(HERE)/make_vectors.py $(HERE)/queue_depth.py
	@mkdir -p $(@D)
	python3 $(HERE)/make_vectors.py --out $(BUILD)/model --widths 64,128,256,512,3840 --seed 3

$(BUILD)/wide.pairs.hex: $(HERE)/make_vectors.py $(HERE)/queue_depth.py
	@mkdir -p $(@D)
	python3 $(HERE)/make_vectors.py --out $(BUILD)/wide --widths 3840 --repeat 3 --seed 4

VECTORS := $(addprefix $(BUILD)/,small.pairs.hex sweep.pairs.hex model.pairs.hex wide.pairs.hex)

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# Each run is vectors, then plusargs. gap is the percentage of idle cycles
# between steps, abort the pair that is aborted, ready the percentage of
# cycles in which the coder side takes an entry, ready_every a fixed rate,
# and restart starts group_order again in the middle of each precinct. The
# last run starts Verilator from random register values, where the other
# simulator runs in four states from x.
RUNS := \
  small:+gap=0:+ready=50 \
  small:+gap=20:+abort=2:+ready=70 \
  small:+gap=50:+abort=5:+ready_every=2:+restart=1 \
  sweep:+gap=0:+ready_every=2 \
  sweep:+gap=10:+ready=100 \
  model:+gap=5:+abort=4:+ready=50:+restart=1 \
  wide:+gap=0:+ready=100 \
  wide:+gap=40:+abort=1:+ready_every=3 \
  wide:+gap=10:+abort=2:+ready=50:+verilator+rand+reset+2

VERILATOR_SIM := $(BUILD)/verilator/dwt_horz_tb

$(VERILATOR_SIM): $(SOURCES) $(FILES)
	@mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -j 4 \
	  -Wno-fatal -Wno-INITIALDLY --top-module dwt_horz_tb \
	  -Wno-lint -Wno-style -Wno-SPECIFYIGN -f $(FILES) -v $(CELLS) -Mdir $(BUILD)/verilator -o dwt_horz_tb \
	  > $(BUILD)/verilator.log 2>&1

.PHONY: all verilator simulator queue clean

all: queue verilator simulator

queue:
	python3 $(HERE)/queue_depth.py

verilator: $(VERILATOR_SIM) $(VECTORS)
	@rm -f $(BUILD)/verilator_*.log; passed=0; failed=0; seed=1; \
	for run in $(RUNS); do \
	  vectors=$${run%%:*}; plusargs=$$(echo $${run#*:} | tr ':' ' '); \
	  log=$(BUILD)/verilator_$$(echo $$run | tr ':+=' '___').log; \
	  $(VERILATOR_SIM) +vectors=$(BUILD)/$$vectors +seed=$$seed $$plusargs > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: $$run ($$log)"; fi; \
	  seed=$$((seed + 1)); \
	done; \
	echo "verilator: $$passed passed, $$failed failed"; test $$failed -eq 0

simulator: $(VECTORS)
	@rm -f $(BUILD)/simulator_*.log; passed=0; failed=0; seed=1; \
	for run in $(RUNS); do \
	  vectors=$${run%%:*}; plusargs=$$(echo $${run#*:} | tr ':' ' '); \
	  log=$(BUILD)/simulator_$$(echo $$run | tr ':+=' '___').log; \
	  $(SIM_RUN) -f $(FILES) -v $(CELLS) --top dwt_horz_tb --seed $$seed +vectors=$(BUILD)/$$vectors $$plusargs > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: $$run ($$log)"; fi; \
	  seed=$$((seed + 1)); \
	done; \
	echo "simulator: $$passed passed, $$failed failed"; test $$failed -eq 0

clean:
	rm -rf $(BUILD)
