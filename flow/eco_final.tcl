# -----------------------------------------------------------------------------
# eco_final.tcl  Final ECO on the routed database: flavour swaps for slew and
#                setup, and a buffer for each far load still over the slew
#                bound, with every other wire kept
# -----------------------------------------------------------------------------

# The ECO stage routes every wire again after its repairs, which moved setup
# by 7 to 16 ps and left far loads of detoured nets over the slew limit
# (closure round 2). This stage works on that routed result and its own
# extraction (flow/extract.tcl, run by make ahead of it):
#   1. A data cell that drives a pin over the slew bound takes its SLVT twin.
#      A twin has the same outline and pins, so no wire changes.
#   2. On each setup path under the margin, data cells take their SLVT twins
#      one by one; a swap stands only if it gains at the endpoint, loses no
#      setup elsewhere and leaves hold at or above its floor.
#   3. A pin still over the buffer bound is a far load of a long net. Those
#      loads are planned a buffer of their own halfway along the way to
#      them, with only the changed nets losing their wires before the block
#      is routed again; the plan is reported and, for now, not carried out
#      (see below).

source flow/corners.tcl
read_db $::env(BLOCK_DIR)/7_eco.odb
source flow/approved.tcl
source flow/site_gaps.tcl
source flow/supplies.tcl
source flow/fillers.tcl

set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(BLOCK_DIR)/reports
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BLOCK_DIR)/7_eco.$corner.spef
}

# Bounds in ps. The slew limit is 320 ps at every corner, and SS is the
# worst. A swap keeps every wire, so the extraction at the end gives the
# same wires, and timing there matched the sign-off run's to 0.1 ps in
# round 2; the bounds below leave room all the same. A buffer costs a
# detailed route of the whole block (33 minutes for its first pass at four
# threads in a trial, against an hour for the ECO's full route at eight),
# so only a pin over the buffer bound after the swaps gets one. Hold was
# +1.8 ps at FF after the ECO stage of round 2, and no swap may take it
# below its floor.
set slew_bound   300.0
set buffer_bound 315.0
set setup_margin 5.0
set hold_floor   1.0

proc setup_worst {} { return [sta::time_sta_ui [sta::worst_slack_cmd max]] }
proc hold_worst {}  { return [sta::time_sta_ui [sta::worst_slack_cmd min]] }

proc report_state {label} {
    set slews [sta::max_slew_violation_count]
    set caps  [sta::max_capacitance_violation_count]
    puts [format "ECO final, %s: setup %.1f ps, setup TNS %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
        $label [setup_worst] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [hold_worst] $slews $caps]
}

report_state "start"
set hold_floor [expr {min($hold_floor, [hold_worst])}]
report_check_types -max_slew -max_capacitance -violators

# =============================================================================
# Cells that may change flavour
# =============================================================================

# The clock network: every net from a clock port through buffers, inverters
# and clock gates. No cell on it changes, since the approved list bars SLVT
# there; the tree stage also marked its cells dont_touch.
set clock_nets {}
set frontier {}
foreach name {clk ref_clk} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "ECO final: clock port $name is missing"
    }
    lappend frontier [$bterm getNet]
}
while {[llength $frontier] > 0} {
    set frontier [lassign $frontier net]
    if {[dict exists $clock_nets [$net getName]]} {
        continue
    }
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend frontier [$out getNet]
                }
            }
        }
    }
}
puts "ECO final: [dict size $clock_nets] clock nets"

# The SLVT twin of a data cell, or an empty string where there is none: the
# cell is a register, latch, clock gate, macro or physical cell, sits on the
# clock network, is dont_touch, or its twin is barred.
proc slvt_twin {inst} {
    global barred_names clock_nets db
    if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} {
        return ""
    }
    set name [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP|TIE)} $name]} {
        return ""
    }
    if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]} {
        return ""
    }
    if {[lsearch -exact $barred_names $twin] >= 0} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
            return ""
        }
    }
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
        return ""
    }
    return $master
}

set swaps {}
proc swap {inst master reason} {
    global swaps
    set old [[$inst getMaster] getName]
    $inst swapMaster $master
    dict set swaps [$inst getName] [list $old [$master getName] $reason]
}
proc unswap {inst} {
    global swaps db
    set name [$inst getName]
    $inst swapMaster [$db findMaster [lindex [dict get $swaps $name] 0]]
    dict unset swaps $name
}

# =============================================================================
# 1. Slew: the driver's SLVT twin
# =============================================================================

# Pins over the bound at SS, with their slew
proc slew_misses {bound} {
    set misses {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $bound} {
            lappend misses [list $pin $slew]
        }
    }
    return $misses
}

set slew_swaps 0
foreach miss [slew_misses $slew_bound] {
    lassign $miss pin slew
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set twin [slvt_twin $inst]
    if {$twin eq ""} {
        continue
    }
    swap $inst $twin slew
    incr slew_swaps
    puts [format "ECO final: %s at %.1f ps, driver %s to %s" [get_full_name $pin] $slew [$inst getName] [$twin getName]]
}
puts "ECO final: $slew_swaps drivers swapped for slew"
report_state "after the slew swaps"

# =============================================================================
# 2. Setup: SLVT twins along each path under the margin
# =============================================================================

