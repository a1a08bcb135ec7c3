# -----------------------------------------------------------------------------
# cts.tcl  Clock tree and timing repair at both corners
# -----------------------------------------------------------------------------

source flow/corners.tcl
read_db $::env(BLOCK_DIR)/3_place.odb
source flow/approved.tcl
source flow/site_gaps.tcl

# Placement leaves one-site gaps, which legalization closes here, so that
# the tree is built on the final places of the registers.
detailed_placement

read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_max_fanout 20 [current_design]

# The platform prices clock wire at 51 ohm/um, the M5 that carries the
# trunks has 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# =============================================================================
# Bank clock pins off the tree
# =============================================================================

# Left on clk, the banks get a macro tree of their own, which in a trial
# spread them over 100 ps and put the registers 70 ps later. They are taken
# off and hung on the register tree once it is built.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks $inst
        [$inst findITerm clk] disconnect
    }
}
puts "Banks: [llength $banks] clock pins taken off clk"

# =============================================================================
# Clock tree
# =============================================================================

set handle [open $::env(CLOCK_CELLS)]
set clock_cells [read $handle]
close $handle

set tree_buffers {BUFx12_ASAP7_75t_L}
set root_buffer  BUFx24_ASAP7_75t_L
set bank_buffer  BUFx16f_ASAP7_75t_L
foreach cell [concat $tree_buffers $root_buffer $bank_buffer] {
    if {[lsearch -exact $clock_cells $cell] < 0} {
        error "cts: $cell is not on the clock cell list"
    }
}

clock_tree_synthesis \
    -buf_list $tree_buffers \
    -root_buf $root_buffer \
    -sink_clustering_enable \
    -repair_clock_nets

# =============================================================================
# Banks on the register tree
# =============================================================================

# The port at the root of a clock net through buffers and inverters, or
# NULL where a clock gate or another cell sits above it
proc clock_root {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV)} $master]} {
            return "NULL"
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set ports [$net getBTerms]
    if {[llength $ports] != 1} {
        return "NULL"
    }
    return [[lindex $ports 0] getName]
}

# The leaf net of a register, or NULL where a clock gate sits above it or
# the leaf is not on clk. A bank must never be gated. A leaf of ref_clk lay
# nearest to the ib_tx_ buffer banks in one placement, and two levels above
# it was the ref_clk port itself.
proc free_leaf_net {register} {
    set leaf [[$register findITerm CLK] getNet]
    if {[clock_root $leaf] ne "clk"} {
        return "NULL"
    }
    return $leaf
}

set free_leaves {}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        set net [free_leaf_net $inst]
        if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
            dict set free_leaves $net 1
        }
    }
}

# Each bank pin sits at the top of the north row, some 90 um above the
# nearest free leaf, and loads as much as fifty flops. It gets a buffer of
# its own beside the pin, fed from two levels above that leaf, which brings
# it within a few tens of picoseconds of the registers.
set dbu [$block getDbUnitsPerMicron]
foreach bank $banks {
    set pin [$bank findITerm clk]
    lassign [$pin getAvgXY] ok pin_x pin_y
    set nearest 1e12
    foreach net [dict keys $free_leaves] {
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set leaf $net
        }
    }
    set source $leaf
    for {set level 0} {$level < 2} {incr level} {
        set source [[[[$source getFirstOutput] getInst] findITerm A] getNet]
    }
    if {[clock_root $source] ne "clk"} {
        error "cts: [$bank getName] would take its clock from [$source getName], not from clk"
    }
    $pin connect $source

    set box [$bank getBBox]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - 3 * $dbu}]
    } else {
        set x [expr {[$box xMax] + 2 * $dbu}]
    }
    set y [expr {min($pin_y, [[$block getCoreArea] yMax] - $dbu)}]
    set name [string map {. _ \\ "" [ _ ] _} [$bank getName]]
    insert_buffer -buffer_cell $bank_buffer \
        -load_pins [get_pins -of_objects [get_cells [$bank getName]] -filter "name == clk"] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_bank_$name -net_name clknet_bank_$name
    puts "Banks: [$bank getName] from [$source getName]"
}

# =============================================================================
# Free registers against gated ones
# =============================================================================

