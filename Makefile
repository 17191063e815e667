# =============================================================================
# Makefile    Synthesis and layout flow for venc
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

include tools/tools.mk

FLOW_DIR    ?= build/flow
DESIGN_JSON ?= design.json

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1))

DESIGN_TOP   := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
RTL_FILES    := $(call json_list,files)
RTL_INCLUDES := $(call json_list,inc)
RTL_DEFINES  := $(call json_list,defines)

SDC_FUNC  := constraints/venc_func.sdc
SDC_SHIFT := constraints/venc_shift.sdc

# -----------------------------------------------------------------------------
# Settings by stage
# -----------------------------------------------------------------------------
# Synthesis
SYNTH_SDC               := $(SDC_FUNC)

# Floorplan: core height over width is 1 to 2.1, and the scan netlist, taps
# and macros start placement at CORE_UTILIZATION. The outline is frozen at
# that of release 1.0 (384.156 x 183.06 um), which CORE_UTILIZATION gave
# then, so that the die and the pins stay the same for the chip.
CORE_UTILIZATION        := 53
OUTLINE_ROWS            := 678
OUTLINE_SITES           := 7114
PIN_FILE                := flow/pins_1.0.txt
CORE_ASPECT_RATIO       := 0.47619
MACRO_HALO              := 2.0
MACRO_CHANNEL           := 14.0
CORRIDOR_MIN            := 84
TAP_CELL                := TAPCELL_ASAP7_75t_R
TAP_DISTANCE            := 25
MIN_ROUTING_LAYER       := M2
MIN_CLOCK_ROUTING_LAYER := M4
MAX_ROUTING_LAYER       := M7

# Placement and scan
PLACE_DENSITY           := 0.60
SCAN_CHAINS             := 16
SCAN_BALANCE_PCT        := 10

# Clock trees. SLVT buffers keep the insertion short. Offsets stay inside
# the specification's 120 ps and 350 ps by a margin for routing.
CTS_FLAVOUR             := SL
CTS_BUFFER_SIZES        := x4f x6f x8 x12f x16f
CTS_MAX_SKEW            := 40
CTS_MAX_SLEW            := 60
CTS_LEAF_SIZE           := x4f
CTS_TAP_DEPTH           := 2
MACRO_SETUP_KEEP        := 150
SCAN_CLOCK_MUXES        := u_core_clock_mux.u_cell u_vin_clock_mux.u_cell u_reg_clock_mux.u_cell
SCAN_DELAY_CELLS        := HB4xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R
SCAN_CLOCK_TOLERANCE    := 8
CORE_CLOCK_ROOT         := u_core_clock_mux.u_cell/Y
OFFSET_MAX              := 100
OFFSET_MIN              := 5
INSERTION_MAX           := 340

# Repair after the tree and on global routes. HB delay cells serve hold
# repair alone.
SETUP_MARGIN            := 10
HOLD_MARGIN             := 5
HOLD_CELLS              := HB*_ASAP7_75t_*
HOLD_BUFFER_PERCENT     := 10

# Routing, repair on extracted wires and fill
ROUTING_ADJUSTMENT      := 0.25
ECO_SETUP_MARGIN        := 5
ECO_HOLD_MARGIN         := 8
FILL_CELLS              := $(foreach flavour,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(flavour)))
GDS_ALLOW_EMPTY         := fake.*
FEED_PITCH              := 40

# Checks
UTILIZATION_TOLERANCE   := 2.0
LIMITS_FILE             := signoff/venc.limits.toml

SYNTH_VARS     := DESIGN_TOP RTL_FILES RTL_INCLUDES RTL_DEFINES SYNTH_SDC SYNTH_VERSION
FLOORPLAN_VARS := CORE_UTILIZATION OUTLINE_ROWS OUTLINE_SITES PIN_FILE CORE_ASPECT_RATIO MACRO_HALO MACRO_CHANNEL CORRIDOR_MIN \
                  TAP_CELL TAP_DISTANCE MIN_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER MAX_ROUTING_LAYER \
                  PNR_VERSION
