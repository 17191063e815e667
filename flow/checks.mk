# =============================================================================
# checks.mk    Clock, cell and offset checks of the layout
# =============================================================================
# signoff-checks measures on CHECK_DB what the sign-off command does not. The
# clock checks run in one layout session per corner and mode, because a
# session with two corners loaded mixes their latencies. A routed database is
# extracted and a placed one (4_cts.odb) estimated. Every check prints PASS,
# FAIL or N/A with its figure and limit. A check that cannot run stops its
# session with an error, and the target fails.
#
# A hold buffer is a cell that the placed DEF does not hold and that is
# either an HB delay cell or a buffer named with the hold repair's prefix
# (hold). The standard-cell area leaves out taps, fill and decap cells.
#
# signoff-checks-bad spoils copies of the database, the schedule and the
# constraints, and passes only if every check fails on them. offset-table
# writes the cost of each scheduled offset to OFFSET_TABLE, which the sign-off
# command holds to the committed copy in runs/. Renew that copy with
# make offset-table OFFSET_TABLE=runs/offsets.rst.

CHECK_DB       ?= $(FLOW_DIR)/6_final.odb
CHECK_SCHEDULE ?= $(FLOW_DIR)/4_cts.schedule
CHECK_PLACED   ?= $(FLOW_DIR)/3_place.def
CHECK_START    ?= $(FLOW_DIR)/2_floorplan.def
CHECK_DIR      ?= $(FLOW_DIR)/checks
OFFSET_TABLE   ?= $(FLOW_DIR)/offsets.rst

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------
# Clock targets at SS with 5% OCV, the specification, section 14.2
INSERTION_MAX_PS    := 350
SKEW_MAX_PS         := 80
OFFSET_MAX_PS       := 120
PORT_SPREAD_MAX_PS  := 25

# Hold-buffer budget, the specification, section 14.3
HOLD_AREA_MAX_PCT   := 10

# Least gain, on one side, of a scheduled offset
OFFSET_GAIN_MIN_PS  := 1.0

# Threshold flavours, the specification, section 13.1
SLVT_MAX_PCT        := 25

# Starting utilisation of the outline, the specification, section 13.1. The
# tolerance covers the rounding to whole sites and rows.
START_UTILIZATION_PCT       := 53.0
START_UTILIZATION_TOLERANCE := 0.3

export INSERTION_MAX_PS SKEW_MAX_PS OFFSET_MAX_PS PORT_SPREAD_MAX_PS OFFSET_GAIN_MIN_PS \
       HOLD_AREA_MAX_PCT SLVT_MAX_PCT START_UTILIZATION_PCT \
       START_UTILIZATION_TOLERANCE

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# TT is timed only for the clock-pin transition.
CHECK_SESSIONS := SS:func SS:shift FF:func FF:shift TT:func TT:shift

