# -----------------------------------------------------------------------------
# eco1_signoff.mk  Views and sign-off of the station-move ECO level
# -----------------------------------------------------------------------------

# Read after eco1.mk and eco1_layout.mk. The level's final database is
# $(ECO1_DIR)/final, written by the eco1_final stage.
ECO1_FINAL       := $(ECO1_DIR)/final
ECO1_FINAL_ODB   := $(ECO1_DIR)/8_eco_final.odb
ECO1_CHAINS      := $(ECO1_DIR)/4_scan_chains.txt
ECO1_OWN_DIR     := build/own_eco1
ECO1_VIEWS_DIR   := $(ECO1_DIR)/views
ECO1_READBACK    := $(ECO1_DIR)/readback
ECO1_VIEW_INPUTS := $(ECO1_FINAL_ODB) flow/views.tcl $(TIMED_INPUTS)
ECO1_VIEW_LIBS   := $(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS_DIR)/$(BLOCK)_$(corner).lib)
ECO1_EARLY_LIBS  := $(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS_DIR)/$(BLOCK)_$(corner)_early.lib)

.PHONY: eco1_views eco1_readback eco1_readback_bad eco1_signoff_run eco1_own eco1_signoff

# =============================================================================
# Hand-off views
# =============================================================================

# The release's view sessions, pointed at the level's folder
define eco1_view_session
	@mkdir -p $(ECO1_DIR)/logs $(ECO1_VIEWS_DIR)
	BLOCK_DIR=$(ECO1_DIR) VIEW=$(1) NUM_THREADS=$(VIEW_THREADS) $(OPENROAD) -no_init -no_splash -exit \
	    -threads $(VIEW_THREADS) flow/views.tcl 2>&1 | tee $(ECO1_DIR)/logs/views_$(1).log
endef

$(ECO1_VIEW_LIBS): $(ECO1_VIEWS_DIR)/$(BLOCK)_%.lib: $(ECO1_VIEW_INPUTS)
	$(call eco1_view_session,$*)

$(ECO1_EARLY_LIBS): $(ECO1_VIEWS_DIR)/$(BLOCK)_%_early.lib: $(ECO1_VIEWS_DIR)/$(BLOCK)_%.lib scripts/early_view.py
	python3 scripts/early_view.py --model $< --figures $(ECO1_DIR)/view_figures/$(BLOCK)_$*_outputs.tsv \
	    --library-name $(BLOCK)_$*_early --out $@

$(ECO1_VIEWS_DIR)/$(BLOCK)_%.sdc: $(ECO1_VIEW_INPUTS)
	$(call eco1_view_session,$*)

$(ECO1_VIEWS_DIR)/$(BLOCK).lef: $(ECO1_VIEW_INPUTS)
	$(call eco1_view_session,abstract)

eco1_views: $(ECO1_VIEW_LIBS) $(ECO1_EARLY_LIBS) $(ECO1_VIEWS_DIR)/$(BLOCK)_func.sdc \
            $(ECO1_VIEWS_DIR)/$(BLOCK)_shift.sdc $(ECO1_VIEWS_DIR)/$(BLOCK).lef
	cd $(ECO1_VIEWS_DIR) && ls -l $(VIEW_FILES)

eco1_readback: eco1_views
	@mkdir -p $(ECO1_READBACK)
	@status=0; python3 scripts/readback.py --final $(ECO1_FINAL) --views $(ECO1_VIEWS_DIR) --work $(ECO1_READBACK) \
	    --threads $(VIEW_THREADS) > $(ECO1_READBACK)/readback.log 2>&1 || status=$$?; \
	cat $(ECO1_READBACK)/readback.log; exit $$status

eco1_readback_bad: eco1_views
	@mkdir -p $(ECO1_READBACK)
	! python3 scripts/readback.py --spoiled --corners fast --final $(ECO1_FINAL) --views $(ECO1_VIEWS_DIR) \
	    --work $(ECO1_READBACK)/bad --threads $(VIEW_THREADS) > $(ECO1_READBACK)/bad.log 2>&1
	grep -q "^  miss: fast eth_rx_tready fall: .* later than the block" $(ECO1_READBACK)/bad.log
	grep -q "^readback: 1 of 1200 earliest output changes" $(ECO1_READBACK)/bad.log