PLACE_VARS     := $(FLOORPLAN_VARS) PLACE_DENSITY SCAN_CHAINS
CTS_VARS       := $(PLACE_VARS) CTS_FLAVOUR CTS_BUFFER_SIZES CTS_MAX_SKEW CTS_MAX_SLEW CTS_LEAF_SIZE \
                  CTS_TAP_DEPTH MACRO_SETUP_KEEP SCAN_CLOCK_MUXES SCAN_DELAY_CELLS SCAN_CLOCK_TOLERANCE CORE_CLOCK_ROOT OFFSET_MAX OFFSET_MIN INSERTION_MAX SETUP_MARGIN HOLD_MARGIN HOLD_CELLS \
                  HOLD_BUFFER_PERCENT
ROUTE_VARS     := $(CTS_VARS) ROUTING_ADJUSTMENT
ECO_VARS       := $(ROUTE_VARS) ECO_SETUP_MARGIN ECO_HOLD_MARGIN
FINAL_VARS     := $(ECO_VARS) FILL_CELLS GDS_ALLOW_EMPTY
CHECK_VARS     := $(PLACE_VARS) SCAN_BALANCE_PCT UTILIZATION_TOLERANCE LIMITS_FILE

export THREADS FLOW_DIR DESIGN_TOP RTL_FILES RTL_INCLUDES RTL_DEFINES SDC_FUNC SDC_SHIFT SYNTH_SDC
export $(sort $(CHECK_VARS) $(FINAL_VARS))

FLOW_SCRIPTS := flow/platform.tcl flow/setup.tcl

# -----------------------------------------------------------------------------
# Stamps
# -----------------------------------------------------------------------------
# A stage reruns when the hash of its inputs and settings changes, whatever
# the file dates say. The stamp is rewritten only when the hash moves.
define stamp
	@mkdir -p $(@D)
	@{ $(foreach var,$(2),echo '$(var)=$($(var))';) sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

# Runs a stage with its log and wall time.
define run_stage
	@mkdir -p $(FLOW_DIR)/logs
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(FLOW_DIR)/logs/$(1).log && \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/logs/$(1).log
endef

FORCE:

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
$(FLOW_DIR)/1_synth.stamp: $(RTL_FILES) FORCE
	$(if $(RTL_FILES),,$(error $(DESIGN_JSON) lists no RTL files))
	$(call stamp,$(SYNTH_SCRIPT) flow/platform.tcl $(SYNTH_SDC) $(RTL_FILES),$(SYNTH_VARS))

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.stamp
	$(call run_stage,1_synth,env SYNTH_DIR=$(FLOW_DIR)/1_synth SYNTH_NETLIST=$@ $(SYNTH_RUN))
	$(call SYNTH_FINDINGS,$(FLOW_DIR)/logs/1_synth.log)

synth: $(FLOW_DIR)/1_synth.v

# -----------------------------------------------------------------------------
# Floorplan, macros, pins, taps, power grid and scan swap
# -----------------------------------------------------------------------------
$(FLOW_DIR)/2_floorplan.stamp: $(FLOW_DIR)/1_synth.v FORCE
	$(call stamp,$(FLOW_SCRIPTS) flow/floorplan.tcl flow/pins.tcl $(PIN_FILE) flow/scan.tcl $(SDC_FUNC) $<,$(FLOORPLAN_VARS))

# The first pass only counts the taps for the outline of the second.
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.stamp
	$(call run_stage,2_floorplan_taps,env SYNTH_NETLIST=$(FLOW_DIR)/1_synth.v TAP_AREA_OUT=$(FLOW_DIR)/2_floorplan.taps \
	  $(PNR_RUN) flow/floorplan.tcl)
	$(call run_stage,2_floorplan,env SYNTH_NETLIST=$(FLOW_DIR)/1_synth.v TAP_AREA=$$(cat $(FLOW_DIR)/2_floorplan.taps) \
	  $(PNR_RUN) flow/floorplan.tcl)

floorplan: $(FLOW_DIR)/2_floorplan.odb

# -----------------------------------------------------------------------------
# Placement, scan chains and repair
# -----------------------------------------------------------------------------
$(FLOW_DIR)/3_place.stamp: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(FLOW_SCRIPTS) flow/place.tcl flow/scan.tcl $(SDC_FUNC) $<,$(PLACE_VARS))

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.stamp
	$(call run_stage,3_place,$(PNR_RUN) flow/place.tcl)

