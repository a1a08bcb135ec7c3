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
source flow/supplies.tcl
set twins [clock_twins $clock_cells eco]

remove_fillers

set masters {}
set places {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}

# An output port must be driven by a buffer of its own. The tree stage's
# chain order moved the scan outputs onto flop outputs that also feed
# logic, and each gets its buffer here, beside the flop.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isSpecial]} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0} {
        continue
    }
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] port_buffer_$name]
    set port_net [odb::dbNet_create $block port_net_$name]
    $buffer setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm Y] connect $port_net
    incr port_buffers
    puts "ECO: [$bterm getName] drove logic, buffer added"
}

# Global route needs the new buffers on legal sites.
if {$port_buffers > 0} {
    detailed_placement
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

# The routed nets get guides first, for the incremental route after the
# edits. Repair estimates each net that it changes from its placement,
# since building such a net from the guides stopped on a net inside one
# routing cell (RSZ-0074). Every other net keeps the extracted values of the
# finish stage.
global_route
estimate_parasitics -placement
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
if {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin && $electrical == 0 && $twins == 0
        && $port_buffers == 0} {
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
# Pins beside a new or moved cell can lose their access points (DRT-1231 on
# an untouched scan enable pin in the first round), so the nets of the
# cells beside one, within a micron along its row and in the rows above and
# below, are routed again too.
set dbu [$block getDbUnitsPerMicron]
set reach   [expr {$dbu}]
set reach_y [expr {round(0.27 * $dbu)}]
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
            || [dict get $places $name] ne [$inst getLocation]} {
        set box [$inst getBBox]
        lappend changed [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach_y}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach_y}]]
    }
}
set neighbours 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach near $changed {
        lassign $near near_x0 near_y0 near_x1 near_y1
        if {$x1 >= $near_x0 && $x0 <= $near_x1 && $y1 >= $near_y0 && $y0 <= $near_y1} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
                    dict set touched [$net getName] $net
                    incr neighbours
                }
            }
            break
        }
    }
}
puts "ECO: $neighbours nets of neighbouring cells routed again"

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: $added cells added, [dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# The router can still stop on a pin of an untouched net that an ECO cell
# left without an access point. That net loses its wires too, and the
# router runs again.
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1} message]} {
        break
    }
    # The error carries only its number; the pin is on the log's last lines.
    set pin ""
    set log $::env(BLOCK_DIR)/logs/7_eco.log
    if {[file exists $log]} {
        set handle [open $log]
        foreach {line name} [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]] {
            set pin $name
        }
        close $handle
    }
    if {$attempt >= 3 || $pin eq ""} {
        error "ECO: detailed route stopped: $message"
    }
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    puts "ECO: $pin has no access point, [$net getName] routed again"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -start_incremental
    global_route -end_incremental
}

set handle [open $reports/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "ECO: $violations violations after detailed route"

# =============================================================================
# Fill
# =============================================================================

source flow/fillers.tcl
filler_placement $filler_cells
connect_supplies
check_placement -verbose

write_db $::env(BLOCK_DIR)/7_eco.odb
source flow/outputs.tcl
