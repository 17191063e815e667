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

# Threshold flavours, the specification, section 13.1
SLVT_MAX_PCT        := 25

# The specification gives no maximum utilisation. Section 13.1 sizes the
# core for the cells after scan, tree and repair at 53%, which is taken here.
UTILIZATION_MAX_PCT := 53

export INSERTION_MAX_PS SKEW_MAX_PS OFFSET_MAX_PS PORT_SPREAD_MAX_PS \
       HOLD_AREA_MAX_PCT SLVT_MAX_PCT UTILIZATION_MAX_PCT

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# TT is timed only for the clock-pin transition.
CHECK_SESSIONS := SS:func SS:shift FF:func FF:shift TT:func TT:shift

# Runs every check on database $(1), schedule $(2) and the constraints $(3)
# and $(4), with logs in $(5). Sets failed in the shell.
define run_checks
	mkdir -p $(5); \
	env CHECK_DB=$(1) PLACED_DEF=$(CHECK_PLACED) $(PNR_RUN) flow/checks/check_cells.tcl \
	  > $(5)/cells.log 2>&1 || failed=1; \
	grep -E '^(PASS|FAIL|N/A) |^Error' $(5)/cells.log; \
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
	$(call run_checks,$(CHECK_DB),$(CHECK_SCHEDULE),$(SDC_FUNC),$(SDC_SHIFT),$(CHECK_DIR)); \
	if [ $$failed = 0 ]; then echo "signoff-checks: all passed"; \
	else echo "signoff-checks: failed, logs in $(CHECK_DIR)"; exit 1; fi

# The copy has six delay cells on the clock of the last cs_valid register
# and of a u_rate_select flop, which the spoiled schedule lists 200 ps late,
# 30% of its cells as SLVT twins, and hold-named and spare buffers past the
# area and utilisation limits. The spoiled constraints bound clock-path
# transition at 10 ps.
BAD_CHECK_DIR := $(CHECK_DIR)/bad
BAD_FAILS     := hold_area slvt_share utilization insertion: skew: offset: ports: clock_slew:

signoff-checks-bad:
	@mkdir -p $(BAD_CHECK_DIR)
	for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
	  { cat $$sdc; echo 'set_max_transition 10 -clock_path [all_clocks]'; } > $(BAD_CHECK_DIR)/$$(basename $$sdc); \
	done
	env CHECK_DB=$(CHECK_DB) CHECK_SCHEDULE=$(CHECK_SCHEDULE) CHECK_CORNER=SS CHECK_MODE=func \
	  BAD_DB=$(BAD_CHECK_DIR)/bad.odb BAD_SCHEDULE=$(BAD_CHECK_DIR)/bad.schedule \
	  $(PNR_RUN) flow/checks/bad_copy.tcl > $(BAD_CHECK_DIR)/bad_copy.log 2>&1
	@failed=0; \
	$(call run_checks,$(BAD_CHECK_DIR)/bad.odb,$(BAD_CHECK_DIR)/bad.schedule,$(BAD_CHECK_DIR)/$(notdir $(SDC_FUNC)),$(BAD_CHECK_DIR)/$(notdir $(SDC_SHIFT)),$(BAD_CHECK_DIR)); \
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

.PHONY: signoff-checks signoff-checks-bad offset-table