place: $(FLOW_DIR)/3_place.odb

# -----------------------------------------------------------------------------
# Clock trees, scheduled offsets and repair
# -----------------------------------------------------------------------------
$(FLOW_DIR)/4_cts.stamp: $(FLOW_DIR)/3_place.odb FORCE
	$(call stamp,$(FLOW_SCRIPTS) flow/cts.tcl flow/schedule.tcl flow/scan.tcl $(SDC_FUNC) $<,$(CTS_VARS))

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.stamp
	$(call run_stage,4_cts,$(PNR_RUN) flow/cts.tcl)

cts: $(FLOW_DIR)/4_cts.odb

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
$(FLOW_DIR)/5_route.stamp: $(FLOW_DIR)/4_cts.odb FORCE
	$(call stamp,$(FLOW_SCRIPTS) flow/route.tcl $(SDC_FUNC) $<,$(ROUTE_VARS))

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_route.stamp
	$(call run_stage,5_route,$(PNR_RUN) flow/route.tcl)

route: $(FLOW_DIR)/5_route.odb

# -----------------------------------------------------------------------------
# Repair on extracted wires
# -----------------------------------------------------------------------------
$(FLOW_DIR)/5_eco.stamp: $(FLOW_DIR)/5_route.odb FORCE
	$(call stamp,$(FLOW_SCRIPTS) flow/eco.tcl flow/scan.tcl flow/schedule.tcl $(SDC_FUNC) $<,$(ECO_VARS))

$(FLOW_DIR)/5_eco.odb: $(FLOW_DIR)/5_eco.stamp
	$(call run_stage,5_eco,env ECO_MODE=func ECO_INPUT=5_route ECO_OUTPUT=5_eco $(PNR_RUN) flow/eco.tcl)

$(FLOW_DIR)/5_eco_shift.stamp: $(FLOW_DIR)/5_eco.odb FORCE
	$(call stamp,$(FLOW_SCRIPTS) flow/eco.tcl flow/scan.tcl flow/schedule.tcl $(SDC_SHIFT) $<,$(ECO_VARS))

$(FLOW_DIR)/5_eco_shift.odb: $(FLOW_DIR)/5_eco_shift.stamp
	$(call run_stage,5_eco_shift,env ECO_MODE=shift ECO_INPUT=5_eco ECO_OUTPUT=5_eco_shift $(PNR_RUN) flow/eco.tcl)

eco: $(FLOW_DIR)/5_eco_shift.odb

# -----------------------------------------------------------------------------
# Fill, final views and GDS
# -----------------------------------------------------------------------------
$(FLOW_DIR)/6_final.stamp: $(FLOW_DIR)/5_eco_shift.odb FORCE
	$(call stamp,$(FLOW_SCRIPTS) flow/final.tcl flow/merge_gds.py $(SDC_FUNC) $<,$(FINAL_VARS))

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.stamp
	$(call run_stage,6_final,$(PNR_RUN) flow/final.tcl)

PYTHON_EXE   ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS     := $(shell echo 'source flow/platform.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh)
GDS_CELLS    := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb
	$(call run_stage,6_gds,$(PYTHON_EXE) flow/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --def $(FLOW_DIR)/6_final.def $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN_TOP) --out $@)

final: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/feed_points.toml

# Feed points of the chip grid for the IR-drop analysis, held by the sign-off
# command to the committed copy in signoff/.
$(FLOW_DIR)/feed_points.toml: $(FLOW_DIR)/6_final.odb flow/feed_points.py
	python3 flow/feed_points.py --def $(FLOW_DIR)/6_final.def --pitch $(FEED_PITCH) --out $@

# The layout picture, in the open layout tool's viewer off screen
PICTURE_RESOLUTION ?= 0.4
$(FLOW_DIR)/6_final.png: $(FLOW_DIR)/6_final.odb flow/picture.tcl
	env PICTURE_DEF=$(FLOW_DIR)/6_final.def PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1

picture: $(FLOW_DIR)/6_final.png

# The placed cells coloured by top-level unit, with the macros named
$(FLOW_DIR)/6_units.png: $(FLOW_DIR)/6_final.odb flow/unit_picture.py
	$(PYTHON_EXE) flow/unit_picture.py --def $(FLOW_DIR)/6_final.def \
	  $(addprefix --lef ,$(GDS_LEFS)) --out $@

