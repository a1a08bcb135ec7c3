# -----------------------------------------------------------------------------
# eco.tcl  Timing ECO on the routed and filled database
# -----------------------------------------------------------------------------

source flow/corners.tcl
read_db $::env(BLOCK_DIR)/6_final.odb
source flow/approved.tcl
source flow/site_gaps.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_max_fanout 20 [current_design]

# Repair rebuilds the parasitics of each net it changes from global route
# trees (RSZ-0074 and a crash without them), so a global route comes first.
# Repair cannot work over read SPEF (EST-0104, also after estimating again),
# so the ECO times on global route estimates, which read setup 30 ps worse
# than the extracted parasitics in the first pass. The extracted figures
# come from the sign-off run.
global_route
estimate_parasitics -global_routing

set block [ord::get_db_block]

# Setup repair at global route gives clock buffers other flavours, so every
# clock cell takes its LVT twin again before timing; no wire changes.
set handle [open $::env(CLOCK_CELLS)]
set clock_cells [read $handle]
close $handle
source flow/clock_twins.tcl
clock_twins $clock_cells eco

set reports $::env(BLOCK_DIR)/reports
file mkdir $reports

# =============================================================================
# Violations
# =============================================================================

# Margins in ps, zero unless the run asks for more.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : 0}]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin} {
    puts [format "ECO: nothing to fix, setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
    file copy -force $::env(BLOCK_DIR)/6_final.odb $::env(BLOCK_DIR)/7_eco.odb
    exit
}
puts [format "ECO: setup %.1f ps against %s, hold %.1f ps against %s" \
    $setup_slack $setup_margin $hold_slack $hold_margin]

# =============================================================================
# Edits
# =============================================================================

remove_fillers

set masters {}
set places {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}

# Setup is mended by sizing and Vt swaps alone, which keep every
# connection, so only the nets of changed cells need new wires.
global_route -start_incremental
if {$setup_slack < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal \
        -skip_gate_cloning -skip_pin_swap -verbose
}
if {$hold_slack < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -verbose
}

# Only new and resized cells may move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets of every new, resized or moved cell lose their wires.
set added 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] eq [[$inst getMaster] getName]
            && [dict get $places $name] eq [$inst getLocation]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: $added cells added, [dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route \
    -output_drc $reports/eco_drc.rpt \
    -verbose 1

set handle [open $reports/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "ECO: $violations violations after detailed route"

# =============================================================================
# Fill
# =============================================================================

source flow/fillers.tcl
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $::env(BLOCK_DIR)/7_eco.odb
source flow/outputs.tcl