# The builder puts the free registers on a tree of their own behind a chain
# of delay buffers, sized to the gated branches' insertion before the banks
# load the upper levels of that tree. In the first pass the free registers
# then came 54 ps after the gated ones at SS (medians), which cost setup on
# every path into a gated register or a gate's enable, and hold on every
# path out of one. Buffers come off the chain, nearest the register tree
# first, while the sum of setup and hold TNS improves; the last trial that
# does not improve it is put back.
proc register_delay_chain {} {
    set block [ord::get_db_block]
    set chain {}
    set root [$block findInst clkbuf_regs_0_clk]
    if {$root eq "NULL"} {
        return $chain
    }
    set net [[$root findITerm A] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![string match delaybuf* [$inst getName]] || [llength [$net getITerms]] != 2} {
            break
        }
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc timing_cost {} {
    return [expr {[sta::total_negative_slack_cmd max] + [sta::total_negative_slack_cmd min]}]
}

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set cost [timing_cost]
puts [format "Balance: setup and hold TNS %.1f ps" [sta::time_sta_ui $cost]]
while {[llength [set chain [register_delay_chain]]]} {
    set buffer [lindex $chain 0]
    set name   [$buffer getName]
    set master [$buffer getMaster]
    set place  [$buffer getLocation]
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
            lappend loads $iterm
        }
    }

    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    estimate_parasitics -placement
    set trial [timing_cost]
    puts [format "Balance: without %s, setup and hold TNS %.1f ps" $name [sta::time_sta_ui $trial]]
    if {$trial > $cost} {
        set cost $trial
        odb::dbNet_destroy $output
        continue
    }

    # Put it back
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    estimate_parasitics -placement
    puts "Balance: $name kept"
    break
}

# =============================================================================
# Slew on long leaf nets
# =============================================================================

# The gated branches of the ways get leaf buffers at the tree's grid points,
# up to 80 um from registers that spread along a way, and 64 register clock
# pins broke the 60 ps slew limit at TT in the first pass (about 100 ps).
# Such a leaf net gets one more buffer at the median of its registers, or
# two for registers spread wider than 30 um. The bound is taken at SS in this
# session; 70 ps there left 18 pins over 60 ps at TT in a trial.
set slew_bound   50
set slew_span    30
set slew_buffer  BUFx12_ASAP7_75t_L
set slew_count   0
set front [list [[$block findBTerm clk] getNet]]
set leaf_nets {}
while {[llength $front]} {
    set next {}
    foreach net $front {
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF)} $master]} {
                lappend sinks $iterm
            } elseif {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        if {[llength $sinks]} {
            lappend leaf_nets [list $net $sinks]
        }
    }
    set front $next
}
foreach item $leaf_nets {
    lassign $item net sinks
    set pins {}
    set worst 0.0
    set xs {}
    set ys {}
    foreach iterm $sinks {
        set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == CLK"]
        lappend pins $pin
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    if {$worst <= $slew_bound} {
        continue
    }
    # Registers spread over more than the split span go in two halves
    # along the longer side, each with its own buffer.
    set width  [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
    set height [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set groups [list [lsort -index 1 -integer [lmap pin $pins x $xs y $ys {list $pin $x $y}]]]
    if {max($width, $height) > $slew_span} {
        set axis [expr {$width > $height ? 1 : 2}]
        set sorted [lsort -integer -index $axis [lindex $groups 0]]
        set half [expr {[llength $sorted] / 2}]
        set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    }
    foreach group $groups {
        set x [expr {double([median [lmap item $group {lindex $item 1}]]) / $dbu}]
        set y [expr {double([median [lmap item $group {lindex $item 2}]]) / $dbu}]
        insert_buffer -buffer_cell $slew_buffer -load_pins [lmap item $group {lindex $item 0}] \
            -location [list $x $y] -buffer_name clkbuf_slew_$slew_count -net_name clknet_slew_$slew_count
        puts [format "Slew: %s, %d of %d registers at up to %.1f ps, buffer at %.1f %.1f" \
            [$net getName] [llength $group] [llength $pins] $worst $x $y]
        incr slew_count
    }
}
estimate_parasitics -placement
puts "Slew: $slew_count leaf nets split"

# =============================================================================
# Clock cells
# =============================================================================

source flow/clock_twins.tcl
clock_twins $clock_cells cts

# Tree and bank buffers legalized
detailed_placement

# =============================================================================
# Constraints after the tree
# =============================================================================

# Port budgets count from the mean register arrival once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# =============================================================================
# Scan chains in clock order
# =============================================================================

source flow/ports.tcl
source flow/scan.tcl
source flow/scan_order.tcl
scan_order_chains $::env(BLOCK_DIR)/scan_chains.txt $::env(BLOCK_DIR)/4_scan_chains.txt 20
estimate_parasitics -placement

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# =============================================================================
# Timing repair
# =============================================================================

repair_design

repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose
repair_design

# =============================================================================
# Detailed placement
# =============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 1 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(BLOCK_DIR)/4_cts.odb
