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

# A register clock pin over the slew bound gets the nearest other leaf net
# of the free register tree. In the first routed round one register
# (u_mgmt.state[3]) sat 28 um from the leaf buffer of its ten neighbours,
# and the router took its clock wire 90 um round on M2 and M3: 91 ps of slew
# at SS, against 49 ps for the next pin. The pins are found on the finish
# stage's parasitics, which timing reads again once the edits are made.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BLOCK_DIR)/6_final.$corner.spef
}

# The root above a register's leaf net: the clk port's net, or the output of
# the clock gate that feeds its branch. Buffers and inverters are walked
# through. NULL for any other tree.
proc clock_root {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^ICG} $master]} {
            return $net
        }
        if {![regexp {^(BUF|INV|CKINV)} $master]} {
            return "NULL"
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "clk"} {
            return $net
        }
    }
    return "NULL"
}

# Slew bound at SS in ps. The limit is 60 ps at TT, where this pin read
# 85.9 ps against 91.4 ps at SS here.
set clock_slew_bound 55
set leaves {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        set net [$clock_pin getNet]
        set root [clock_root $net]
        if {$root ne "NULL"} {
            dict set leaves [$net getName] [list $net $root]
        }
    }
}

# A leaf net whose every register is over the bound has its buffer moved to
# the middle of its loads, since its wire is at fault. In round 4 the tree
# left the buffer of clknet_4_5_0_u_decap_parse.learn_clk east of the age
# bank, and the wire to its seven registers west of the bank read 64.0 to
# 65.4 ps at SS. Any other pin over the bound moves to the nearest other
# leaf net under the same root, so a register behind a clock gate stays
# behind it.
set slow_pins {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    set slew [get_property $pin slew_max]
    if {$slew > $clock_slew_bound} {
        dict lappend slow_pins [[$clock_pin getNet] getName] [list $inst $clock_pin $slew]
    }
}

set clock_moves 0
set clock_nets {}
set moved_clock_buffers {}
dict for {name pins} $slow_pins {
    if {![dict exists $leaves $name]} {
        error "ECO: $name has clock pins over $clock_slew_bound ps and belongs to no known tree"
    }
    lassign [dict get $leaves $name] old root
    set registers 0
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [$old getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] ok x y
        incr sum_x $x
        incr sum_y $y
        incr sinks
        if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    set driver [[$old getFirstOutput] getInst]
    if {$registers == [llength $pins] && [regexp {^BUF} [[$driver getMaster] getName]]} {
        lassign [$driver getLocation] from_x from_y
        $driver setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
        $driver setPlacementStatus PLACED
        lappend moved_clock_buffers [$driver getName]
        dict set clock_nets $name $old
        dict set clock_nets [[[$driver findITerm A] getNet] getName] [[$driver findITerm A] getNet]
        puts [format "ECO: %s with %d registers at up to %.1f ps of slew, its buffer %s moved %.1f um to their middle" \
            $name $registers [tcl::mathfunc::max {*}[lmap entry $pins {lindex $entry 2}]] [$driver getName] \
            [expr {double(abs($sum_x / $sinks - $from_x) + abs($sum_y / $sinks - $from_y)) / [$block getDbUnitsPerMicron]}]]
        continue
    }
    foreach entry $pins {
        lassign $entry inst clock_pin slew
        lassign [$clock_pin getAvgXY] ok pin_x pin_y
        set nearest 1e12
        set leaf "NULL"
        dict for {candidate_name candidate} $leaves {
            lassign $candidate net net_root
            if {$net eq $old || $net_root ne $root || [$net getFirstOutput] eq "NULL"} {
                continue
            }
            lassign [[[$net getFirstOutput] getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set leaf $net
            }
        }
        if {$leaf eq "NULL"} {
            error "ECO: [$inst getName] has $slew ps of clock slew and no other leaf net under [$root getName]"
        }
        $clock_pin disconnect
        $clock_pin connect $leaf
        dict set clock_nets [$old getName] $old
        dict set clock_nets [$leaf getName] $leaf
        incr clock_moves
        puts [format "ECO: %s/CLK at %.1f ps of slew from %s to %s, %.1f um from its buffer" \
            [$inst getName] $slew [$old getName] [$leaf getName] [expr {double($nearest) / [$block getDbUnitsPerMicron]}]]
    }
}
set clock_moves [expr {$clock_moves + [llength $moved_clock_buffers]}]

set masters {}
set places {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}

# An output port must be driven by a buffer of its own. The buffer sits
# beside the port's old driver, so it drives the wire to the pin: a BUFx2
# there, upsized to BUFx3 by repair, gave 344 ps of slew at SS in round 2.
# The tree stage's chain order left scan outputs on nets that also feed
# logic, and each such port gets its buffer here.
set port_buffer_cell BUFx6f_ASAP7_75t_R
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
    # The port's net takes the port's name, which the written netlist gives
    # the port itself. A net that already has it is renamed first: in
    # round 2 the new net kept another name, and the netlist then joined the
    # old net to the port, which gave 13 ports two drivers and a loop
    # through their buffer (found by the sign-off run's structure, equiv
    # and gate-level checks).
    set name [string map {[ _ ] _} [$bterm getName]]
    if {[$net getName] eq [$bterm getName]} {
        $net rename port_source_$name
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] port_buffer_$name]
    set port_net [odb::dbNet_create $block [$bterm getName]]
    $buffer setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm Y] connect $port_net
    incr port_buffers
    puts "ECO: [$bterm getName] drove logic, buffer added"
}

