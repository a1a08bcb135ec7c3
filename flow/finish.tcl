# -----------------------------------------------------------------------------
# finish.tcl  Fill, final database, netlist, GDS and parasitics
# -----------------------------------------------------------------------------

source flow/kit.tcl
read_db $::env(BLOCK_DIR)/5_route.odb

# =============================================================================
# Fill
# =============================================================================

# Every filler and decap is an even number of sites wide, so gaps of an odd
# width take the three-site tap with filler. The filler matches the Vt
# implant of the neighbours, so that cell comes in all three flavours.
filler_placement {
    DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
    DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L
    TAPCELL_WITH_FILLER_ASAP7_75t_L TAPCELL_WITH_FILLER_ASAP7_75t_R
    TAPCELL_WITH_FILLER_ASAP7_75t_SL
}
global_connect

# =============================================================================
# Checks
# =============================================================================

check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area

write_db $::env(BLOCK_DIR)/6_final.odb
source flow/outputs.tcl

# The ECO stage starts from this database and its own parasitics.
foreach corner {slow fast} {
    file copy -force $final/eoib_slice.$corner.spef $::env(BLOCK_DIR)/6_final.$corner.spef
}
