# =============================================================================
# formal.mk    Formal proofs of the four surviving mutants
# =============================================================================
# Included by the root Makefile. It also runs alone from the repository root:
# make -f tests/formal/formal.mk formal

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ifeq ($(.DEFAULT_GOAL),)
.DEFAULT_GOAL := formal
endif

FORMAL_DIR  ?= build/formal
FORMAL_HERE := tests/formal
FORMAL_SBY  ?= sby
FORMAL_RUNS := reader_end high_hold store_wrap count_hold

# -----------------------------------------------------------------------------
# Copies of the RTL
# -----------------------------------------------------------------------------
# Each run has a mutant copy, the survivor as the sign-off command drew it,
# and a bad copy, which breaks the condition that the run proves. Each sed
# expression must change exactly one line, so a mutant is addressed by a
# pattern of its own line where the condition occurs more than once.
reader_end_mutant_file := rtl/coder_reader.v
reader_end_mutant      := /wire issue = fetching/s/(words_left != 11'd0)/1'b1/
reader_end_bad_file    := rtl/coder_reader.v
reader_end_bad         := s/wire room = (reserved != 2'd2) || pop;/wire room = 1'b1;/

high_hold_mutant_file  := rtl/dwt_vert.v
high_hold_mutant       := /end else if (normal_step) begin/s/else if (normal_step)/else if (1'b1)/
high_hold_bad_file     := rtl/dwt_horz.v
high_hold_bad          := s/{in_column \&\& step_odd, in_column \&\& !step_odd}/{in_step \&\& step_odd, in_step \&\& !step_odd}/

# The sign-off command mutated the position register of the level-4 Y store
# alone. sed changes every store, which the run does not see.
store_wrap_mutant_file := rtl/group_store.v
store_wrap_mutant      := 31s/else if (complete)/else if (1'b0)/
store_wrap_bad_file    := rtl/band_schedule.v
store_wrap_bad         := s/(component == 1) ? level - 2/(component == 1 || level == 4) ? level - 2/

count_hold_mutant_file := rtl/coder_counts.v
count_hold_mutant      := /wire second_holds/s/(queued == 2'd2)/1'b0/
count_hold_bad_file    := rtl/coder_counts.v
count_hold_bad         := s/(write_gap == 5'd0);/(write_gap == 5'd0) \&\& !(queued == 2'd1 \&\& gather_address == 8'd0);/

# $(1) run, $(2) mutant or bad
define formal_copy
$(FORMAL_DIR)/$(1)/copies/$(2)/$(notdir $($(1)_$(2)_file)): $($(1)_$(2)_file) $(MAKEFILE_LIST)
	@mkdir -p $$(@D)
	sed -e "$$($(1)_$(2))" $$< > $$@
	@if [ "$$$$(diff $$< $$@ | grep -c '^>')" != 1 ]; then \
	  echo "formal: the $(2) copy for $(1) does not change exactly one line of $$<"; rm -f $$@; exit 1; fi
endef

$(foreach run,$(FORMAL_RUNS),$(foreach kind,mutant bad,$(eval $(call formal_copy,$(run),$(kind)))))

FORMAL_COPIES = $(foreach run,$(FORMAL_RUNS),$(foreach kind,mutant bad,$(FORMAL_DIR)/$(run)/copies/$(kind)/$(notdir $($(run)_$(kind)_file))))

# -----------------------------------------------------------------------------
# One sby task
# -----------------------------------------------------------------------------
# $(1) run, $(2) task. The task's folder holds the sby log and its status,
# and a run that leaves no status counts as an error.
formal_task = start=$$(date +%s); \
  FORMAL_COPY=$(abspath $(FORMAL_DIR))/$(1)/copies $(FORMAL_SBY) -f -d $(FORMAL_DIR)/$(1)/$(2) \
    $(FORMAL_HERE)/$(1).sby $(2) > $(FORMAL_DIR)/$(1)/$(2).log 2>&1; \
  seconds=$$(( $$(date +%s) - start )); \
  status=$$(cut -d ' ' -f 1 $(FORMAL_DIR)/$(1)/$(2)/status 2>/dev/null || echo ERROR)

.PHONY: formal formal-bad formal-mutants

# -----------------------------------------------------------------------------
# Proofs
# -----------------------------------------------------------------------------
formal:
	@mkdir -p $(FORMAL_DIR)
	@failed=0; \
	$(foreach run,$(FORMAL_RUNS),mkdir -p $(FORMAL_DIR)/$(run); $(call formal_task,$(run),prove); \
	  printf 'formal: %-11s %-8s %5d s\n' $(run) $$status $$seconds; \
	  [ "$$status" = PASS ] || failed=$$((failed + 1));) \
	echo "formal: $$(( $(words $(FORMAL_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# -----------------------------------------------------------------------------
# Bad copies and mutants
# -----------------------------------------------------------------------------
# A bad run keeps the labelled property alone and must end on a trace that
# breaks it. A mutant run repeats the proof on the survivor, which differs
# from the RTL only where the condition fails, so it must pass.
formal-bad: $(FORMAL_COPIES)
	@failed=0; \
	$(foreach run,$(FORMAL_RUNS),$(call formal_task,$(run),bad); \
	  step=$$(sed -n 's/.*failed assertion $(run)\.$(run) .* step \([0-9]*\)$$/\1/p' $(FORMAL_DIR)/$(run)/bad.log | head -1); \
	  if [ "$$status" = FAIL ] && [ -n "$$step" ]; then \
	    printf 'formal-bad: %-11s FAIL     %5d s  (fails at step %d)\n' $(run) $$seconds $$step; \
	  else \
	    printf 'formal-bad: %-11s %-8s %5d s  (must fail on %s)\n' $(run) $$status $$seconds $(run); \
	    failed=$$((failed + 1)); fi;) \
	echo "formal-bad: $$(( $(words $(FORMAL_RUNS)) - failed )) failed as they must, $$failed did not"; \
	test $$failed -eq 0

formal-mutants: $(FORMAL_COPIES)
	@failed=0; \
	$(foreach run,$(FORMAL_RUNS),$(call formal_task,$(run),mutant); \
	  printf 'formal-mutants: %-11s %-8s %5d s\n' $(run) $$status $$seconds; \
	  [ "$$status" = PASS ] || failed=$$((failed + 1));) \
	echo "formal-mutants: $$(( $(words $(FORMAL_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# -----------------------------------------------------------------------------
# Count write queue for any start spacing
# -----------------------------------------------------------------------------
# The proof and a cover of a close start run on rtl/. The run launch_bad
# models the coder's launch without the count-write term and must end on a
# trace that breaks one of the labelled properties.
# $(1) task. A run that leaves no status counts as an error.
queue_task = start=$$(date +%s); \
  $(FORMAL_SBY) -f -d $(FORMAL_DIR)/count_queue/$(1) $(FORMAL_HERE)/count_queue.sby $(1) \
    > $(FORMAL_DIR)/count_queue/$(1).log 2>&1; \
  seconds=$$(( $$(date +%s) - start )); \
  status=$$(cut -d ' ' -f 1 $(FORMAL_DIR)/count_queue/$(1)/status 2>/dev/null || echo ERROR)

.PHONY: formal-queue

formal-queue:
	@mkdir -p $(FORMAL_DIR)/count_queue
	@failed=0; \
	$(call queue_task,prove); \
	printf 'formal-queue: %-12s %-8s %5d s\n' prove $$status $$seconds; \
	[ "$$status" = PASS ] || failed=$$((failed + 1)); \
	$(call queue_task,close_start); \
	step=$$(sed -n 's/.*reached cover statement count_queue\.close_start .* step \([0-9]*\)$$/\1/p' $(FORMAL_DIR)/count_queue/close_start.log | head -1); \
	if [ "$$status" = PASS ] && [ -n "$$step" ]; then \
	  printf 'formal-queue: %-12s PASS     %5d s  (reached at step %d)\n' close_start $$seconds $$step; \
	else \
	  printf 'formal-queue: %-12s %-8s %5d s  (not reached)\n' close_start $$status $$seconds; \
	  failed=$$((failed + 1)); fi; \
	$(call queue_task,launch_bad); \
	failure=$$(sed -n 's/.*failed assertion count_queue\.\([a-z_]*\) .* step \([0-9]*\)$$/\1 at step \2/p' $(FORMAL_DIR)/count_queue/launch_bad.log | head -1); \
	if [ "$$status" = FAIL ] && [ -n "$$failure" ]; then \
	  printf 'formal-queue: %-12s FAIL     %5d s  (%s, as it must)\n' launch_bad $$seconds "$$failure"; \
	else \
	  printf 'formal-queue: %-12s %-8s %5d s  (must fail)\n' launch_bad $$status $$seconds; \
	  failed=$$((failed + 1)); fi; \
	echo "formal-queue: $$(( 3 - failed )) of 3 as they must"; \
	test $$failed -eq 0