# Global route needs the new buffers on legal sites. Every other cell is
# locked, since a full legalization here moved cells that the router then
# had to reach again.
if {$port_buffers > 0 || [llength $moved_clock_buffers] > 0} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
                && [$inst getName] ni $moved_clock_buffers} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# =============================================================================
# Timing on the extracted parasitics
# =============================================================================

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

# Margins in ps. Every wire is routed again after the edits (see below),
# which moves slack by a few picoseconds either way: in round 2 setup went
# from +5.0 ps before routing to -2.0 ps after it, and hold from +3.0 to
# +2.2 ps.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 12}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : 3}]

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
        && $port_buffers == 0 && $clock_moves == 0} {
    puts "ECO: nothing to fix"
    file copy -force $::env(BLOCK_DIR)/6_final.odb $::env(BLOCK_DIR)/7_eco.odb
    exit
}

# =============================================================================
# Edits
# =============================================================================

# Repair works to 80% of the slew limit (256 ps at SS). The full reroute
# below takes some long nets round detours: in round 2, 17 far loads of nets
# that repair had passed came out 0.2 to 48.7 ps over the 320 ps limit, up
# to 15% over it.
#
# Repair also bounds every branch from a driver to a load at 90 um of
# placement (Steiner) length, so that a long branch gets a buffer of its own
# here and the full reroute below routes it. Repair estimates a branch with
# the signal wire's mean values (32.3 ohm/um), but the router takes a
# branch that must pass the banks' blockages (M1 to M4) onto the lower
# layers and round them. In round 3 the far load of net9363 (_72339_/A1,
# 113 um of Steiner length east of its BUFx5 driver) passed below the
# u_mac_table hub and age banks at y = 23 um: its routed path has 6.6 kohm,
# the resistance of 143 um of M2, and read 380 ps at SS after the reroute.
# The bound, from the lower layers' values at SS (M2: r = 46.2 ohm/um,
# c = 0.185 fF/um; the extraction rules have one corner) and the 320 ps
# limit:
#   far-end slew S = ln 9 * r * c * Lr^2, where Lr is the routed length as
#     M2 (the branch above: ln 9 * 6.6 kohm * 26.4 fF = 383 ps, against
#     the 380 ps that timing read);
#   Lr = 1.27 * L, the routed M2 length over the Steiner length
#     (143 / 113 um on that branch);
#   S <= 0.8 * 320 = 256 ps gives Lr <= 117 um and L <= 92 um, taken as
#     90 um.
set slew_margin 20
set max_branch_um 90
global_route -start_incremental
repair_design -slew_margin $slew_margin -max_wire_length $max_branch_um
# Setup repair moves neither pins nor buffers away. On the finish database
# rebuilt at 43186ca, repair_timing stopped after 57 iterations with
# GRT-0703 (no segment of the global route reaches the pin position) once
# it had removed one buffer and swapped one pin: the incremental global
# route then held a net whose route missed a moved pin. Sizing and new
# buffers leave every kept pin where it was.
if {$setup_slack < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_pin_swap \
        -skip_buffer_removal -verbose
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

# Every net loses its wires and is routed again from the guides. Rerouting
# only the nets of changed cells, with their neighbours, stopped twice in the
# first routed round with DRT-1231 on a scan enable pin between two flops
# that no edit had moved (u_table_engine.slot[0].payload[61]/SE), and the
# router's retry in the same session started from the aborted pass's 6,351
# violations. A full detailed route from the guides finds every pin's
# access again, as the route stage did.
set added 0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]
            || [dict get $places $name] ne [$inst getLocation]} {
        incr changed
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
set rerouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "ECO: $added cells added, $changed resized or moved, $clock_moves clock pins moved, $rerouted nets to route again"

detailed_route \
    -output_drc $reports/eco_drc.rpt \
    -output_maze $reports/eco_maze.log \
    -drc_report_iter_step 10 \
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
connect_supplies
check_placement -verbose

write_db $::env(BLOCK_DIR)/7_eco.odb
source flow/outputs.tcl

# Timing on the extraction that outputs.tcl has just written, for the log
foreach corner {slow fast} {
    read_spef -corner $corner $final/eoib_slice.$corner.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "ECO: after routing, setup %.1f ps and hold %.1f ps on the extracted parasitics" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
