# =============================================================================
# eco.mk    Engineering change on the released database
# =============================================================================

ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_FLOW     := $(ECO_DIR)/flow
RELEASE_FLOW := build/flow
ECO_PATCHES  := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_RUNS     := early_lines

# Runs of the release list that do not apply to the change. The run refusal
# (testbench description, section 2.9) is not in the list: the sign-off
# command takes at most 12 runs.
ECO_DROPPED  :=
ECO_SIGNOFF  := signoff/venc_eco.toml

ECO_MAKE = $(MAKE) --no-print-directory LAYOUT=eco FLOW_DIR=$(ECO_FLOW) DESIGN_JSON=$(ECO_DIR)/design.json \
  VIEWS_DIR=$(ECO_DIR)/views HANDOFF_DIR=$(ECO_DIR)/handoff BENCH_DIR=$(ECO_DIR)/bench \
  SOURCE_ROOT=$(ECO_SRC) OFFSETS_COMMITTED=runs/offsets_eco.rst

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
# A copy of rtl/ and tb/ with the patches of the change, and a design
# description that names the copy and the runs that the change adds.
ECO_BASE := $(wildcard rtl/*.v tb/*.sv tb/*.svh) design.json

$(ECO_DIR)/src.stamp: $(ECO_BASE) $(ECO_PATCHES) eco/design.py FORCE
	$(call stamp,$(ECO_BASE) $(ECO_PATCHES) eco/design.py,ECO_RUNS ECO_DROPPED)

$(ECO_DIR)/design.json: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	python3 eco/design.py --design design.json --src $(ECO_SRC) --runs $(ECO_RUNS) --drop $(ECO_DROPPED) --out $@

eco-src: $(ECO_DIR)/design.json

# -----------------------------------------------------------------------------
# Change on the routed database (LAYOUT=eco)
# -----------------------------------------------------------------------------
# The patched RTL is synthesised as the reference for equivalence, given the
# released scan chains and clock gate names, and the layout tool takes the
# released database over to it. Fill, the final files and the views then
# follow the stages of the Makefile.
ifeq ($(LAYOUT),eco)
$(FLOW_DIR)/eco_scan.stamp: $(FLOW_DIR)/1_synth.v $(RELEASE_FLOW)/3_place.chains FORCE
	$(call stamp,$(FLOW_SCRIPTS) flow/scan.tcl eco/scan_netlist.tcl $(filter-out FORCE,$^),THREADS)

$(FLOW_DIR)/eco_scan.v: $(FLOW_DIR)/eco_scan.stamp
	$(call run_stage,eco_scan,env ECO_SYNTH=$(FLOW_DIR)/1_synth.v ECO_CHAINS=$(RELEASE_FLOW)/3_place.chains \
	  ECO_SCAN_NETLIST=$@ $(PNR_RUN) eco/scan_netlist.tcl)

$(FLOW_DIR)/eco_netlist.v: $(FLOW_DIR)/eco_scan.v $(RELEASE_FLOW)/6_final.v eco/match_netlist.py
	python3 eco/match_netlist.py --release $(RELEASE_FLOW)/6_final.v --patched $< --out $@ \
	  --report $(FLOW_DIR)/eco_netlist.txt

$(FLOW_DIR)/eco_change.stamp: $(FLOW_DIR)/eco_netlist.v $(RELEASE_FLOW)/6_final.odb FORCE
	$(call stamp,$(FLOW_SCRIPTS) eco/eco.tcl $(ECO_STEPS) $(filter-out FORCE,$^),$(ECO_VARS) FILL_CELLS)

$(FLOW_DIR)/eco_change.odb: $(FLOW_DIR)/eco_change.stamp
	$(call run_stage,eco_change,env ECO_START=$(RELEASE_FLOW)/6_final.odb ECO_NETLIST=$(FLOW_DIR)/eco_netlist.v \
	  ECO_CHANGES=$(FLOW_DIR)/eco_changes.txt $(PNR_RUN) eco/eco.tcl)

# The final stage of the Makefile reads 5_eco_shift.odb. The checks also
# read the released floorplan, placement, chains and clock schedule.
ECO_RELEASE_FILES := 2_floorplan.def 3_place.def 3_place.chains 4_cts.schedule

$(FLOW_DIR)/5_eco_shift.odb: $(FLOW_DIR)/eco_change.odb
	cp $< $@

$(addprefix $(FLOW_DIR)/,$(ECO_RELEASE_FILES)): $(FLOW_DIR)/%: $(RELEASE_FLOW)/%
	@mkdir -p $(@D)
	cp $< $@

eco-layout: $(FLOW_DIR)/5_eco_shift.odb $(addprefix $(FLOW_DIR)/,$(ECO_RELEASE_FILES))
endif

# -----------------------------------------------------------------------------
# Whole change
# -----------------------------------------------------------------------------
# The released database from the Makefile's stages, then the change with its
# own fill, final files and picture.
eco-final:
	$(MAKE) final
	$(MAKE) eco-src
	$(ECO_MAKE) synth
	$(ECO_MAKE) eco-layout
	$(ECO_MAKE) final picture

.PHONY: eco-src eco-layout eco-final

# The proof of the count write queue on the patched coder
include eco/formal/formal.mk
