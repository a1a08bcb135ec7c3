# -----------------------------------------------------------------------------
# eco1.mk  Patched sources and synthesis of the station-move ECO
# -----------------------------------------------------------------------------

ECO1            := eoib_slice_eco1
ECO1_DIR        := build/$(ECO1)
ECO1_DESIGN     := eco/design_eco1.json
ECO1_RTL_PATCH  := eco/$(ECO1).rtl.patch
ECO1_TB_PATCH   := eco/$(ECO1).tb.patch
ECO1_SYNTH_DIR  := $(ECO1_DIR)/synth

ECO1_RTL        := $(patsubst %,$(ECO1_DIR)/%,$(sort $(wildcard rtl/*)))
ECO1_TB         := $(patsubst %,$(ECO1_DIR)/%,$(sort $(wildcard tb/*)))

# No fuzz, so every context line of a patch must match
ECO1_PATCH      := patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=-

.PHONY: eco1_rtl eco1_tb eco1_synth

# =============================================================================
# Patched copies
# =============================================================================

# The old copy is removed first and the new one is moved into place only once
# its patch has applied, so a failed patch leaves no copy behind.
$(ECO1_DIR)/stamps/rtl: $(sort $(wildcard rtl/*)) $(ECO1_RTL_PATCH) FORCE
	$(call stamp,$(ECO1_PATCH))

$(ECO1_RTL) &: $(ECO1_DIR)/stamps/rtl
	rm -rf $(ECO1_DIR)/rtl.new $(ECO1_DIR)/rtl
	mkdir -p $(ECO1_DIR)/rtl.new
	cp -r rtl $(ECO1_DIR)/rtl.new/rtl
	$(ECO1_PATCH) -d $(ECO1_DIR)/rtl.new < $(ECO1_RTL_PATCH)
	mv $(ECO1_DIR)/rtl.new/rtl $(ECO1_DIR)/rtl
	rmdir $(ECO1_DIR)/rtl.new

eco1_rtl: $(ECO1_RTL)

# The testbench patch is optional. The copy is then the release's bench.
$(ECO1_DIR)/stamps/tb: $(sort $(wildcard tb/*)) $(wildcard $(ECO1_TB_PATCH)) FORCE
	$(call stamp,$(ECO1_PATCH))

$(ECO1_TB) &: $(ECO1_DIR)/stamps/tb
	rm -rf $(ECO1_DIR)/tb.new $(ECO1_DIR)/tb
	mkdir -p $(ECO1_DIR)/tb.new
	cp -r tb $(ECO1_DIR)/tb.new/tb
	if [ -f $(ECO1_TB_PATCH) ]; then $(ECO1_PATCH) -d $(ECO1_DIR)/tb.new < $(ECO1_TB_PATCH); fi
	mv $(ECO1_DIR)/tb.new/tb $(ECO1_DIR)/tb
	rmdir $(ECO1_DIR)/tb.new

eco1_tb: $(ECO1_TB)

# =============================================================================
# Synthesis
# =============================================================================

# The release's ORFS run and cell list, pointed at the patched copy. Later
# settings on the command line win, so these override the release's folders.
ECO1_SYNTH_RTL  = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')
ECO1_SYNTH_FLOW = $(SYNTH_FLOW) \
	DESIGN_JSON=$(CURDIR)/$(ECO1_DESIGN) \
	VERILOG_INCLUDE_DIRS=$(CURDIR)/$(ECO1_DIR)/rtl \
	WORK_HOME=$(CURDIR)/$(ECO1_DIR) \
	RESULTS_DIR=$(CURDIR)/$(ECO1_SYNTH_DIR) \
	LOG_DIR=$(CURDIR)/$(ECO1_SYNTH_DIR)/logs \
	REPORTS_DIR=$(CURDIR)/$(ECO1_SYNTH_DIR)/reports \
	OBJECTS_DIR=$(CURDIR)/$(ECO1_SYNTH_DIR)/objects

$(ECO1_DIR)/stamps/synth: $(sort $(ECO1_RTL) $(ECO1_SYNTH_RTL)) $(ECO1_DESIGN) $(SYNTH_SDC) \
                          flow/config.mk flow/synth.mk $(CELLS_DIR)/dont_use.txt FORCE
	$(call stamp,$(FLOW_HOME))

$(ECO1_SYNTH_DIR)/1_synth.v: $(ECO1_DIR)/stamps/synth
	$(ECO1_SYNTH_FLOW) clean_synth
	$(ECO1_SYNTH_FLOW) synth
	cp $(ECO1_SYNTH_DIR)/1_2_yosys.v $@

eco1_synth: $(ECO1_SYNTH_DIR)/1_synth.v