# =============================================================================
# Sign-off
# =============================================================================

# The level's own checks: cells, chains, shift, four states and routing
# layers on its final layout, each with the spoiled input that must fail.
ECO1_OWN_STEPS := cells_final chains scan_shift scan_shift_bad four_state four_state_bad \
                  routing_layers routing_layers_bad

eco1_own_cells_final: $(ECO1_FINAL_ODB)
	@mkdir -p $(ECO1_OWN_DIR)
	python3 scripts/check_cells.py --odb $(ECO1_FINAL)/$(BLOCK).odb --report $(ECO1_OWN_DIR)/cells_final.rpt

# Chain order, clocks and balance: the floorplan check on the final layout,
# whose outline figures come from the release's synthesis as before
eco1_own_chains: $(ECO1_FINAL_ODB)
	ODB=$(ECO1_FINAL)/$(BLOCK).odb NETLIST=$(NETLIST) CHAINS=$(ECO1_CHAINS) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(ECO1_DIR)/logs/check_chains.log

eco1_own_scan_shift: $(ECO1_FINAL_ODB)
	python3 scripts/scan_shift_sim.py --netlist $(ECO1_FINAL)/$(BLOCK).v --chains $(ECO1_CHAINS) \
	    --out $(ECO1_OWN_DIR)/scan_shift

eco1_own_scan_shift_bad: $(ECO1_FINAL_ODB)
	! python3 scripts/scan_shift_sim.py --spoiled --netlist $(ECO1_FINAL)/$(BLOCK).v --chains $(ECO1_CHAINS) \
	    --out $(ECO1_OWN_DIR)/scan_shift_bad

eco1_own_four_state: $(ECO1_FINAL_ODB)
	python3 scripts/four_state_sim.py --netlist $(ECO1_FINAL)/$(BLOCK).v --out $(ECO1_OWN_DIR)/four_state

eco1_own_four_state_bad: $(ECO1_FINAL_ODB)
	! python3 scripts/four_state_sim.py --spoiled --netlist $(ECO1_FINAL)/$(BLOCK).v --out $(ECO1_OWN_DIR)/four_state_bad

eco1_own_routing_layers: $(ECO1_FINAL_ODB)
	ODB=$(ECO1_FINAL)/$(BLOCK).odb $(OPENROAD) -no_init -no_splash -exit scripts/check_routing_layers.tcl

eco1_own_routing_layers_bad: $(ECO1_FINAL_ODB)
	! ODB=$(ECO1_FINAL)/$(BLOCK).odb SPOIL=1 $(OPENROAD) -no_init -no_splash -exit scripts/check_routing_layers.tcl

.PHONY: $(addprefix eco1_own_,$(ECO1_OWN_STEPS))
eco1_own:
	@mkdir -p $(ECO1_OWN_DIR); passed=0; failed=0; missed=""; \
	for step in $(ECO1_OWN_STEPS); do \
	    echo "=== eco1 own: $$step"; \
	    if $(MAKE) --no-print-directory eco1_own_$$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed eco1 own checks:$$missed"; \
	echo "eco1 own: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

eco1_signoff_run: $(ECO1_FINAL_ODB) $(ECO1_REFERENCE) eco1_rtl eco1_tb
	signoff run signoff/$(ECO1).toml --record

# The level's stages, its sign-off run and its own checks. The release's
# final database must exist; make signoff builds it first.
eco1_signoff:
	@status=0; $(MAKE) --no-print-directory eco1_final || { echo "eco1_signoff: an ECO stage failed"; status=1; }; \
	$(MAKE) --no-print-directory eco1_signoff_run || status=1; \
	$(MAKE) --no-print-directory eco1_own || status=1; exit $$status
