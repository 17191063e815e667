# =============================================================================
# formal.mk    Count write queue proof for the changed coder
# =============================================================================
# Runs from the repository root: make -f eco/formal/formal.mk eco-formal

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ifeq ($(.DEFAULT_GOAL),)
.DEFAULT_GOAL := eco-formal
endif

ECO_RTL        ?= build/eco/src/rtl
ECO_FORMAL_DIR ?= build/eco/formal
ECO_FORMAL_SBY ?= sby

# -----------------------------------------------------------------------------
# One sby task
# -----------------------------------------------------------------------------
# $(1) task. A run that leaves no status counts as an error.
eco_formal_task = start=$$(date +%s); \
  ECO_RTL=$(abspath $(ECO_RTL)) $(ECO_FORMAL_SBY) -f -d $(ECO_FORMAL_DIR)/$(1) \
    eco/formal/count_queue.sby $(1) > $(ECO_FORMAL_DIR)/$(1).log 2>&1; \
  seconds=$$(( $$(date +%s) - start )); \
  status=$$(cut -d ' ' -f 1 $(ECO_FORMAL_DIR)/$(1)/status 2>/dev/null || echo ERROR)

.PHONY: eco-formal eco-formal-released

# -----------------------------------------------------------------------------
# Proof and cover on the changed RTL
# -----------------------------------------------------------------------------
# ECO_RTL must hold the changed coder_counts, or the proof would read the
# released one and fail for the wrong reason.
eco-formal:
	@grep -q 'counts_written' $(ECO_RTL)/coder_counts.v 2>/dev/null || \
	  { echo "eco-formal: $(ECO_RTL)/coder_counts.v has no counts_written"; exit 1; }
	@mkdir -p $(ECO_FORMAL_DIR)
	@failed=0; \
	$(call eco_formal_task,prove); \
	printf 'eco-formal: %-12s %-8s %5d s\n' prove $$status $$seconds; \
	[ "$$status" = PASS ] || failed=$$((failed + 1)); \
	$(call eco_formal_task,close_start); \
	step=$$(sed -n 's/.*reached cover statement count_queue\.close_start .* step \([0-9]*\)$$/\1/p' $(ECO_FORMAL_DIR)/close_start.log | head -1); \
	if [ "$$status" = PASS ] && [ -n "$$step" ]; then \
	  printf 'eco-formal: %-12s PASS     %5d s  (reached at step %d)\n' close_start $$seconds $$step; \
	else \
	  printf 'eco-formal: %-12s %-8s %5d s  (not reached)\n' close_start $$status $$seconds; \
	  failed=$$((failed + 1)); fi; \
	echo "eco-formal: $$(( 2 - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# -----------------------------------------------------------------------------
# Released RTL
# -----------------------------------------------------------------------------
# The same properties on rtl/ must end on a trace that breaks one of them.
eco-formal-released:
	@mkdir -p $(ECO_FORMAL_DIR)
	@$(call eco_formal_task,released); \
	failure=$$(sed -n 's/.*failed assertion count_queue\.\([a-z_]*\) .* step \([0-9]*\)$$/\1 at step \2/p' $(ECO_FORMAL_DIR)/released.log | head -1); \
	if [ "$$status" = FAIL ] && [ -n "$$failure" ]; then \
	  printf 'eco-formal-released: FAIL     %5d s  (%s)\n' $$seconds "$$failure"; \
	  echo "eco-formal-released: the released RTL failed, as it must"; \
	else \
	  printf 'eco-formal-released: %-8s %5d s\n' $$status $$seconds; \
	  echo "eco-formal-released: the released RTL did not fail"; exit 1; fi
