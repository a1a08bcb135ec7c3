# -----------------------------------------------------------------------------
# eco.tcl  Timing ECO on the routed and filled database
# -----------------------------------------------------------------------------

source flow/corners.tcl
read_db $::env(BLOCK_DIR)/6_final.odb
source flow/approved.tcl
source flow/site_gaps.tcl

set block [ord::get_db_block]
set reports $::env(BLOCK_DIR)/reports
file mkdir $reports

# =============================================================================
# Database edits ahead of timing
# =============================================================================

# Every edit made through the database alone comes before the parasitics are
# estimated: one made after them left the resizer in an inconsistent state
# (EST-0104 in repair_timing, seen in the first pass and in a trial on the
# tree database). The clock cells keep their LVT twins, which the tree stage
# marked dont_touch; any swap found here is reported.
set handle [open $::env(CLOCK_CELLS)]
set clock_cells [read $handle]
close $handle
source flow/clock_twins.tcl
set twins [clock_twins $clock_cells eco]

remove_fillers

set masters {}
set places {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}

# =============================================================================
# Timing on the extracted parasitics
# =============================================================================

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_max_fanout 20 [current_design]

# Repair builds the parasitics of each net it changes from global route
# trees, so the routed nets get guides first. Every other net keeps the
# extracted values of the finish stage.
global_route
estimate_parasitics -global_routing
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BLOCK_DIR)/6_final.$corner.spef
}

# Margins in ps, zero unless the run asks for more
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : 0}]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "ECO: setup %.1f ps against %s, hold %.1f ps against %s, %d slew and capacitance misses" \
    $setup_slack $setup_margin $hold_slack $hold_margin $electrical]
if {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin && $electrical == 0 && $twins == 0} {
    puts "ECO: nothing to fix"
    file copy -force $::env(BLOCK_DIR)/6_final.odb $::env(BLOCK_DIR)/7_eco.odb
    exit
}

# =============================================================================
# Edits
# =============================================================================

global_route -start_incremental
if {$electrical > 0} {
    repair_design
}
if {$setup_slack < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -verbose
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
