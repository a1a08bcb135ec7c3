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

.PHONY: eco1_rtl eco1_tb eco1_synth eco1_reference eco1_reference_bad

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

# =============================================================================
# Equivalence reference
# =============================================================================

# The release's synthesis with the layout's gate patch spliced in at the taps
# that the layout stage found, flops plain and without scan. The level's
# layout descends from it, so equivalence against it stays decidable where
# the resynthesis maps the untouched datapath afresh.
ECO1_REFERENCE       := $(ECO1_SYNTH_DIR)/1_synth_reference.v
ECO1_REFERENCE_TAPS  := $(ECO1_DIR)/eco1_taps.txt
ECO1_REFERENCE_PATCH := $(ECO1_DIR)/patch/station_moves_patch.v
ECO1_REFERENCE_BAD   := $(ECO1_DIR)/reference_bad
ECO1_SPLICE           = REFERENCE_NETLIST=$(NETLIST) REFERENCE_PATCH=$(ECO1_REFERENCE_PATCH) \
                        $(OPENROAD) -no_init -no_splash -exit eco/eco1_reference.tcl

$(ECO1_DIR)/stamps/reference: $(NETLIST) $(ECO1_REFERENCE_TAPS) $(ECO1_REFERENCE_PATCH) eco/eco1_reference.tcl \
                              eco/patch_import.tcl flow/kit.tcl FORCE
	$(call stamp,$(PLATFORM_DIR))

$(ECO1_REFERENCE): $(ECO1_DIR)/stamps/reference
	@mkdir -p $(@D) $(ECO1_DIR)/logs
	REFERENCE_TAPS=$(ECO1_REFERENCE_TAPS) REFERENCE_OUTPUT=$@ $(ECO1_SPLICE) 2>&1 | tee $(ECO1_DIR)/logs/eco1_reference.log

eco1_reference: $(ECO1_REFERENCE)

# A rewired pin given on another net of the netlist must stop the splice
eco1_reference_bad: $(NETLIST) $(ECO1_REFERENCE_TAPS) $(ECO1_REFERENCE_PATCH)
	@mkdir -p $(ECO1_REFERENCE_BAD)
	awk 'NR == FNR { if ($$1 == "found_n") other = $$2; next } \
	     $$1 == "rewire" && !done { $$3 = other; done = 1 } { print }' \
	    $(ECO1_REFERENCE_TAPS) $(ECO1_REFERENCE_TAPS) > $(ECO1_REFERENCE_BAD)/eco1_taps.txt
	! REFERENCE_TAPS=$(ECO1_REFERENCE_BAD)/eco1_taps.txt REFERENCE_OUTPUT=$(ECO1_REFERENCE_BAD)/1_synth_reference.v \
	    $(ECO1_SPLICE) > $(ECO1_REFERENCE_BAD)/splice.log 2>&1
	grep -q "^Error: .*ECO1 reference: .* is on .*, not " $(ECO1_REFERENCE_BAD)/splice.log
