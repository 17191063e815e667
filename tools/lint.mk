# =============================================================================
# lint.mk    Lint of the RTL, and the findings of lint and synthesis
# =============================================================================
# gatesyn lint reads the RTL under its rules for hand-written chip RTL, reads
# it again as tools that keep all logic do (--portable), and lists code that
# a simulator runs otherwise than synthesis builds it (cases) and code that
# simulators run unlike each other (unlike). tools/lint/findings.py then
# holds every warning to tools/lint/accepted.txt and wants both lists empty.
# The synthesis stage runs the same findings check on its own log.

LINT_DIR     := build/lint
LINT_CELLS   := tools/lint/cells.v
LINT_CHECK   := python3 tools/lint/findings.py
LINT_ALLOWED := tools/lint/accepted.txt

# $(1) folder, $(2) RTL files.
define lint_run
	@mkdir -p $(1)
	$(SYNTH) lint --top $(DESIGN_TOP) --ours $(LINT_CELLS) $(addprefix --ours ,$(wildcard macros/*.v)) \
	  --empty-blackboxes --rules chip --portable $(addprefix -I ,$(RTL_INCLUDES)) $(addprefix -D ,$(RTL_DEFINES)) \
	  --cases $(1)/cases.txt --lists $(1)/ $(2) > $(1)/lint.log 2>&1 || { tail -20 $(1)/lint.log; exit 1; }
	$(LINT_CHECK) $(LINT_ALLOWED) $(1)/lint.log $(1)/cases.txt $(1)/unlike.txt
endef

# Run after the synthesis stage on its log ($(1)). SOURCE_ROOT names the
# folder of patched copies, whose places count as the project's own.
SYNTH_FINDINGS = $(LINT_CHECK) --closing '^1_synth: [0-9]+ s$$' $(if $(SOURCE_ROOT),--strip $(SOURCE_ROOT)/) $(LINT_ALLOWED) $(1)

lint:
	$(call lint_run,$(LINT_DIR),$(RTL_FILES))

# The register block on a spoiled copy whose configuration read is a function
# that reads the registers from outside its arguments, in a continuous
# assignment. Lint and the synthesis stage must both fail on it.
LINT_BAD_DIR := build/lint-bad
LINT_BAD_RTL  = $(filter-out rtl/regs.v,$(RTL_FILES)) $(LINT_BAD_DIR)/regs.v
lint-bad:
	@mkdir -p $(LINT_BAD_DIR)
	sed -e 's/^  wire \[31:0\] config_word   = (config_index == CONFIG_FS_BASE) ? {fs_base, 15.d0} : {8.d0, config_read};/  function [23:0] spoiled_read;\n    input [3:0] index;\n    spoiled_read = (index == 4'"'"'d0) ? {22'"'"'d0, ctrl} : {12'"'"'d0, line_width};\n  endfunction\n\n  wire [31:0] config_word   = {8'"'"'d0, spoiled_read(config_index)};/' \
	  rtl/regs.v > $(LINT_BAD_DIR)/regs.v
	@if cmp -s rtl/regs.v $(LINT_BAD_DIR)/regs.v; then echo "lint-bad: the spoiled line was not found in rtl/regs.v"; exit 1; fi
	@if $(MAKE) --no-print-directory lint LINT_DIR=$(LINT_BAD_DIR)/lint RTL_FILES="$(LINT_BAD_RTL)" > $(LINT_BAD_DIR)/lint.out 2>&1; then \
	  echo "lint-bad: lint passed the spoiled rtl/regs.v"; exit 1; fi
	@grep -q 'SV-222.*ctrl is read inside a subroutine' $(LINT_BAD_DIR)/lint.out || { tail -5 $(LINT_BAD_DIR)/lint.out; echo "lint-bad: lint failed for another reason"; exit 1; }
	@echo "lint-bad: lint failed on the spoiled rtl/regs.v, as it must"
	@if $(MAKE) --no-print-directory $(LINT_BAD_DIR)/flow/1_synth.v FLOW_DIR=$(LINT_BAD_DIR)/flow RTL_FILES="$(LINT_BAD_RTL)" > $(LINT_BAD_DIR)/synth.out 2>&1; then \
	  echo "lint-bad: synthesis passed the spoiled rtl/regs.v"; exit 1; fi
	@grep -q 'findings: FAIL' $(LINT_BAD_DIR)/synth.out || { tail -5 $(LINT_BAD_DIR)/synth.out; echo "lint-bad: synthesis failed for another reason"; exit 1; }
	@echo "lint-bad: the synthesis stage failed on the spoiled rtl/regs.v, as it must"

.PHONY: lint lint-bad