unit-picture: $(FLOW_DIR)/6_units.png

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# GDS, abstract, netlist, parasitics, the constraints of each mode as timed
# on the final layout, and a timing view for each corner and mode. The views
# are written from a copy of the constraints without the input drivers,
# because a driver's delay would be counted into every arc from an input.
VIEWS_DIR     := build/views
VIEW_CORNERS  := SS TT FF
VIEW_MODES    := func shift
VIEW_LIBS     := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN_TOP)_$(mode)_$(corner).lib))
VIEW_SDCS     := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN_TOP)_$(mode).sdc)
VIEW_COPIES   := $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.gds .v .spef)
view_sdc       = $(if $(filter shift,$(1)),$(SDC_SHIFT),$(SDC_FUNC))
view_mode      = $(word 1,$(subst _, ,$(1)))
view_corner    = $(word 2,$(subst _, ,$(1)))

$(VIEWS_DIR)/undriven_%.sdc: $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(call view_sdc,$*) > $@

$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: $(FLOW_DIR)/6_final.odb flow/views.tcl $(VIEWS_DIR)/undriven_func.sdc \
                                   $(VIEWS_DIR)/undriven_shift.sdc
	env VIEW_CORNER=$(call view_corner,$*) VIEW_SDC=$(VIEWS_DIR)/undriven_$(call view_mode,$*).sdc \
	  VIEW_LIB=$@ VIEW_LIBRARY=$(DESIGN_TOP)_$* $(PNR_RUN) flow/views.tcl \
	  > $(VIEWS_DIR)/$(DESIGN_TOP)_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/$(DESIGN_TOP)_$*.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN_TOP)_%.sdc: $(FLOW_DIR)/6_final.odb flow/views.tcl $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $(@D)
	env VIEW_CORNER=SS VIEW_SDC=$(call view_sdc,$*) VIEW_SDC_OUT=$@ \
	  $(PNR_RUN) flow/views.tcl > $(VIEWS_DIR)/$(DESIGN_TOP)_$*_sdc.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/$(DESIGN_TOP)_$*_sdc.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN_TOP).lef: $(FLOW_DIR)/6_final.odb flow/views.tcl $(SDC_FUNC)
	@mkdir -p $(@D)
	env VIEW_CORNER=SS VIEW_SDC=$(SDC_FUNC) VIEW_LEF=$@ \
	  $(PNR_RUN) flow/views.tcl > $(VIEWS_DIR)/$(DESIGN_TOP)_lef.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/$(DESIGN_TOP)_lef.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN_TOP).%: $(FLOW_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# The sessions are single-corner timing and run side by side.
$(VIEW_LIBS) $(VIEW_SDCS) $(VIEWS_DIR)/$(DESIGN_TOP).lef: THREADS := 2

views: $(VIEW_LIBS) $(VIEW_SDCS) $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEW_COPIES)

# The timing views held to the routed block. For each mode, the probe
# constraints set every port delay to 0, so a port's slack measures the
# block's own delay to or from it; the block (with its parasitics) and its
# view (one cell in a top of the same ports) are timed with them, one corner
# a session, and every port's setup and hold slack must agree within
# VIEW_TOLERANCE_PS. views-check-bad holds the FF view to the SS block and
# must fail.
VIEW_PROBE_DIR    := $(VIEWS_DIR)/probe
VIEW_TOLERANCE_PS := 1.0
VIEW_LABELS       := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(mode)_$(corner)))

$(VIEW_PROBE_DIR)/probe_%.sdc: $(VIEWS_DIR)/$(DESIGN_TOP)_%.sdc flow/views/probe_sdc.py
	@mkdir -p $(@D)
	python3 flow/views/probe_sdc.py $< $@ $(VIEW_PROBE_DIR)/block_$*.sdc

$(VIEW_PROBE_DIR)/top.v: $(VIEWS_DIR)/$(DESIGN_TOP).v flow/views/view_top.py
	@mkdir -p $(@D)
	python3 flow/views/view_top.py $< $(DESIGN_TOP)_view_top $@

