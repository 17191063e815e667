# =============================================================================
# slack_run.mk    Long carried-slack run of the testbench
# =============================================================================
# Included by the root Makefile, which provides BENCH_VERILATE, CELL_MODELS,
# the file lists and MONITOR_FLAGS.

SLACK_RUN_DIR  := build/slack-run
SLACK_RUN_BIN  := $(SLACK_RUN_DIR)/obj/bench
SLACK_RUN_ARGS := +test=slack_long +period_ns=0.8888 $(MONITOR_FLAGS)

# The spoiled run leaves out the late beats, with which the run passes, and
# counts the bytes of precinct 30.1 (the 242nd) twice in the windows. That
# precinct ends the worst window of the run without late beats, whose margin
# is 16 bytes.
SLACK_RUN_SPOIL := +late_bursts=0 +slack_double=242

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
# Its own copy of the make bench build, with both monitors, so that the two
# targets do not race.
$(SLACK_RUN_BIN): $(RTL_FILES) $(wildcard macros/*.v) $(wildcard tb/*.sv tb/*.svh)
	@mkdir -p $(SLACK_RUN_DIR)
	$(BENCH_VERILATE) \
	  --Mdir $(SLACK_RUN_DIR)/obj -o bench $(RTL_FILES) macros/*.v $(CELL_MODELS) \
	  $(call json_bench,files) $(COUNT_MONITOR) $(READER_MONITOR) > $(SLACK_RUN_DIR)/build.log 2>&1 \
	  || { tail -20 $(SLACK_RUN_DIR)/build.log; exit 1; }

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# A run is judged by its last BENCH line. It goes on past a failed check, so
# that its figures cover every frame.
slack-run: $(SLACK_RUN_BIN)
	@mkdir -p $(SLACK_RUN_DIR)
	@start=$$(date +%s); \
	$(SLACK_RUN_BIN) $(SLACK_RUN_ARGS) +keep_going > $(SLACK_RUN_DIR)/slack_long.log 2>&1; \
	grep -m 5 '^ERROR' $(SLACK_RUN_DIR)/slack_long.log; \
	echo "$$(grep -c '^ERROR' $(SLACK_RUN_DIR)/slack_long.log) errors in all"; \
	grep -E '^(slack run|slack of frames|count words:|reader:|BENCH )' $(SLACK_RUN_DIR)/slack_long.log; \
	echo "slack-run: $$(( $$(date +%s) - start )) s, log in $(SLACK_RUN_DIR)/slack_long.log"; \
	grep '^BENCH ' $(SLACK_RUN_DIR)/slack_long.log | tail -1 | grep -q '^BENCH PASS'

slack-run-bad: $(SLACK_RUN_BIN)
	@mkdir -p $(SLACK_RUN_DIR)
	@$(SLACK_RUN_BIN) $(SLACK_RUN_ARGS) $(SLACK_RUN_SPOIL) +keep_going > $(SLACK_RUN_DIR)/slack_long_bad.log 2>&1; \
	if grep '^BENCH ' $(SLACK_RUN_DIR)/slack_long_bad.log | tail -1 | grep -q '^BENCH FAIL' && \
	   grep -q 'ERROR at .* the window .* sent' $(SLACK_RUN_DIR)/slack_long_bad.log; then \
	  grep -m 3 '^ERROR' $(SLACK_RUN_DIR)/slack_long_bad.log; \
	  echo "slack-run-bad: the window check failed on a precinct counted twice, as it must"; \
	else \
	  grep '^BENCH ' $(SLACK_RUN_DIR)/slack_long_bad.log | tail -1; \
	  echo "slack-run-bad: the window check passed a precinct counted twice"; exit 1; \
	fi

.PHONY: slack-run slack-run-bad
