# =============================================================================
# handoff.mk    Hand-off package and the checks of its files
# =============================================================================

HANDOFF_DIR  ?= build/handoff
HANDOFF_RUN  ?= local
HANDOFF_WORK  = $(HANDOFF_DIR)-work

# -----------------------------------------------------------------------------
# Abstract check
# -----------------------------------------------------------------------------
# The abstract of make views against the routed DEF: die size, every pin's
# layer and shapes, and every shape of a routing layer in use under the
# obstructions and pins of its layer.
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
# Abstract in a routed test top
# -----------------------------------------------------------------------------
# The abstract is placed as a macro in a die larger by ABSTRACT_ROUTE_MARGIN
# on each side, and each signal pin is routed from a top pin on the die edge
# that faces it, ABSTRACT_ROUTE_JOG further along the edge. The check passes
# only if every net reaches its block pin in metal, the router reports no
# violation, and no obstruction lies over a pin or in front of it. The
# margin is twice 8.64 um, a multiple of every track pitch and of M2's row
# pattern, so that the block's tracks lie on the top's.
ABSTRACT_ROUTE_MARGIN := 17.28
ABSTRACT_ROUTE_JOG    := 1.0
ABSTRACT_ROUTE_DIR    := $(HANDOFF_WORK)/route

# $(1) abstract, $(2) folder, $(3) target. A session that fails leaves no
# routed DEF, and the check then fails on reading it.
define route_abstract
	@rm -rf $(2)
	@mkdir -p $(2)
	@start=$$(date +%s); \
	env ROUTE_ABSTRACT=$(1) ROUTE_DIR=$(2) ROUTE_MARGIN=$(ABSTRACT_ROUTE_MARGIN) ROUTE_JOG=$(ABSTRACT_ROUTE_JOG) \
	  ROUTE_LAYERS=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) $(PNR_RUN) flow/handoff/abstract_route.tcl \
	  > $(2)/route.log 2>&1; \
	router=$$?; \
	python3 flow/handoff/abstract_route_check.py --abstract $(1) --tech $(firstword $(GDS_LEFS)) \
	  --top $(DESIGN_TOP) --def $(2)/route_top.def --nets $(2)/route_nets.tsv --drc $(2)/route_drc.rpt \
	  --status $$router > $(2)/check.log 2>&1; \
	echo $$? > $(2)/check.status; \
	echo "$(3): $$(( $$(date +%s) - start )) s" >> $(2)/check.log
endef

abstract-route-check: $(ABSTRACT) flow/handoff/abstract_route.tcl flow/handoff/abstract_route_check.py
	$(call route_abstract,$(ABSTRACT),$(ABSTRACT_ROUTE_DIR),$@)
	@cat $(ABSTRACT_ROUTE_DIR)/check.log; exit $$(cat $(ABSTRACT_ROUTE_DIR)/check.status)

# The spoiled copy has an obstruction over one pin of each pin layer, which
# reaches as far past the edge as the grid's M5 straps. Both pins must be
# named in the failure, with router violations and blocked access.
ABSTRACT_ROUTE_BAD_PINS  := axi_araddr[0] clk_vin
ABSTRACT_ROUTE_BAD_REACH := 0.023

abstract-route-check-bad: $(ABSTRACT) flow/handoff/abstract_route.tcl flow/handoff/abstract_route_check.py
	@mkdir -p $(HANDOFF_WORK)
	python3 flow/handoff/cover_pins.py --abstract $(ABSTRACT) --pins '$(ABSTRACT_ROUTE_BAD_PINS)' \
	  --reach $(ABSTRACT_ROUTE_BAD_REACH) --out $(HANDOFF_WORK)/route_bad.lef
	$(call route_abstract,$(HANDOFF_WORK)/route_bad.lef,$(ABSTRACT_ROUTE_DIR)-bad,$@)
	@log=$(ABSTRACT_ROUTE_DIR)-bad/check.log; cat $$log; \
	if [ "$$(cat $(ABSTRACT_ROUTE_DIR)-bad/check.status)" = 0 ]; then \
	  echo "abstract-route-check-bad: the check passed an abstract with covered pins"; exit 1; \
	fi; \
	missed=""; \
	for pin in $(foreach pin,$(ABSTRACT_ROUTE_BAD_PINS),'$(pin)'); do \
	  grep -qF -- "  $$pin (" $$log || missed="$$missed $$pin"; \
	done; \
	for item in drc access; do \
	  grep -q "^FAIL  route:$$item " $$log || missed="$$missed route:$$item"; \
	done; \
	if [ -n "$$missed" ]; then echo "abstract-route-check-bad: no failure on$$missed"; exit 1; fi; \
	echo "abstract-route-check-bad: the check failed on both covered pins, as it must"

abstract-route-check abstract-route-check-bad: THREADS := 2

