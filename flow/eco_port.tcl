# -----------------------------------------------------------------------------
# eco_port.tcl  Port hold and port-register clocks, timed as sign-off
# -----------------------------------------------------------------------------

# The port budgets take as their reference the register nearest the mean
# clock arrival (at_mean_arrival), which the SDC picks when it is read. The
# other stages read the SDC before their parasitics and time both corners
# in one session, so their reference differs from sign-off's, which reads
# the parasitics first and one corner a session. In release 1.4's first
# build the final ECO read +8.4 ps of hold at FF from scan_in[1] to
# u_ib_tx.skid_data[4]/SI with a reference 232.4 ps into the tree, and
# sign-off read -8.1 ps with one at 215.8 ps. This stage times the final
# ECO's database as sign-off does, at FF alone in mode func, repairs hold
# there, and routes every net again from the guides.

set timing_corners {fast FF}
source flow/corners.tcl
set block_dir $::env(BLOCK_DIR)
set reports   $block_dir/reports
file mkdir $reports

read_db $block_dir/8_eco_final.odb
source flow/approved.tcl
source flow/site_gaps.tcl
source flow/supplies.tcl
source flow/fillers.tcl

set block [ord::get_db_block]

# Guides for every net first, for the incremental route after the edits.
# Repair estimates each net that it changes from its placement, and every
# other net keeps the extracted values, which are read ahead of the SDC.
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
remove_fillers
global_route
estimate_parasitics -placement
read_spef $block_dir/8_eco_final.fast.spef

set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

# =============================================================================
# Port registers
# =============================================================================

# Registers on port paths must be clocked within 50 ps of the mean clock
# arrival at every corner. Offsets at SS were 1.38 times those at FF in
# release 1.4's first build, so a register more than 31 ps off at FF is
# brought nearer. An early one gets a chain of clock buffers ahead of its
# clock pin, one for each 11 ps of its offset (a BUFx2 at FF), and a late
# one moves to the input net of its leaf buffer.
set port_bound   31.0
set step_ps      11.0
set delay_cell   BUFx2_ASAP7_75t_L

# A cell with a clock pin ends a path. Clock gates are no port registers.
proc clocked {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL"}]
}

# Registers reached from an input through logic, and those that reach an
# output. The test pins are held constant in mode func.
proc port_registers {block} {
    set found {}
    set seen {}
    set queue {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in {clk ref_clk scan_en test_mode}} {
            continue
        }
        lappend queue [list $net [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]]
    }
    for {set next_item 0} {$next_item < [llength $queue]} {incr next_item} {
        lassign [lindex $queue $next_item] net way
        if {[dict exists $seen "$way [$net getName]"]} {
            continue
        }
        dict set seen "$way [$net getName]" 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || ($way eq "forward") != [$iterm isInputSignal]} {
                continue
            }
            if {[clocked $inst]} {
                if {[[$iterm getMTerm] getName] ne "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
                    dict set found [$inst getName] $inst
                }
                continue
            }
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || [$next isSpecial]} {
                    continue
                }
                if {($way eq "forward" && [$other isOutputSignal]) || ($way eq "backward" && [$other isInputSignal])} {
                    lappend queue [list $next $way]
                }
            }
        }
    }
    return $found
}

set registers [port_registers $block]
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set total 0.0
dict for {pin corners} $latencies {
    set total [expr {$total + [lindex [dict values $corners] 0]}]
}
set mean [expr {$total / [dict size $latencies]}]
set moves {}
dict for {pin corners} $latencies {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {![dict exists $registers $name]} {
        continue
    }
    set offset [expr {1e12 * ([lindex [dict values $corners] 0] - $mean)}]
    if {abs($offset) > $port_bound} {
        dict set moves $name $offset
    }
}
dict for {name offset} $moves {
    puts [format "ECO port: %s clocked %+.1f ps from the mean" $name $offset]
}
puts [format "ECO port: %d port registers, mean clock arrival %.1f ps at FF, %d more than %.0f ps off" \
    [dict size $registers] [expr {1e12 * $mean}] [dict size $moves] $port_bound]

# =============================================================================
# Hold
# =============================================================================

# Margin in ps. The full route after the edits moved hold by about a
# picosecond in the ECO stage (+3.0 to +2.2 ps in round 2).
set hold_margin 3.0

proc hold_worst {} { return [sta::time_sta_ui [sta::worst_slack_cmd min]] }

report_worst_slack -min -digits 1
report_tns -min -digits 1
set hold_before [hold_worst]
puts [format "ECO port: hold %.1f ps at FF against %.1f" $hold_before $hold_margin]
if {$hold_before >= $hold_margin && [dict size $moves] == 0} {
    puts "ECO port: nothing to fix"
    file copy -force $block_dir/8_eco_final.odb $block_dir/9_eco_port.odb
    exit
}

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Clock pins of the port registers, ahead of hold repair
set clock_buffers 0
dict for {name offset} $moves {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    if {$offset > 0} {
        set driver [$leaf getFirstOutput]
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            puts [format "ECO port: %s %+.1f ps, its leaf is not driven by a buffer, left as it is" $name $offset]
            continue
        }
        set upper [$input getNet]
        $clock_pin disconnect
        $clock_pin connect $upper
        puts [format "ECO port: %s %+.1f ps, clock pin moved from %s to %s" $name $offset [$leaf getName] [$upper getName]]
        continue
    }
    set count [expr {max(1, round((-$offset - 5.0) / $step_ps))}]
    lassign [$inst getLocation] x y
    set net $leaf
    for {set i 0} {$i < $count} {incr i} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] eco_port_clock_$clock_buffers]
        set next [odb::dbNet_create $block eco_port_clock_net_$clock_buffers]
        $next setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $next
        set net $next
        incr clock_buffers
    }
    $clock_pin disconnect
    $clock_pin connect $net
    puts [format "ECO port: %s %+.1f ps, %d clock buffers ahead of its clock pin" $name $offset $count]
}

# The edits above bypass the resizer, so the parasitics are estimated and
# read again before repair.
if {[dict size $moves] > 0} {
    estimate_parasitics -placement
    read_spef $block_dir/8_eco_final.fast.spef
}

repair_timing -hold -hold_margin $hold_margin -verbose

# Only the new buffers move
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Every net loses its wires and is routed again from the guides. Routing
# only the nets of the new buffers and moved clock pins stopped in the
# router's second pass with DRT-1231 on two pins that no edit had touched
# (u_ib_tx.tdata[171]/D, u_encap_header.slot[1].value[25]/SI), as the ECO
# stage did once. A full detailed route finds every pin's access again.
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
        incr added
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco_port.rpt
set rerouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "ECO port: $added buffers added, $rerouted nets routed again"

detailed_route \
    -output_drc $reports/eco_port_drc.rpt \
    -output_maze $reports/eco_port_maze.log \
    -drc_report_iter_step 10 \
    -verbose 1
set handle [open $reports/eco_port_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "ECO port: $violations violations after detailed route"

filler_placement $filler_cells
connect_supplies
check_placement -verbose

write_db $block_dir/9_eco_port.odb
source flow/outputs.tcl

# Hold on the extraction that outputs.tcl has just written, for the log
read_spef $final/eoib_slice.fast.spef
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts [format "ECO port: after routing, hold %.1f ps at FF on the extracted parasitics (%.1f before)" \
    [hold_worst] $hold_before]
