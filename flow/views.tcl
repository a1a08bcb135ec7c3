# -----------------------------------------------------------------------------
# views.tcl  Hand-off views of the final block at one corner
# -----------------------------------------------------------------------------

# One corner a session. With several loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set timing_corners [dict create $corner [dict get {slow SS typical TT fast FF} $corner]]
source flow/corners.tcl

set final $::env(BLOCK_DIR)/final
set views $::env(BLOCK_DIR)/views
file mkdir $views
read_db $final/eoib_slice.odb

# write_timing_model counts the driving cell of the clock port into every
# arc, so the views are written without the ports' driving cells.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/eoib_slice_func.sdc
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell

set_propagated_clock [all_clocks]
set spef $final/eoib_slice.[expr {$corner eq "typical" ? "slow" : $corner}].spef
read_spef $spef

# =============================================================================
# Timing model
# =============================================================================

write_timing_model -library_name eoib_slice_$corner -cell_name eoib_slice \
    $views/eoib_slice_$corner.lib
file copy -force $spef $views/eoib_slice_$corner.spef

# =============================================================================
# Abstract, netlist and constraints
# =============================================================================

# These do not depend on the corner, and are written with the slow view.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/eoib_slice.lef
    file copy -force $final/eoib_slice.v $views/eoib_slice.v
    foreach sdc [glob constraints/eoib_slice_*.sdc] {
        file copy -force $sdc $views/[file tail $sdc]
    }
}