$(VIEW_PROBE_DIR)/block_%.tsv: $(FLOW_DIR)/6_final.odb $(VIEW_PROBE_DIR)/probe_func.sdc \
                               $(VIEW_PROBE_DIR)/probe_shift.sdc flow/views/port_slacks.tcl
	env PROBE_SIDE=block VIEW_CORNER=$(call view_corner,$*) PROBE_SDC=$(VIEW_PROBE_DIR)/probe_$(call view_mode,$*).sdc \
	  BLOCK_SDC=$(VIEW_PROBE_DIR)/block_$(call view_mode,$*).sdc PROBE_OUT=$@ \
	  $(PNR_RUN) flow/views/port_slacks.tcl > $(VIEW_PROBE_DIR)/block_$*.log 2>&1 \
	  || { tail -20 $(VIEW_PROBE_DIR)/block_$*.log; exit 1; }

$(VIEW_PROBE_DIR)/view_%.tsv: $(VIEWS_DIR)/$(DESIGN_TOP)_%.lib $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEW_PROBE_DIR)/top.v \
                              $(VIEW_PROBE_DIR)/probe_func.sdc $(VIEW_PROBE_DIR)/probe_shift.sdc flow/views/port_slacks.tcl
	env PROBE_SIDE=view VIEW_CORNER=$(call view_corner,$*) PROBE_SDC=$(VIEW_PROBE_DIR)/probe_$(call view_mode,$*).sdc \
	  PROBE_LEF=$(VIEWS_DIR)/$(DESIGN_TOP).lef PROBE_LIB=$< PROBE_TOP=$(VIEW_PROBE_DIR)/top.v \
	  PROBE_TOP_NAME=$(DESIGN_TOP)_view_top PROBE_OUT=$@ \
	  $(PNR_RUN) flow/views/port_slacks.tcl > $(VIEW_PROBE_DIR)/view_$*.log 2>&1 \
	  || { tail -20 $(VIEW_PROBE_DIR)/view_$*.log; exit 1; }

$(VIEW_PROBE_DIR)/block_%.tsv $(VIEW_PROBE_DIR)/view_%.tsv: THREADS := 2

views-check: $(foreach label,$(VIEW_LABELS),$(VIEW_PROBE_DIR)/block_$(label).tsv $(VIEW_PROBE_DIR)/view_$(label).tsv)
	@status=0; for label in $(VIEW_LABELS); do \
	  python3 flow/views/compare.py $(VIEW_PROBE_DIR)/probe_$${label%_*}.sdc $(VIEW_PROBE_DIR)/block_$$label.tsv \
	    $(VIEW_PROBE_DIR)/view_$$label.tsv $$label $(VIEW_TOLERANCE_PS) || status=1; \
	done; exit $$status

views-check-bad: $(VIEW_PROBE_DIR)/block_func_SS.tsv $(VIEW_PROBE_DIR)/view_func_FF.tsv
	@if python3 flow/views/compare.py $(VIEW_PROBE_DIR)/probe_func.sdc $(VIEW_PROBE_DIR)/block_func_SS.tsv \
	    $(VIEW_PROBE_DIR)/view_func_FF.tsv func_FF_against_SS $(VIEW_TOLERANCE_PS); then \
	  echo "views-check-bad: the FF view passed against the SS block"; exit 1; \
	else echo "views-check-bad: the FF view failed against the SS block, as it must"; fi

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# The placed design against the floorplan and scan targets.
check-placed: $(FLOW_DIR)/3_place.odb
	$(call run_stage,check_placed,env PLACED_DEF=$(FLOW_DIR)/3_place.def $(PNR_RUN) flow/check_placed.tcl)

# The same check on a copy with a turned macro and a routing layer above the
# limit, which it must fail.
BAD_DIR := $(FLOW_DIR)/bad
check-placed-bad: $(FLOW_DIR)/3_place.odb
	@mkdir -p $(BAD_DIR)
	sed -e '/u_pbuf.u_bank0.u_macro fakeram7_256x256/s/ ) [NSFEW]* ;/ ) W ;/' \
	  $(FLOW_DIR)/3_place.def > $(BAD_DIR)/3_place.def
	@if env PLACED_DEF=$(BAD_DIR)/3_place.def MAX_ROUTING_LAYER=M8 $(PNR_RUN) flow/check_placed.tcl \
	    2>&1 | tee $(BAD_DIR)/check_placed.log; then \
	  echo "check-placed-bad: the check passed a bad placement"; exit 1; \
	else \
	  echo "check-placed-bad: the check failed, as it must"; \
	fi

