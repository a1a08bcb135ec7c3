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

# The leaf net of a register, or NULL where a clock gate sits above it.
# A bank must never be gated.
proc free_leaf_net {register} {
    set leaf [[$register findITerm CLK] getNet]
    set net $leaf
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            return "NULL"
        }
        if {![regexp {^(BUF|INV|CKINV)} $master]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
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
