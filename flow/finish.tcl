# -----------------------------------------------------------------------------
# finish.tcl  Fill, final database, netlist, GDS and parasitics
# -----------------------------------------------------------------------------

source flow/kit.tcl
read_db $::env(BLOCK_DIR)/5_route.odb

# =============================================================================
# Fill
# =============================================================================

source flow/fillers.tcl
source flow/supplies.tcl
filler_placement $filler_cells
connect_supplies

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
