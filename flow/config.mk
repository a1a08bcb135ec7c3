# ----------------------------------------------------------------------------
# config.mk  ORFS settings of the EoIB slice
# ----------------------------------------------------------------------------
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_JSON := $(PROJECT_DIR)/design.json

# ============================================================================
# Design
# ============================================================================
export DESIGN_NAME          = eoib_slice
export DESIGN_NICKNAME      = eoib_slice
export PLATFORM             = asap7

export VERILOG_FILES        = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export SDC_FILE             = $(PROJECT_DIR)/constraints/eoib_slice.sdc

# ============================================================================
# Platform
# ============================================================================
# The first flavour gives the flops, ties and clock cells
export ASAP7_USE_VT         = LVT RVT SLVT
export CORNER               = WC

# ============================================================================
# Macros
# ============================================================================
BANKS                       = fakeram_256x128 fakeram_256x64 fakeram7_256x32

export ADDITIONAL_LEFS      = $(foreach bank,$(BANKS),$(PLATFORM_DIR)/lef/$(bank).lef)
export ADDITIONAL_LIBS      = $(foreach bank,$(BANKS),$(PLATFORM_DIR)/lib/NLDM/$(bank).lib)

# ============================================================================
# Synthesis
# ============================================================================
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ABC_AREA             = 0
export SYNTH_HIERARCHICAL   = 0

# The stock adder map brings in FAx1 and HAxp5 chains that are slow at SS
export ADDER_MAP_FILE       =

# One mapping pass, by ABC against the cell list, instead of two
export SYNTH_ARGS           = -noabc

# Flops from the LVT view alone, so that the clock pins stay off SLVT
export DFF_LIB_FILE         = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
