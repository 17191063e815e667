# =============================================================================
# slack_run.mk    Long carried-slack runs of the testbench
# =============================================================================
# Included by the root Makefile, which provides BENCH_VERILATE, CELL_MODELS,
# the file lists and MONITOR_FLAGS.

SLACK_RUN_DIR  := build/slack-run
SLACK_RUN_BIN  := $(SLACK_RUN_DIR)/obj/bench
SLACK_RUN_ARGS := +test=slack_long +period_ns=0.8888 $(MONITOR_FLAGS)

# The runs of make slack-run as log name and late bursts: one late
# reconstruction burst every fourth frame, and two in a row (RF-6).
SLACK_RUNS := slack_long:1 slack_long_two_bursts:2

# The spoiled run leaves out the late beats, with which the run passes, and
# counts the bytes of precinct 30.1 (the 242nd) twice in the windows. That
# precinct ends the worst window of the run without late beats, whose margin
# is 16 bytes.
SLACK_RUN_SPOIL := +late_bursts=0 +slack_double=242

# The coder waits for every late beat up to RECON_WAIT, as it did before
# its waits in a precinct were bounded by the schedule margin.
SLACK_BUDGET_BAD_DIR := build/slack-run-budget-bad
SLACK_BUDGET_SPOIL   := s/((expired && quiet) || (spent && unstored))/(expired \&\& quiet)/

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
# that its figures cover every frame. The two runs go side by side, one
# thread each.
slack-run: $(SLACK_RUN_BIN)
	@mkdir -p $(SLACK_RUN_DIR)
	@start=$$(date +%s); \
	for run in $(SLACK_RUNS); do \
	  $(SLACK_RUN_BIN) $(SLACK_RUN_ARGS) +late_bursts=$${run#*:} +keep_going \
	    > $(SLACK_RUN_DIR)/$${run%%:*}.log 2>&1 & \
	done; \
	wait; \
	status=0; \
	for run in $(SLACK_RUNS); do \
	  log=$(SLACK_RUN_DIR)/$${run%%:*}.log; \
	  echo "slack-run: $${run%%:*} (+late_bursts=$${run#*:})"; \
	  grep -m 5 '^ERROR' $$log; \
	  echo "$$(grep -c '^ERROR' $$log) errors in all"; \
	  grep -E '^(slack run|slack of frames|count words:|reader:|BENCH )' $$log; \
	  grep '^BENCH ' $$log | tail -1 | grep -q '^BENCH PASS' || status=1; \
	done; \
	echo "slack-run: $$(( $$(date +%s) - start )) s, logs in $(SLACK_RUN_DIR)"; \
	exit $$status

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

# -----------------------------------------------------------------------------
# Spoiled wait budget
# -----------------------------------------------------------------------------
# The testbench with a copy of coder_writeback.v that has no wait budget,
# run with two late bursts in a row. The wait-bound check must fail.
slack-run-budget-bad:
	@mkdir -p $(SLACK_BUDGET_BAD_DIR)
	sed -e '$(SLACK_BUDGET_SPOIL)' rtl/coder_writeback.v > $(SLACK_BUDGET_BAD_DIR)/coder_writeback.v
	@if cmp -s rtl/coder_writeback.v $(SLACK_BUDGET_BAD_DIR)/coder_writeback.v; then \
	  echo "slack-run-budget-bad: the spoiled line was not found in rtl/coder_writeback.v"; exit 1; fi
	$(BENCH_VERILATE) \
	  --Mdir $(SLACK_BUDGET_BAD_DIR)/obj -o bench $(filter-out %coder_writeback.v,$(RTL_FILES)) \
	  $(SLACK_BUDGET_BAD_DIR)/coder_writeback.v macros/*.v $(CELL_MODELS) $(call json_bench,files) \
	  $(COUNT_MONITOR) $(READER_MONITOR) > $(SLACK_BUDGET_BAD_DIR)/build.log 2>&1 \
	  || { tail -20 $(SLACK_BUDGET_BAD_DIR)/build.log; exit 1; }
	@log=$(SLACK_BUDGET_BAD_DIR)/slack_long_two_bursts.log; \
	$(SLACK_BUDGET_BAD_DIR)/obj/bench $(SLACK_RUN_ARGS) +late_bursts=2 +keep_going > $$log 2>&1; \
	if grep '^BENCH ' $$log | tail -1 | grep -q '^BENCH FAIL' && \
	   grep -q 'ERROR at .* beyond 2G, more than the schedule margin' $$log; then \
	  grep -m 3 '^ERROR' $$log; \
	  echo "$$(grep -c '^ERROR' $$log) errors in all"; \
	  grep -E '^(slack run|BENCH )' $$log; \
	  echo "slack-run-budget-bad: the wait-bound check failed on a coder without a wait budget, as it must"; \
	else \
	  grep '^BENCH ' $$log | tail -1; \
	  echo "slack-run-budget-bad: the wait-bound check passed a coder without a wait budget"; exit 1; \
	fi

.PHONY: slack-run slack-run-bad slack-run-budget-bad
