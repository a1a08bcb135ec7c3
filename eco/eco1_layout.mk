# -----------------------------------------------------------------------------
# eco1_layout.mk  Station-move ECO from gate patch to final files
# -----------------------------------------------------------------------------

# Read after eco1.mk, whose ECO1_DIR it shares. The start database is the
# release's final one; every output goes to ECO1_DIR.
ECO1_SOURCE_DB     ?= $(BLOCK_DIR)/final/$(BLOCK).odb
ECO1_SOURCE_CHAINS ?= $(BLOCK_DIR)/4_scan_chains.txt
ECO1_PATCH_DIR     := $(ECO1_DIR)/patch
ECO1_PATCH_V       := $(ECO1_PATCH_DIR)/station_moves_patch.v
ECO1_THREADS       ?= 3
# The route's attempts peaked at 34 GB at eight threads, little of it per thread
ECO1_ROUTE_THREADS ?= 11
ECO1_FINAL_DIR     := $(ECO1_DIR)/final
ECO1_SIM_NETLIST   ?= $(ECO1_FINAL_DIR)/$(BLOCK).v

.PHONY: eco1_patch eco1_layout eco1_route eco1_final eco1_scan_shift eco1_scan_shift_bad eco1_four_state \
        eco1_four_state_bad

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
                      flow/supplies.tcl $(sort $(wildcard constraints/*.sdc)) $(DONT_USE)

$(ECO1_DIR)/stamps/layout: $(ECO1_LAYOUT_INPUTS) FORCE
	$(call stamp,$(PLATFORM_DIR) $(ECO1_THREADS))

$(ECO1_DIR)/eco1.odb $(ECO1_DIR)/eco1.v $(ECO1_DIR)/4_scan_chains.txt $(ECO1_DIR)/eco1_changed_nets.txt \
$(ECO1_DIR)/eco1_taps.txt &: $(ECO1_DIR)/stamps/layout
	@mkdir -p $(ECO1_DIR)/logs
	ECO1_SOURCE_DB=$(ECO1_SOURCE_DB) ECO1_SOURCE_CHAINS=$(ECO1_SOURCE_CHAINS) ECO1_BLOCK_DIR=$(ECO1_DIR) \
	    ECO1_PATCH=$(ECO1_PATCH_V) NUM_THREADS=$(ECO1_THREADS) \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(ECO1_THREADS) flow/eco1.tcl \
	    2>&1 | tee $(ECO1_DIR)/logs/eco1.log

eco1_layout: $(ECO1_DIR)/eco1.odb

# =============================================================================
# Route of the changed nets
# =============================================================================

# Every other wire is kept. The stage makes up to ten attempts, each a
# route in a scratch session, then an import and a check_drc on the ECO
# database; what an attempt learns (kept nets to release, pins without
# access point, routing blockages) goes into the next. A fresh run starts
# from eco/eco1_route_learned.txt when it exists. See the head of
# flow/eco1_route.tcl.
ECO1_ROUTE_INPUTS := $(ECO1_DIR)/eco1.odb $(ECO1_DIR)/eco1_changed_nets.txt flow/eco1_route.tcl flow/kit.tcl \
                     flow/site_gaps.tcl flow/fillers.tcl flow/supplies.tcl \
                     $(wildcard eco/eco1_route_learned.txt)

$(ECO1_DIR)/stamps/route: $(ECO1_ROUTE_INPUTS) FORCE
	$(call stamp,$(PLATFORM_DIR) $(ECO1_ROUTE_THREADS))

$(ECO1_DIR)/7_eco.odb: $(ECO1_DIR)/stamps/route
	@mkdir -p $(ECO1_DIR)/logs
	ECO1_BLOCK_DIR=$(ECO1_DIR) NUM_THREADS=$(ECO1_ROUTE_THREADS) \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(ECO1_ROUTE_THREADS) flow/eco1_route.tcl \
	    2>&1 | tee $(ECO1_DIR)/logs/7_eco.log

eco1_route: $(ECO1_DIR)/7_eco.odb

# =============================================================================
# Extraction, flavour swaps and final files
# =============================================================================

# The release's extraction and final ECO, pointed at the level's folder by
# BLOCK_DIR. The final ECO writes 8_eco_final.odb and final/.
ECO1_FINAL_INPUTS := $(ECO1_DIR)/7_eco.odb $(TIMED_INPUTS) flow/extract.tcl flow/eco_final.tcl \
                     flow/fillers.tcl flow/outputs.tcl flow/supplies.tcl scripts/layout_picture.py

$(ECO1_DIR)/stamps/final: $(ECO1_FINAL_INPUTS) FORCE
	$(call stamp,$(PLATFORM_DIR) $(ECO1_ROUTE_THREADS))

$(ECO1_DIR)/8_eco_final.odb $(ECO1_FINAL_DIR)/$(BLOCK).v &: $(ECO1_DIR)/stamps/final
	@mkdir -p $(ECO1_DIR)/logs
	ODB=$(ECO1_DIR)/7_eco.odb SPEF_PREFIX=$(ECO1_DIR)/7_eco NUM_THREADS=$(ECO1_ROUTE_THREADS) \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(ECO1_ROUTE_THREADS) flow/extract.tcl \
	    2>&1 | tee $(ECO1_DIR)/logs/7_eco_extract.log
	BLOCK_DIR=$(ECO1_DIR) NUM_THREADS=$(ECO1_ROUTE_THREADS) \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(ECO1_ROUTE_THREADS) flow/eco_final.tcl \
	    2>&1 | tee $(ECO1_DIR)/logs/8_eco_final.log
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $(ECO1_FINAL_DIR)/$(BLOCK).def $(ECO1_FINAL_DIR)/$(BLOCK).png

eco1_final: $(ECO1_DIR)/8_eco_final.odb

# =============================================================================
# Scan shift and four-state simulations
# =============================================================================

# On the level's final netlist, or with ECO1_SIM_NETLIST set to eco1.v in
# ECO1_DIR, on the patched netlist before the route.
eco1_scan_shift: $(ECO1_SIM_NETLIST)
	python3 scripts/scan_shift_sim.py --netlist $(ECO1_SIM_NETLIST) --chains $(ECO1_DIR)/4_scan_chains.txt \
	    --out $(ECO1_DIR)/scan_shift

eco1_scan_shift_bad: $(ECO1_SIM_NETLIST)
	! python3 scripts/scan_shift_sim.py --spoiled --netlist $(ECO1_SIM_NETLIST) \
	    --chains $(ECO1_DIR)/4_scan_chains.txt --out $(ECO1_DIR)/scan_shift_bad

eco1_four_state: $(ECO1_SIM_NETLIST)
	python3 scripts/four_state_sim.py --netlist $(ECO1_SIM_NETLIST) --out $(ECO1_DIR)/four_state

eco1_four_state_bad: $(ECO1_SIM_NETLIST)
	! python3 scripts/four_state_sim.py --spoiled --netlist $(ECO1_SIM_NETLIST) --out $(ECO1_DIR)/four_state_bad
