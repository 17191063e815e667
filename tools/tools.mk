# =============================================================================
# tools.mk    Tool commands and their common options
# =============================================================================

THREADS ?= 8

# -----------------------------------------------------------------------------
# Synthesis (gatesyn)
# -----------------------------------------------------------------------------
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_RUN      = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_VERSION := $(shell $(SYNTH) --version 2>&1 | head -1)

# -----------------------------------------------------------------------------
# Layout (laypnr)
# -----------------------------------------------------------------------------
PNR           := laypnr
PNR_RUN        = $(PNR) -exit -no_init -no_splash -threads $(THREADS)
PNR_VERSION   := $(shell $(PNR) --version 2>&1 | head -1)

# The layout tool's own steps of the engineering change (eco/eco.tcl)
ECO_STEPS     := tools/layout_eco.tcl
export ECO_STEPS

# -----------------------------------------------------------------------------
# Simulation (poppy)
# -----------------------------------------------------------------------------
SIM           := poppy
SIM_RUN        = $(SIM) sim

# Netlist runs in four states from X, at zero delay, since no SDF is read.
# $(1) is the testbench top. --cache is left out, because its images filled
# 900 MB in a few runs and a run takes seconds without them.
SIM_NETLIST    = $(SIM_RUN) --top $(1) --timescale 1ns/1ps -nospecify --threads $(THREADS)

# -----------------------------------------------------------------------------
# Equivalence (eqcheck)
# -----------------------------------------------------------------------------
# Two proofs chain the placed netlist to the RTL: the synthesis netlist
# against the RTL, guided by the hints of synthesis, and the placed netlist
# against the synthesis netlist, register by register. The reference is the
# RTL without scan_out, which it ties low. The jobs list the SS libraries of
# flow/platform.tcl.
EQUIV         := eqcheck
EQUIV_RUN      = $(EQUIV) --config
EQUIV_HINTS    = $(FLOW_DIR)/1_synth/hints
SS_LIBRARIES   = $(shell echo 'source flow/platform.tcl; puts [corner_libraries SS]' | tclsh)

EQUIV_REF = $(SYNTH) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SS_LIBRARIES)) \
  $(addprefix -I ,$(abspath $(RTL_INCLUDES))) $(addprefix -D ,$(RTL_DEFINES)) \
  --remove-port scan_out --findings $(1).findings -o $(1) $(abspath $(RTL_FILES))

comma := ,
space := $() $()
EQUIV_LIBRARIES = $(subst $(space),$(comma)$(space),$(foreach lib,$(SS_LIBRARIES),'$(lib)'))

EQUIV_JOB = sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@THREADS@|$(THREADS)|' \
  -e "s|@LIBRARIES@|$(EQUIV_LIBRARIES)|" tools/eqcheck/$(2).yaml.in > $(1)