set setup_swaps 0
set tried {}
for {set round 0} {$round < 20} {incr round} {
    # The paths are read out in full first: a path object of the timer is
    # stale once a swap has changed the timing (a crash in the first trial).
    set paths {}
    foreach end [find_timing_paths -path_delay max -slack_max $setup_margin \
            -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
        set endpoint_name [get_full_name [get_property $end endpoint]]
        if {[dict exists $tried $endpoint_name]} {
            continue
        }
        # Data cells of the path, from the endpoint back to the launch
        set cells {}
        foreach pin [[$end path] pins] {
            if {[get_property $pin direction] eq "output"} {
                lappend cells [get_full_name [get_cells -of_objects $pin]]
            }
        }
        lappend paths [list $endpoint_name $cells]
    }
    set progress 0
    foreach path $paths {
        lassign $path endpoint_name cells
        dict set tried $endpoint_name 1
        set endpoint [get_pins -quiet $endpoint_name]
        if {$endpoint eq ""} {
            set endpoint [get_ports $endpoint_name]
        }
        set slack [get_property $endpoint slack_max]
        foreach cell $cells {
            if {$slack >= $setup_margin} {
                break
            }
            set inst [$block findInst $cell]
            if {$inst eq "NULL"} {
                set inst [sta::sta_to_db_inst [get_cells $cell]]
            }
            set twin [slvt_twin $inst]
            if {$twin eq ""} {
                continue
            }
            set worst_before [setup_worst]
            swap $inst $twin setup
            set gained [expr {[get_property $endpoint slack_max] - $slack}]
            set hold [hold_worst]
            set worst [setup_worst]
            if {$gained < 0.2 || $hold < $hold_floor || $worst < min($worst_before, $setup_margin) - 0.05} {
                unswap $inst
                continue
            }
            set slack [get_property $endpoint slack_max]
            incr setup_swaps
            set progress 1
            puts [format "ECO final: %s to %s, %s at %.1f ps (+%.1f), hold %.1f ps" \
                [$inst getName] [$twin getName] $endpoint_name $slack $gained $hold]
        }
    }
    if {!$progress} {
        break
    }
}
puts "ECO final: $setup_swaps cells swapped for setup"
report_state "after the setup swaps"

# =============================================================================
# 3. Slew: a buffer for the far loads
# =============================================================================

# Each net with a pin still over the buffer bound: its loads beyond half the
# farthest load's distance from the driver get a buffer placed halfway to
# their centre. The first pass left far loads 45 to 113 um from their
# drivers, on wires that detour on M2 and M3.
set slew_buffer_cell BUFx4f_ASAP7_75t_L
set plans {}
foreach miss [slew_misses $buffer_bound] {
    lassign $miss pin slew
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $plans [$net getName]]} {
        continue
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    set farthest 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
        }
    }
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $farthest / 2.0} {
                lappend far $iterm
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
        }
    }
    set x [expr {round(($driver_x + $sum_x / [llength $far]) / 2.0)}]
    set y [expr {round(($driver_y + $sum_y / [llength $far]) / 2.0)}]
    dict set plans [$net getName] [list $net $far $x $y]
    puts [format "ECO final: %s at %.1f ps, net %s: %d of %d loads beyond %.1f um get a buffer at (%.1f, %.1f)" \
        [get_full_name $pin] $slew [$net getName] [llength $far] [expr {[llength [$net getITerms]] - 1}] \
        [expr {$farthest / 2.0 / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# The buffers are planned and reported, but not added. In the clean
# checkout of closure round 3 the one buffer (for _72339_/A1) cost a detailed
# route of the whole block that did not converge: 556 violations after its
# first pass, 525 after its second and third, at 5 to 11 minutes a pass on
# eight threads and 31 GB; it was stopped in its fourth. Such a pin stays
# open.
set add_slew_buffers 0
set buffers 0
if {$add_slew_buffers && [dict size $plans] > 0} {
    source $platform_dir/setRC.tcl
    set_routing_layers -signal M2-M7 -clock M4-M7
    remove_fillers

    # Guides for every net, then the edits inside an incremental route
    global_route
    global_route -start_incremental

    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend placed $inst
        }
    }
    set touched {}
    dict for {name plan} $plans {
        lassign $plan net far x y
        set buffer [odb::dbInst_create $block [$db findMaster $slew_buffer_cell] eco_slew_buffer_$buffers]
        set far_net [odb::dbNet_create $block eco_slew_net_$buffers]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $far_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $far_net
        lappend touched $net
        incr buffers
    }

    # Only the new buffers move
    foreach inst $placed {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $placed {
        $inst setPlacementStatus PLACED
    }
    for {set i 0} {$i < $buffers} {incr i} {
        set buffer [$block findInst eco_slew_buffer_$i]
        lassign [$buffer getLocation] x y
        puts [format "ECO final: eco_slew_buffer_%d legalized at (%.1f, %.1f)" $i \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }

    global_route -end_incremental -congestion_report_file $reports/congestion_eco_final.rpt
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO final: $buffers buffers added, [llength $touched] nets lose their wires"

    detailed_route \
        -output_drc $reports/eco_final_drc.rpt \
        -output_maze $reports/eco_final_maze.log \
        -drc_report_iter_step 10 \
        -verbose 1
    set handle [open $reports/eco_final_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    puts "ECO final: $violations violations after detailed route"

    filler_placement $filler_cells
}

# =============================================================================
# Outputs
# =============================================================================

set handle [open $reports/eco_final_changes.rpt w]
puts $handle "# Final ECO: flavour swaps (cell, old master, new master, reason)"
dict for {name swap} $swaps {
    puts $handle "$name [join $swap { }]"
}
puts $handle "# Slew buffers: $buffers"
close $handle
puts "ECO final: [dict size $swaps] cells swapped ($slew_swaps for slew, $setup_swaps for setup), $buffers buffers added"

connect_supplies
check_placement -verbose
write_db $::env(BLOCK_DIR)/8_eco_final.odb
source flow/outputs.tcl

# Timing on the extraction that outputs.tcl has just written, for the log
foreach corner {slow fast} {
    read_spef -corner $corner $final/eoib_slice.$corner.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_check_types -max_slew -max_capacitance -violators
report_state "at the end, on the extracted parasitics"