# Runs every check on database $(1), schedule $(2), the constraints $(3)
# and $(4) and the placement start $(6), with logs in $(5). Sets failed in
# the shell.
define run_checks
	mkdir -p $(5); \
	env CHECK_DB=$(1) PLACED_DEF=$(CHECK_PLACED) START_DEF=$(6) $(PNR_RUN) flow/checks/check_cells.tcl \
	  > $(5)/cells.log 2>&1 || failed=1; \
	grep -E '^(PASS|FAIL|N/A|FIGURE) |^Error' $(5)/cells.log; \
	for session in $(CHECK_SESSIONS); do \
	  corner=$${session%:*}; mode=$${session#*:}; \
	  env CHECK_DB=$(1) CHECK_SCHEDULE=$(2) SDC_FUNC=$(3) SDC_SHIFT=$(4) CHECK_CORNER=$$corner \
	    CHECK_MODE=$$mode $(PNR_RUN) flow/checks/check_clocks.tcl > $(5)/clocks_$${corner}_$${mode}.log 2>&1 \
	    || failed=1; \
	  grep -E '^(PASS|FAIL|N/A) |^Error' $(5)/clocks_$${corner}_$${mode}.log; \
	done
endef

signoff-checks:
	@failed=0; \
	$(call run_checks,$(CHECK_DB),$(CHECK_SCHEDULE),$(SDC_FUNC),$(SDC_SHIFT),$(CHECK_DIR),$(CHECK_START)); \
	if [ $$failed = 0 ]; then echo "signoff-checks: all passed"; \
	else echo "signoff-checks: failed, logs in $(CHECK_DIR)"; exit 1; fi

# The copy has six delay cells on the clock of the last cs_valid register
# and of a u_rate_select flop, which the spoiled schedule lists 200 ps late,
# 30% of its cells as SLVT twins, and hold-named and spare buffers past the
# area limit and the starting utilisation, the copy standing in for the
# placement start as well. The spoiled constraints bound clock-path
# transition at 10 ps and define a clock on a data port, which reaches no
# clock pin.
BAD_CHECK_DIR := $(CHECK_DIR)/bad
BAD_FAILS     := hold_area slvt_share start_utilization insertion: skew: skew:idle_clock offset: ports: clock_slew:

signoff-checks-bad:
	@mkdir -p $(BAD_CHECK_DIR)
	for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
	  { cat $$sdc; echo 'create_clock -name idle_clock -period 10000 [get_ports {reg_wdata[0]}]'; \
	    echo 'set_max_transition 10 -clock_path [all_clocks]'; } > $(BAD_CHECK_DIR)/$$(basename $$sdc); \
	done
	env CHECK_DB=$(CHECK_DB) CHECK_SCHEDULE=$(CHECK_SCHEDULE) CHECK_CORNER=SS CHECK_MODE=func \
	  BAD_DB=$(BAD_CHECK_DIR)/bad.odb BAD_SCHEDULE=$(BAD_CHECK_DIR)/bad.schedule BAD_DEF=$(BAD_CHECK_DIR)/bad_start.def \
	  $(PNR_RUN) flow/checks/bad_copy.tcl > $(BAD_CHECK_DIR)/bad_copy.log 2>&1
	@failed=0; \
	$(call run_checks,$(BAD_CHECK_DIR)/bad.odb,$(BAD_CHECK_DIR)/bad.schedule,$(BAD_CHECK_DIR)/$(notdir $(SDC_FUNC)),$(BAD_CHECK_DIR)/$(notdir $(SDC_SHIFT)),$(BAD_CHECK_DIR),$(BAD_CHECK_DIR)/bad_start.def); \
	missed=""; \
	for check in $(BAD_FAILS); do \
	  grep -qs "^FAIL  $$check" $(BAD_CHECK_DIR)/*.log || missed="$$missed $$check"; \
	done; \
	if [ $$failed = 1 ] && [ -z "$$missed" ]; then echo "signoff-checks-bad: every check failed, as it must"; \
	else echo "signoff-checks-bad: passed a bad input:$${missed:- exit status 0}"; exit 1; fi

# -----------------------------------------------------------------------------
# Offset table
# -----------------------------------------------------------------------------
offset-table:
	@mkdir -p $(CHECK_DIR)
	env CHECK_DB=$(CHECK_DB) CHECK_SCHEDULE=$(CHECK_SCHEDULE) CHECK_CORNER=SS CHECK_MODE=func \
	  OFFSET_WORK=$(CHECK_DIR)/offsets_SS.tcl OFFSET_TABLE=$(OFFSET_TABLE) \
	  $(PNR_RUN) flow/checks/offset_table.tcl > $(CHECK_DIR)/offsets_SS.log 2>&1
	env CHECK_DB=$(CHECK_DB) CHECK_SCHEDULE=$(CHECK_SCHEDULE) CHECK_CORNER=FF CHECK_MODE=func \
	  OFFSET_WORK=$(CHECK_DIR)/offsets_SS.tcl OFFSET_TABLE=$(OFFSET_TABLE) PLACED_DEF=$(CHECK_PLACED) \
	  $(PNR_RUN) flow/checks/offset_table.tcl > $(CHECK_DIR)/offsets_FF.log 2>&1
	@echo "offset-table: $(OFFSET_TABLE)"

# The table asks a gain of 1,000 ps of each offset, which none has, so it
# must stop.
offset-table-bad: offset-table
	@if env CHECK_DB=$(CHECK_DB) CHECK_SCHEDULE=$(CHECK_SCHEDULE) CHECK_CORNER=FF CHECK_MODE=func \
	    OFFSET_WORK=$(CHECK_DIR)/offsets_SS.tcl OFFSET_TABLE=$(BAD_CHECK_DIR)/offsets.rst PLACED_DEF=$(CHECK_PLACED) \
	    OFFSET_GAIN_MIN_PS=1000 $(PNR_RUN) flow/checks/offset_table.tcl > $(CHECK_DIR)/offsets_bad.log 2>&1; then \
	  echo "offset-table-bad: the table took offsets that buy nothing"; exit 1; \
	else grep '^offset_table: no gain' $(CHECK_DIR)/offsets_bad.log | cut -c1-100; \
	  echo "offset-table-bad: the table stopped, as it must"; fi

.PHONY: signoff-checks signoff-checks-bad offset-table offset-table-bad
