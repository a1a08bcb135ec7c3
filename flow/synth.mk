# ----------------------------------------------------------------------------
# synth.mk  Cell list, synthesis and cell check targets
# ----------------------------------------------------------------------------
NUM_CORES  ?= 4
PYTHON     ?= python3
FLOW_HOME  ?= /opt/orfs/flow

CELLS_DIR   = build/cells
SYNTH_DIR   = build/eoib_slice/synth
SYNTH_RTL   = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SDC   = $(wildcard constraints/*.sdc)

# ============================================================================
# Approved cells
# ============================================================================
$(CELLS_DIR)/dont_use.txt $(CELLS_DIR)/cells.json $(CELLS_DIR)/clock_cells.txt &: scripts/approved_cells.py
	$(PYTHON) scripts/approved_cells.py --out $(CELLS_DIR)

.PHONY: cells
cells: $(CELLS_DIR)/dont_use.txt

# ============================================================================
# Synthesis
# ============================================================================
# ORFS runs from here so that the SDC finds its shared file. The platform
# sets DONT_USE_CELLS itself, so the list goes on the command line.
SYNTH_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(NUM_CORES) \
	WORK_HOME=$(CURDIR)/build/eoib_slice \
	RESULTS_DIR=$(CURDIR)/$(SYNTH_DIR) \
	LOG_DIR=$(CURDIR)/$(SYNTH_DIR)/logs \
	REPORTS_DIR=$(CURDIR)/$(SYNTH_DIR)/reports \
	OBJECTS_DIR=$(CURDIR)/$(SYNTH_DIR)/objects \
	DONT_USE_CELLS="$(shell cat $(CELLS_DIR)/dont_use.txt)"

$(SYNTH_DIR)/1_synth.v: $(SYNTH_RTL) $(SYNTH_SDC) flow/config.mk flow/synth.mk $(CELLS_DIR)/dont_use.txt
	$(SYNTH_FLOW) clean_synth
	$(SYNTH_FLOW) synth
	cp $(SYNTH_DIR)/1_2_yosys.v $@

.PHONY: synth
synth: $(SYNTH_DIR)/1_synth.v

# ============================================================================
# Cell check
# ============================================================================
.PHONY: check-cells
check-cells: $(SYNTH_DIR)/1_synth.v $(CELLS_DIR)/cells.json
	$(PYTHON) scripts/check_cells.py --netlist $< --report $(SYNTH_DIR)/cells.rpt

# The bad case must fail on exactly its three faults
.PHONY: check-cells-bad
check-cells-bad: $(CELLS_DIR)/cells.json
	$(PYTHON) scripts/check_cells.py --netlist tests/cases/bad_cells.v \
		> $(CELLS_DIR)/bad_cells.rpt; test $$? -eq 1
	grep -q "fractional drive: 1" $(CELLS_DIR)/bad_cells.rpt
	grep -q "AND-OR/OR-AND with 9 inputs: 1" $(CELLS_DIR)/bad_cells.rpt
	grep -q "SLVT cell on a clock net: 1" $(CELLS_DIR)/bad_cells.rpt
	@echo "bad_cells.v fails as expected"

# ============================================================================
# Timing of the netlist
# ============================================================================
$(SYNTH_DIR)/timing_%.rpt: $(SYNTH_DIR)/1_synth.v constraints/eoib_slice_%.sdc flow/synth_timing.tcl
	NETLIST=$< MODE_SDC=constraints/eoib_slice_$*.sdc \
		sta -no_init -no_splash -threads $(NUM_CORES) -exit flow/synth_timing.tcl > $@ 2>&1
	! grep -q "^Error" $@

.PHONY: synth-timing
synth-timing: $(SYNTH_DIR)/timing_func.rpt $(SYNTH_DIR)/timing_shift.rpt
