# =============================================================================
# handoff.mk    Hand-off package and abstract check
# =============================================================================

HANDOFF_DIR  ?= build/handoff
HANDOFF_RUN  ?= local
HANDOFF_WORK  = $(HANDOFF_DIR)-work

# -----------------------------------------------------------------------------
# Abstract check
# -----------------------------------------------------------------------------
# The abstract of make views against the routed DEF: die size, every pin's
# layer and shapes, and an obstruction over each routing layer in use.
ABSTRACT       = $(VIEWS_DIR)/$(DESIGN_TOP).lef
ABSTRACT_CHECK = python3 flow/handoff/abstract_check.py --def $(FLOW_DIR)/6_final.def --top $(DESIGN_TOP) \
                 $(addprefix --lef ,$(GDS_LEFS))

abstract-check: $(ABSTRACT) $(FLOW_DIR)/6_final.odb
	@mkdir -p $(HANDOFF_WORK)
	@$(ABSTRACT_CHECK) --abstract $(ABSTRACT) 2>&1 | tee $(HANDOFF_WORK)/abstract_check.log

# The spoiled copy is one placement site wider, has the pin moved by one
# track and lacks the obstruction of one layer. Each of the three must fail.
ABSTRACT_BAD_PIN   := axi_araddr[0]
ABSTRACT_BAD_LAYER := M3
ABSTRACT_BAD_GROW  := 0.054
ABSTRACT_BAD_ITEMS := die pins obstructions

abstract-check-bad: $(ABSTRACT) $(FLOW_DIR)/6_final.odb
	@mkdir -p $(HANDOFF_WORK)
	python3 flow/handoff/spoil_abstract.py --abstract $(ABSTRACT) --tech $(firstword $(GDS_LEFS)) \
	  --pin '$(ABSTRACT_BAD_PIN)' --drop $(ABSTRACT_BAD_LAYER) --grow $(ABSTRACT_BAD_GROW) \
	  --out $(HANDOFF_WORK)/bad.lef
	@log=$(HANDOFF_WORK)/abstract_check_bad.log; \
	if $(ABSTRACT_CHECK) --abstract $(HANDOFF_WORK)/bad.lef > $$log 2>&1; then \
	  cat $$log; echo "abstract-check-bad: the check passed a spoiled abstract"; exit 1; \
	fi; \
	cat $$log; missed=""; \
	for item in $(ABSTRACT_BAD_ITEMS); do \
	  grep -q "^FAIL  abstract:$$item " $$log || missed="$$missed $$item"; \
	done; \
	if [ -n "$$missed" ]; then echo "abstract-check-bad: no failure on$$missed"; exit 1; fi; \
	echo "abstract-check-bad: the check failed on every spoiled item, as it must"

# -----------------------------------------------------------------------------
# Package
# -----------------------------------------------------------------------------
HANDOFF_VIEWS := $(notdir $(VIEW_LIBS) $(VIEW_SDCS) $(ABSTRACT) $(VIEW_COPIES))
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS) offsets.rst notes.rst)

# The extraction rules of flow/final.tcl, whose single model lets one SPEF
# serve every corner. The manifest stops on rules with more models.
HANDOFF_RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)): $(HANDOFF_DIR)/%: $(VIEWS_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/notes.rst: flow/handoff/notes.rst
	@mkdir -p $(@D)
	cp $< $@

# The table of make offset-table, written into the package and not into the
# flow folder.
$(HANDOFF_DIR)/offsets.rst: $(CHECK_DB) $(CHECK_SCHEDULE) flow/checks/offset_table.tcl
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory offset-table OFFSET_TABLE=$@ CHECK_DIR=$(HANDOFF_WORK)/offsets THREADS=$(THREADS)

$(HANDOFF_DIR)/offsets.rst: THREADS := 2

# Rewritten on every call, because the commit, the state of the tree and the
# run name change without any file of the package changing.
$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_FILES) abstract-check flow/handoff/manifest.py FORCE
	python3 flow/handoff/manifest.py --dir $(HANDOFF_DIR) --top $(DESIGN_TOP) --run '$(HANDOFF_RUN)' \
	  --corners '$(VIEW_CORNERS)' --modes '$(VIEW_MODES)' --rules $(HANDOFF_RC_RULES) \
	  --offsets runs/offsets.rst --checks $(HANDOFF_WORK)/abstract_check.log --out $@

handoff: $(HANDOFF_DIR)/MANIFEST.txt

.PHONY: handoff abstract-check abstract-check-bad