# The final layout's netlist against the RTL, through the synthesis netlist.
# The checker runs in the real folder behind build/, with its inputs in in/.
EQUIV_DIR    := $(shell realpath -m $(FLOW_DIR))/equiv
EQUIV_LAYOUT ?= $(FLOW_DIR)/6_final.odb
equiv: $(EQUIV_LAYOUT)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(call EQUIV_REF,$(EQUIV_DIR)/in/ref.v)
	env EQUIV_SOURCE=$(FLOW_DIR)/1_synth.v EQUIV_NETLIST=$(EQUIV_DIR)/in/synth.v \
	  $(PNR_RUN) flow/functional_netlist.tcl
	env EQUIV_SOURCE=$(EQUIV_LAYOUT) EQUIV_NETLIST=$(EQUIV_DIR)/in/placed.v \
	  $(PNR_RUN) flow/functional_netlist.tcl
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/hints
	$(call EQUIV_JOB,$(EQUIV_DIR)/placed.yaml,placed)
	$(call EQUIV_JOB,$(EQUIV_DIR)/rtl.yaml,rtl)
	cd $(EQUIV_DIR) && $(EQUIV_RUN) placed.yaml
	cd $(EQUIV_DIR) && $(EQUIV_RUN) rtl.yaml

# -----------------------------------------------------------------------------
# Housekeeping
# -----------------------------------------------------------------------------
clean-flow:
	rm -rf $(FLOW_DIR)/[1-6]_* $(FLOW_DIR)/logs $(BAD_DIR) $(EQUIV_DIR)

# Clock, cell and offset checks of the layout
include flow/checks.mk

# The hand-off package and the check of its abstract
include flow/handoff.mk

# Lint of the RTL and the findings of lint and synthesis.
include tools/lint.mk

.PHONY: synth floorplan place cts route eco final views views-check views-check-bad picture unit-picture check-placed check-placed-bad equiv clean-flow FORCE

# -----------------------------------------------------------------------------
# Testbench and continuous integration
# -----------------------------------------------------------------------------
# The testbench in the simulator, every run of design.json; the sign-off
# command builds and judges the same runs itself in CI. A run is judged by
# its last BENCH line, since Verilator prints its own report after it.
BENCH_DIR  := build/bench
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')
# The count-word monitor binds into rate_cost and the reader monitor into
# coder_reader. The sign-off's bench must not reach inside the design, so
# design.json leaves them out and only these targets build them in.
COUNT_MONITOR  := tb/venc_tb_counts.sv
READER_MONITOR := tb/venc_tb_reader.sv
MONITOR_FLAGS  := +count_monitor +reader_monitor

# The build splits the model into groups and compiles at -O1, as the
# sign-off command's bench does: at the default -Os a single file took 20
# minutes to compile and the runs twice as long.
BENCH_VERILATE = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(THREADS) --top-module venc_tb $(addprefix -I,$(call json_bench,inc)) \
  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1'

CELL_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

