# -----------------------------------------------------------------------------
# place.tcl  Global and detailed placement with scan stitched
# -----------------------------------------------------------------------------

source flow/kit.tcl
read_db $::env(BLOCK_DIR)/2_floorplan.odb
source flow/approved.tcl
source flow/ports.tcl
source flow/scan.tcl

read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# scan_en reaches every scan flop. Without a fanout limit, repair strings its
# buffers into one chain across the die (2.8 ns). With the limit they form a
# tree.
set_max_fanout 20 [current_design]

# =============================================================================
# Global placement
# =============================================================================

global_placement -timing_driven -routability_driven -density 0.60

# =============================================================================
# Scan chains and ties
# =============================================================================

scan_stitch_chains $::env(BLOCK_DIR)/scan_chains.txt

foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    repair_tie_fanout -separation 2 $tie
}

# =============================================================================
# Electrical repair
# =============================================================================

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Setup repair against ideal clocks, ahead of the tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# =============================================================================
# Detailed placement
# =============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# =============================================================================
# Power grid
# =============================================================================

check_power_grid -net VDD
check_power_grid -net VSS

# The platform gives M8 and M9 no resistance, which stops the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
estimate_parasitics -placement
analyze_power_grid -net VDD

# =============================================================================
# Reports
# =============================================================================

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_def $::env(BLOCK_DIR)/3_place.def
write_db  $::env(BLOCK_DIR)/3_place.odb
