# =============================================================================
# netlist.mk    Scan flush and reset simulations of the netlist
# =============================================================================
# Included by the root Makefile, which provides tools/tools.mk.

FLOW_DIR ?= build/flow
NETLIST  ?= $(FLOW_DIR)/6_final.v
CHAINS   ?= $(FLOW_DIR)/3_place.chains

NETLIST_DIR    := build/netlist
NETLIST_SCRIPT := tests/netlist/netlist.py

# The kit's dff.v repeats its DFFHQN cells, so only the library files and
# empty.v are read.
KIT_MODEL_DIR   = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS      = $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*.v) $(KIT_MODEL_DIR)/empty.v
MACRO_MODELS   := $(wildcard macros/*.v)

SCAN_FAULTS          ?= swap cut
SCAN_FAULT_CHAIN     ?= 3
XCHECK_SYNCHRONISER  ?= u_core_reset

# -----------------------------------------------------------------------------
# Common steps
# -----------------------------------------------------------------------------
# Cell models for a netlist: the LVT and SLVT wrappers, and a check that every
# cell has a model.
define netlist_models
	@mkdir -p $(1)
	@python3 $(NETLIST_SCRIPT) models --netlist $(2) --cells $(KIT_MODELS) --macros $(MACRO_MODELS) \
	  --output $(1)/flavours.v
endef

# One simulation of a netlist, with its log in the run folder. Its exit
# status is judged by the caller.
netlist_sim = $(call SIM_NETLIST,$(3)) tests/netlist/$(3).sv $(2) $(1)/flavours.v \
  $(KIT_MODELS) $(MACRO_MODELS) $(4) > $(1)/sim.log 2>&1

netlist_chains = python3 $(NETLIST_SCRIPT) chains --netlist $(2) --chains $(CHAINS) --output $(1)/chains.txt \
  | tee $(1)/chains.log

timer_start = start=$$(date +%s)
timer_stop  = echo "$(1): $$(( $$(date +%s) - start )) s"

# -----------------------------------------------------------------------------
# Scan flush
# -----------------------------------------------------------------------------
SCAN_DIR := $(NETLIST_DIR)/scan

scan-sim: $(NETLIST) $(CHAINS)
	$(call netlist_models,$(SCAN_DIR),$(NETLIST))
	@$(timer_start); \
	$(call netlist_chains,$(SCAN_DIR),$(NETLIST)) && \
	{ $(call netlist_sim,$(SCAN_DIR),$(NETLIST),scan_flush_tb,+chains=$(SCAN_DIR)/chains.txt); \
	  status=$$?; sed -n '/^chain  length/,$$p' $(SCAN_DIR)/sim.log; } && \
	$(call timer_stop,scan-sim) && \
	test $$status -eq 0 && grep -q '^SCAN FLUSH PASS' $(SCAN_DIR)/sim.log

# Each fault of SCAN_FAULTS is put into a copy of the netlist, and the flush
# test must fail on every copy.
scan-sim-bad: $(NETLIST) $(CHAINS)
	$(call netlist_models,$(SCAN_DIR)-bad,$(NETLIST))
	@$(timer_start); caught=0; \
	for fault in $(SCAN_FAULTS); do \
	  run=$(SCAN_DIR)-bad/$$fault; mkdir -p $$run; cp $(SCAN_DIR)-bad/flavours.v $$run/; \
	  python3 $(NETLIST_SCRIPT) spoil --netlist $(NETLIST) --chains $(CHAINS) --chain $(SCAN_FAULT_CHAIN) \
	    --fault $$fault --output $$run/netlist.v || exit 1; \
	  $(call netlist_chains,$$run,$$run/netlist.v) || exit 1; \
	  if $(call netlist_sim,$$run,$$run/netlist.v,scan_flush_tb,+chains=$$run/chains.txt); then \
	    echo "scan-sim-bad: $$fault: the flush test passed a spoiled netlist"; \
	  elif grep -q 'SCAN FLUSH FAIL' $$run/sim.log; then \
	    grep '  FAIL$$' $$run/sim.log; \
	    echo "scan-sim-bad: $$fault: the flush test failed, as it must"; caught=$$((caught + 1)); \
	  else \
	    echo "scan-sim-bad: $$fault: the simulation did not run (see $$run/sim.log)"; \
	  fi; \
	done; \
	$(call timer_stop,scan-sim-bad); \
	test $$caught -eq $(words $(SCAN_FAULTS))

# -----------------------------------------------------------------------------
# Reset check in four states
# -----------------------------------------------------------------------------
XCHECK_DIR := $(NETLIST_DIR)/xcheck

xcheck: $(NETLIST)
	$(call netlist_models,$(XCHECK_DIR),$(NETLIST))
	@$(timer_start); \
	{ $(call netlist_sim,$(XCHECK_DIR),$(NETLIST),xcheck_tb); \
	  status=$$?; sed -n '/^read /p; /^output  /,$$p' $(XCHECK_DIR)/sim.log; } && \
	$(call timer_stop,xcheck) && \
	test $$status -eq 0 && grep -q '^XCHECK PASS' $(XCHECK_DIR)/sim.log

# The check on a copy whose reset synchroniser XCHECK_SYNCHRONISER has its
# clear tied off, which it must fail.
xcheck-bad: $(NETLIST)
	$(call netlist_models,$(XCHECK_DIR)-bad,$(NETLIST))
	python3 $(NETLIST_SCRIPT) spoil --netlist $(NETLIST) --fault reset-clear \
	  --synchroniser $(XCHECK_SYNCHRONISER) --output $(XCHECK_DIR)-bad/netlist.v
	@$(timer_start); \
	if $(call netlist_sim,$(XCHECK_DIR)-bad,$(XCHECK_DIR)-bad/netlist.v,xcheck_tb); then \
	  echo "xcheck-bad: the check passed a spoiled netlist"; exit 1; \
	elif grep -q 'XCHECK FAIL' $(XCHECK_DIR)-bad/sim.log; then \
	  grep '  FAIL$$' $(XCHECK_DIR)-bad/sim.log; \
	  echo "xcheck-bad: the check failed, as it must"; \
	else \
	  echo "xcheck-bad: the simulation did not run (see $(XCHECK_DIR)-bad/sim.log)"; exit 1; \
	fi; \
	$(call timer_stop,xcheck-bad)

.PHONY: scan-sim scan-sim-bad xcheck xcheck-bad