bench:
	@mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATE) \
	  --Mdir $(BENCH_DIR)/obj -o bench $(RTL_FILES) macros/*.v $(CELL_MODELS) \
	  $(call json_bench,files) $(COUNT_MONITOR) $(READER_MONITOR) > $(BENCH_DIR).log 2>&1 || { tail -20 $(BENCH_DIR).log; exit 1; }
	@passed=0; failed=0; total=0; for run in $(BENCH_RUNS); do \
	  start=$$(date +%s%N); \
	  if $(BENCH_DIR)/obj/bench +test=$$run +period_ns=0.8888 $(MONITOR_FLAGS) > $(BENCH_DIR)/$$run.log 2>&1 && \
	     grep '^BENCH ' $(BENCH_DIR)/$$run.log | tail -1 | grep -q '^BENCH PASS'; then \
	    result=PASS; passed=$$((passed + 1)); \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  spent=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + spent)); \
	  printf '%s  %-11s %6.1f s\n' $$result $$run $$(echo "$$spent / 1000" | bc -l); \
	done; printf '%d passed, %d failed, %.1f s in all\n' $$passed $$failed $$(echo "$$total / 1000" | bc -l); \
	test $$failed -eq 0

json_bench = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"][sys.argv[2]]))' $(DESIGN_JSON) $(1))

# The geometry run on a copy of the RTL whose frame start keeps the
# reference flags when the size or base changes. The run must fail.
BENCH_BAD_DIR := build/bench-bad
bench-bad:
	@mkdir -p $(BENCH_BAD_DIR)
	sed -e 's/cfg_pred_en & ~geometry_pending/cfg_pred_en/' rtl/tpred.v > $(BENCH_BAD_DIR)/tpred.v
	@if cmp -s rtl/tpred.v $(BENCH_BAD_DIR)/tpred.v; then echo "bench-bad: the flag clearing was not found"; exit 1; fi
	$(BENCH_VERILATE) \
	  --Mdir $(BENCH_BAD_DIR)/obj -o bench $(filter-out rtl/tpred.v,$(RTL_FILES)) $(BENCH_BAD_DIR)/tpred.v \
	  macros/*.v $(CELL_MODELS) $(call json_bench,files) > $(BENCH_BAD_DIR).log 2>&1 || { tail -20 $(BENCH_BAD_DIR).log; exit 1; }
	@$(BENCH_BAD_DIR)/obj/bench +test=geometry +period_ns=0.8888 > $(BENCH_BAD_DIR)/geometry.log 2>&1; \
	if grep '^BENCH ' $(BENCH_BAD_DIR)/geometry.log | tail -1 | grep -q '^BENCH PASS'; then \
	  echo "bench-bad: the geometry run passed a design that keeps its flags"; exit 1; \
	else \
	  grep -m 3 '^ERROR' $(BENCH_BAD_DIR)/geometry.log; \
	  echo "bench-bad: the geometry run failed, as it must"; \
	fi

# A run of the testbench built with a spoiled copy of one RTL file, which
# passes only if the run fails with the expected message. $(1) target,
# $(2) RTL file, $(3) sed expression, $(4) run, $(5) message pattern.
define spoiled_run
	@mkdir -p build/$(1)
	sed -e '$(3)' $(2) > build/$(1)/$(notdir $(2))
	@if cmp -s $(2) build/$(1)/$(notdir $(2)); then echo "$(1): the spoiled line was not found in $(2)"; exit 1; fi
	$(BENCH_VERILATE) \
	  --Mdir build/$(1)/obj -o bench $(filter-out $(2),$(RTL_FILES)) build/$(1)/$(notdir $(2)) \
	  macros/*.v $(CELL_MODELS) $(call json_bench,files) $(COUNT_MONITOR) $(READER_MONITOR) > build/$(1).log 2>&1 || { tail -20 build/$(1).log; exit 1; }
	@build/$(1)/obj/bench +test=$(4) +period_ns=0.8888 $(MONITOR_FLAGS) +keep_going > build/$(1)/$(4).log 2>&1; \
	if grep -q '$(5)' build/$(1)/$(4).log; then \
	  grep -m 3 '^ERROR' build/$(1)/$(4).log; \
	  echo "$(1): the $(4) run failed on the spoiled $(2), as it must"; \
	else \
	  echo "$(1): the $(4) run did not fail on the spoiled $(2)"; exit 1; \
	fi
endef

# The flush pass of the last pair starts as soon as line H-1 ends, so the
# costing of the last precinct reads count words that the coder has not yet
# written for the precinct before it. The count-word monitor must fail.
bench-counts-bad:
	$(call spoiled_run,bench-counts-bad,rtl/dwt_vert.v,s/wire flush_start      = flush_ready & (flush_due | next_frame_start);/wire flush_start      = last_line_end;/,full_rate,count words: the costing of precinct .* before the coder wrote it)

# The wait for a reconstruction beat expires at once. The late-beat step of
# axi_faults must fail on the time the coder waited.
bench-wait-bad:
	$(call spoiled_run,bench-wait-bad,rtl/coder_writeback.v,s/wire wait_reached = (wait_count + 12.d1 >= recon_wait);/wire wait_reached = (wait_count + 12'"'"'d1 < recon_wait);/,axi_faults,the coder gave up on the late reconstruction beat)

# The reader ignores its two-word limit, so it has room at the end of a
# precinct and the reader monitor must fail on the request it could make.
bench-reader-bad:
	$(call spoiled_run,bench-reader-bad,rtl/coder_reader.v,s/wire room = (reserved != 2.d2) || pop;/wire room = 1'"'"'b1;/,slack,ERROR at .* reader: the precinct from word .* ends in core clock cycle)

# The checks of every landing: lint of the RTL with its spoiled input, the
# flow to GDS, then side by side the sign-off command on the sources (with
# coverage and mutants) and on the placed layout's goals, and the own layout
# checks (placement, equivalence, netlist simulations with their spoiled
# inputs, the count queue proof), and last the sign-off command's early
# check on the placed DEF. The command's goals check needs the bench for the
# throughput figure and the placement check for the die area, so both run
# in one call after the flow. make keeps the lines whole.
CI_JOBS ?= 6
ci:
	$(MAKE) lint lint-bad
	$(MAKE) final
	$(MAKE) -j 2 --output-sync=line ci-sources ci-layout
	signoff run signoff/venc.toml --early $(FLOW_DIR)/3_place.def -j $(THREADS) --out build/signoff/ci-early

ci-sources:
	signoff run signoff/venc.toml --only lock,design,bench,coverage,mutants,placement,goals -j $(CI_JOBS) --out build/signoff/ci-bench

ci-layout:
	$(MAKE) -j 1 final check-placed check-placed-bad equiv
	$(MAKE) -j 1 signoff-checks signoff-checks-bad scan-sim scan-sim-bad xcheck xcheck-bad
	$(MAKE) formal-queue

# The whole sign-off: lint of the RTL with its spoiled input, the flow from
# a clean checkout to the final layout, the hand-off views and package, the
# project's own layout checks and netlist simulations with their spoiled
# inputs, the offset table, the proofs of the survivors' conditions and of
# the count write queue, the testbench with the count-word monitor, the long
# carried-slack run, and the sign-off command. Every part runs, and the
# target fails if any of them fails. The command runs with --release:
# nothing may be open, the planted faults are judged, and the record check
# compares runs/signoff.csv.
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?= --release

# $(1) make command of the layout, $(2) target that builds the final layout,
# $(3) sign-off configuration, $(4) extra proofs, $(5) testbench folder
define signoff_steps
	@status=0; \
	$(MAKE) lint lint-bad || status=1; \
	$(MAKE) $(2) || exit 1; \
	$(1) picture unit-picture || exit 1; \
	$(1) -j 4 views || status=1; \
	$(1) -j 4 views-check views-check-bad abstract-check abstract-check-bad || status=1; \
	$(1) abstract-route-check abstract-route-check-bad stil-check stil-check-bad || status=1; \
	$(1) handoff || status=1; \
	$(1) signoff-checks || status=1; \
	$(1) signoff-checks-bad offset-table offset-table-bad || status=1; \
	$(1) scan-sim scan-sim-bad xcheck xcheck-bad || status=1; \
	$(MAKE) formal formal-bad formal-mutants $(4) || status=1; \
	$(1) bench || status=1; \
	$(1) -k slack-run slack-run-bad SLACK_RUN_BIN=$(5)/obj/bench || status=1; \
	$(1) -k -j 2 --output-sync=line signoff-command slack-run-budget-bad SIGNOFF_CONFIG=$(3) || status=1; \
	exit $$status
endef

signoff:
	$(call signoff_steps,$(MAKE),final,signoff/venc.toml,formal-queue,$(BENCH_DIR))

# The spoiled slack run builds its own testbench, beside the command's run.
SIGNOFF_CONFIG ?= signoff/venc.toml
signoff-command:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))

.PHONY: bench bench-bad bench-counts-bad bench-wait-bad bench-reader-bad ci ci-sources ci-layout signoff signoff-command

# -----------------------------------------------------------------------------
# Netlist simulations
# -----------------------------------------------------------------------------
# Scan flush and reset check on a netlist (NETLIST, CHAINS).
include tests/netlist/netlist.mk

# The long carried-slack run and its spoiled check
include tb/slack_run.mk

# Proofs of the conditions on which the surviving mutants rest
include tests/formal/formal.mk
