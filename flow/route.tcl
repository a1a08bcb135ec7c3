# -----------------------------------------------------------------------------
# route.tcl  Global route, repair and detailed route
# -----------------------------------------------------------------------------

source flow/corners.tcl
read_db $::env(BLOCK_DIR)/4_cts.odb
source flow/approved.tcl
source flow/site_gaps.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_max_fanout 20 [current_design]

set reports $::env(BLOCK_DIR)/reports
file mkdir $reports

# =============================================================================
# Global route
# =============================================================================

# M1 holds the cell pins and rails, M8 and M9 the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

pin_access
if {[catch {global_route -congestion_report_file $reports/congestion.rpt -verbose} message]} {
    write_db $::env(BLOCK_DIR)/5_1_grt_failed.odb
    error "route: global route left overflow ($message), see $reports/congestion.rpt"
}

# =============================================================================
# Repair with global route parasitics
# =============================================================================

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 8 -verbose

# Hold buffers strung on a long net broke the slew limit at SS in the
# first pass (41 pins, worst 567 ps), so electrical repair follows them.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

check_placement -verbose
global_connect

# =============================================================================
# Reports at global route
# =============================================================================

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 1 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(BLOCK_DIR)/5_1_grt.odb

# =============================================================================
# Detailed route
# =============================================================================

detailed_route \
    -output_drc $reports/route_drc.rpt \
    -output_maze $reports/route_maze.log \
    -drc_report_iter_step 10 \
    -verbose 1

# The technology has no antenna rules, so this should find nothing.
check_antennas -report_file $reports/antennas.rpt

set handle [open $reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "Routing: $violations violations after detailed route"

write_db $::env(BLOCK_DIR)/5_route.odb
