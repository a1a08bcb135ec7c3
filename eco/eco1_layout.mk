# -----------------------------------------------------------------------------
# eco1_layout.mk  Station-move gate patch on the released routed database
# -----------------------------------------------------------------------------

# Read after eco1.mk, whose ECO1_DIR it shares. The start database is the
# release's final one; every output goes to ECO1_DIR.
ECO1_SOURCE_DB     ?= $(BLOCK_DIR)/final/$(BLOCK).odb
ECO1_SOURCE_CHAINS ?= $(BLOCK_DIR)/4_scan_chains.txt
ECO1_PATCH_DIR     := $(ECO1_DIR)/patch
ECO1_PATCH_V       := $(ECO1_PATCH_DIR)/station_moves_patch.v
ECO1_THREADS       ?= 3
ECO1_ROUTE_DIR     := $(ECO1_DIR)/route

.PHONY: eco1_patch eco1_layout eco1_route eco1_scan_shift eco1_scan_shift_bad eco1_four_state eco1_four_state_bad

# =============================================================================
# Gate patch
# =============================================================================

$(ECO1_DIR)/stamps/patch: eco/station_moves_patch.v eco/station_moves_patch.tcl $(DONT_USE) FORCE
	$(call stamp,$(PLATFORM_DIR) $$(yosys -V))

$(ECO1_PATCH_V): $(ECO1_DIR)/stamps/patch
	@mkdir -p $(ECO1_PATCH_DIR)
	PATCH_DIR=$(ECO1_PATCH_DIR) yosys -c eco/station_moves_patch.tcl > $(ECO1_PATCH_DIR)/yosys.log 2>&1 \
	    || { tail -20 $(ECO1_PATCH_DIR)/yosys.log; exit 1; }

eco1_patch: $(ECO1_PATCH_V)

# =============================================================================
# Layout edit
# =============================================================================

ECO1_LAYOUT_INPUTS := $(ECO1_SOURCE_DB) $(basename $(ECO1_SOURCE_DB)).slow.spef \
                      $(basename $(ECO1_SOURCE_DB)).fast.spef $(ECO1_SOURCE_CHAINS) $(ECO1_PATCH_V) \
                      flow/eco1.tcl eco/patch_import.tcl flow/corners.tcl flow/approved.tcl flow/site_gaps.tcl \
                      flow/fillers.tcl flow/supplies.tcl $(sort $(wildcard constraints/*.sdc)) $(DONT_USE)

$(ECO1_DIR)/stamps/layout: $(ECO1_LAYOUT_INPUTS) FORCE
	$(call stamp,$(PLATFORM_DIR) $(ECO1_THREADS))

$(ECO1_DIR)/eco1.odb $(ECO1_DIR)/eco1.v $(ECO1_DIR)/4_scan_chains.txt $(ECO1_DIR)/eco1_changed_nets.txt &: \
        $(ECO1_DIR)/stamps/layout
	@mkdir -p $(ECO1_DIR)/logs
	ECO1_SOURCE_DB=$(ECO1_SOURCE_DB) ECO1_SOURCE_CHAINS=$(ECO1_SOURCE_CHAINS) ECO1_BLOCK_DIR=$(ECO1_DIR) \
	    ECO1_PATCH=$(ECO1_PATCH_V) NUM_THREADS=$(ECO1_THREADS) \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(ECO1_THREADS) flow/eco1.tcl \
	    2>&1 | tee $(ECO1_DIR)/logs/eco1.log

eco1_layout: $(ECO1_DIR)/eco1.odb

# =============================================================================
# Route of the changed nets
# =============================================================================

# Every other net is held as it was routed. The stage needs about 16 GB
# free; it is not part of eco1_layout.
eco1_route: $(ECO1_DIR)/eco1.odb
	@mkdir -p $(ECO1_ROUTE_DIR)
	ROUTE_INPUT=$(ECO1_DIR)/eco1.odb CHANGED_NETS=$(ECO1_DIR)/eco1_changed_nets.txt \
	    ROUTE_OUTPUT=$(ECO1_ROUTE_DIR) NUM_THREADS=$(ECO1_THREADS) \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(ECO1_THREADS) flow/route_changed.tcl \
	    2>&1 | tee $(ECO1_DIR)/logs/route_changed.log

# =============================================================================
# Scan shift and four-state simulations
# =============================================================================

eco1_scan_shift: $(ECO1_DIR)/eco1.v
	python3 scripts/scan_shift_sim.py --netlist $(ECO1_DIR)/eco1.v --chains $(ECO1_DIR)/4_scan_chains.txt \
	    --out $(ECO1_DIR)/scan_shift

eco1_scan_shift_bad: $(ECO1_DIR)/eco1.v
	! python3 scripts/scan_shift_sim.py --spoiled --netlist $(ECO1_DIR)/eco1.v \
	    --chains $(ECO1_DIR)/4_scan_chains.txt --out $(ECO1_DIR)/scan_shift_bad

eco1_four_state: $(ECO1_DIR)/eco1.v
	python3 scripts/four_state_sim.py --netlist $(ECO1_DIR)/eco1.v --out $(ECO1_DIR)/four_state

eco1_four_state_bad: $(ECO1_DIR)/eco1.v
	! python3 scripts/four_state_sim.py --spoiled --netlist $(ECO1_DIR)/eco1.v --out $(ECO1_DIR)/four_state_bad
