# =============================================================================
# rate_select.mk    Unit test of rate_select and its spoiled copy
# =============================================================================
# Run from the repository root: make -f tests/units/rate_select.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

BUILD ?= build/units/rate_select
HERE  := tests/units
SEEDS := 1 2 3

# The clock gates simulate as the kit's own cell
FLOW_HOME ?= /opt/orfs/flow
CELLS     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

VERILATE = verilator --binary --timing -j 4 -Wno-fatal -Wno-TIMESCALEMOD -Wno-lint -Wno-style \
  -y rtl -y macros +libext+.v -v $(CELLS) --top-module rate_select_tb

.PHONY: all bad clean

# -----------------------------------------------------------------------------
# Unit bench at K = 8
# -----------------------------------------------------------------------------
$(BUILD)/good/tb: rtl/rate_select.v $(HERE)/rate_select_tb.sv
	@mkdir -p $(@D)
	$(VERILATE) rtl/rate_select.v $(HERE)/rate_select_tb.sv -Mdir $(@D) -o tb > $(@D).build.log 2>&1

all: $(BUILD)/good/tb
	@passed=0; failed=0; \
	for seed in $(SEEDS); do \
	  log=$(BUILD)/good.$$seed.log; \
	  if $(BUILD)/good/tb +seed=$$seed > $$log 2>&1 && grep -q '_tb: PASS' $$log; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "failed: seed $$seed ($$log)"; fi; \
	done; \
	echo "rate_select: $$passed passed, $$failed failed"; test $$failed -eq 0

# -----------------------------------------------------------------------------
# Spoiled copy
# -----------------------------------------------------------------------------
# The copy searches and updates the slack with the active PROFILE_SHIFT and
# SLACK_LIMIT instead of the values copied at t0, so the last precinct of a
# frame that is chosen or coded after the next frame start takes the next
# frame's values. The bench must fail on the slack or on the choice.
bad:
	@mkdir -p $(BUILD)/bad
	sed -e 's/search_pair\[0\] ? shift_odd : shift_even/cfg_profile_shift/' \
	    -e 's/search_pair\[0\] ? limit_odd : limit_even/cfg_slack_limit/' \
	    -e 's/done_pair\[0\] ? shift_odd : shift_even/cfg_profile_shift/' \
	    -e 's/done_pair\[0\] ? limit_odd : limit_even/cfg_slack_limit/' \
	    rtl/rate_select.v > $(BUILD)/bad/rate_select.v
	@if [ $$(diff rtl/rate_select.v $(BUILD)/bad/rate_select.v | grep -c '^>') -ne 4 ]; then \
	  echo "bad: the copies of the shift and limit were not found"; exit 1; fi
	$(VERILATE) $(BUILD)/bad/rate_select.v $(HERE)/rate_select_tb.sv -Mdir $(BUILD)/bad -o tb \
	  > $(BUILD)/bad.build.log 2>&1
	@failed=0; \
	for seed in $(SEEDS); do \
	  log=$(BUILD)/bad.$$seed.log; \
	  $(BUILD)/bad/tb +seed=$$seed > $$log 2>&1 || true; \
	  if grep -q '_tb: PASS' $$log; then echo "bad: seed $$seed passed the spoiled copy"; \
	  else failed=$$((failed + 1)); grep -m 1 '^ERROR' $$log; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "bad: the bench passed a rate_select that takes the next frame's values"; exit 1; fi; \
	echo "bad: the bench failed on $$failed of $(words $(SEEDS)) seeds, as it must"

clean:
	rm -rf $(BUILD)