# The abstract is written with windows at the pins (flow/handoff/pin_access.tcl).
$(ABSTRACT): flow/handoff/pin_access.tcl

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# The chains are traced through the routed database from each scan_in to its
# scan_out, and the STIL file is written only where that order is the order
# of the stitch record of placement. In the shift mode the reset ports are
# held at 1 and the functional clocks at 0 (integration notes, section 5.2).
# The test setup holds the resets low for the longest minimum reset length,
# rst_core_n's 1,024 cycles (specification, section 10.3).
STIL_WORK         := $(HANDOFF_WORK)/scan
STIL_TRACE        := $(STIL_WORK)/chains.trace
STIL_FILE         := $(HANDOFF_DIR)/$(DESIGN_TOP).stil
STIL_RESETS       := rst_core_n rst_vin_n rst_reg_n axi_aresetn
STIL_CLOCKS       := clk_core clk_vin clk_reg
STIL_SETUP_CYCLES := 1024

$(STIL_TRACE): $(FLOW_DIR)/6_final.odb flow/handoff/scan_trace.tcl
	@mkdir -p $(@D)
	env SCAN_DB=$(FLOW_DIR)/6_final.odb SCAN_TRACE=$@ $(PNR_RUN) flow/handoff/scan_trace.tcl \
	  > $(STIL_WORK)/trace.log 2>&1 || { tail -20 $(STIL_WORK)/trace.log; exit 1; }
	@tail -1 $(STIL_WORK)/trace.log

$(STIL_TRACE): THREADS := 2

$(STIL_FILE): $(STIL_TRACE) $(FLOW_DIR)/3_place.chains $(SDC_SHIFT) flow/handoff/write_stil.py
	@mkdir -p $(@D)
	python3 flow/handoff/write_stil.py --trace $(STIL_TRACE) --record $(FLOW_DIR)/3_place.chains \
	  --sdc $(SDC_SHIFT) --top $(DESIGN_TOP) --resets '$(STIL_RESETS)' --clocks '$(STIL_CLOCKS)' \
	  --setup-cycles $(STIL_SETUP_CYCLES) --out $@

# The STIL file held to the database, chain by chain: ports, length,
# polarity, scan enable, clock and every cell in order.
STIL_CHECK = python3 flow/handoff/stil_check.py --trace $(STIL_TRACE) --sdc $(SDC_SHIFT)

stil-check: $(STIL_FILE) $(STIL_TRACE) flow/handoff/stil_check.py
	@mkdir -p $(HANDOFF_WORK)
	@start=$$(date +%s); \
	$(STIL_CHECK) --stil $(STIL_FILE) > $(HANDOFF_WORK)/stil_check.log 2>&1; \
	status=$$?; \
	echo "stil-check: $$(( $$(date +%s) - start )) s" >> $(HANDOFF_WORK)/stil_check.log; \
	cat $(HANDOFF_WORK)/stil_check.log; exit $$status

# The spoiled copy swaps two neighbouring cells of one chain, which keeps
# its length and its set of cells.
STIL_BAD_SCAN_IN  := scan_in[5]
STIL_BAD_POSITION := 100

stil-check-bad: $(STIL_FILE) $(STIL_TRACE) flow/handoff/stil_check.py
	@mkdir -p $(STIL_WORK)
	python3 flow/handoff/spoil_stil.py --stil $(STIL_FILE) --scan-in '$(STIL_BAD_SCAN_IN)' \
	  --position $(STIL_BAD_POSITION) --out $(STIL_WORK)/bad.stil
	@log=$(HANDOFF_WORK)/stil_check_bad.log; \
	if $(STIL_CHECK) --stil $(STIL_WORK)/bad.stil > $$log 2>&1; then \
	  cat $$log; echo "stil-check-bad: the check passed a spoiled STIL file"; exit 1; \
	fi; \
	cat $$log; \
	if ! grep -q "^FAIL  stil:chains " $$log || ! grep -qF ": cell $(STIL_BAD_POSITION) is " $$log; then \
	  echo "stil-check-bad: no failure on the swapped cells"; exit 1; \
	fi; \
	echo "stil-check-bad: the check failed on the swapped cells, as it must"

# -----------------------------------------------------------------------------
# Package
# -----------------------------------------------------------------------------
HANDOFF_VIEWS := $(notdir $(VIEW_LIBS) $(VIEW_SDCS) $(ABSTRACT) $(VIEW_COPIES))
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS) offsets.rst notes.rst) $(STIL_FILE)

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

# The committed table that the package's table is compared with
OFFSETS_COMMITTED ?= runs/offsets.rst

# Rewritten on every call, because the commit, the state of the tree and the
# run name change without any file of the package changing.
$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_FILES) abstract-check abstract-route-check stil-check \
                              flow/handoff/manifest.py FORCE
	python3 flow/handoff/manifest.py --dir $(HANDOFF_DIR) --top $(DESIGN_TOP) --run '$(HANDOFF_RUN)' \
	  --corners '$(VIEW_CORNERS)' --modes '$(VIEW_MODES)' --rules $(HANDOFF_RC_RULES) --offsets $(OFFSETS_COMMITTED) \
	  --check 'Abstract against the routed layout' $(HANDOFF_WORK)/abstract_check.log \
	  --check 'Abstract in a routed test top' $(ABSTRACT_ROUTE_DIR)/check.log \
	  --check 'STIL file against the routed database' $(HANDOFF_WORK)/stil_check.log --out $@

handoff: $(HANDOFF_DIR)/MANIFEST.txt

.PHONY: handoff abstract-check abstract-check-bad abstract-route-check abstract-route-check-bad stil-check \
        stil-check-bad
