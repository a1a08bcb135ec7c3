# -----------------------------------------------------------------------------
# eco1_repair.tcl  Detailed route of the station-move ECO database itself
# -----------------------------------------------------------------------------

# The scratch route of flow/eco1_route.tcl ended with 0 violations, but the
# sign-off of its import found 126 M2 shorts, 115 corner spacings and 37
# LVS shorts, all within the patch's area. The router does not judge one
# special wire against another or against a cell, so kept wires that ran
# over the fill where the patch's cells now stand (cells with M2 shapes
# inside) went unseen, and the corner spacing between a new wire and a held
# one was not judged either. Here the router works on the ECO database
# itself, where every wire is a regular one and every cell is seen: it
# starts from the imported wires and rips up only where it finds a
# violation. The stage fails on any violation left, and reports each net
# whose wires it changed.

set eco_dir $::env(ECO1_BLOCK_DIR)
set reports $eco_dir/reports
set start   [clock seconds]

source flow/kit.tcl
read_db $eco_dir/7_eco.odb
source flow/site_gaps.tcl
source flow/fillers.tcl
source flow/supplies.tcl
source $platform_dir/setRC.tcl

set block [ord::get_db_block]

# A hash of the wire's encoded data, as in flow/eco1_route.tcl
proc wire_signature {wire} {
    set hash [$wire length]
    for {set index 0} {$index < [$wire length]} {incr index} {
        set hash [expr {($hash * 1000003 + [$wire getOpcode $index] * 65599 + [$wire getData $index]) % 2305843009213693951}]
    }
    return $hash
}

set signatures [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set signatures [$net getName] [wire_signature [$net getWire]]
    }
}

# Fill goes in again after the route, as in the other route stages
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -output_drc $reports/eco1_repair_drc.rpt \
    -output_maze $reports/eco1_repair_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1

set handle [open $reports/eco1_repair_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle

set moved {}
dict for {name signature} $signatures {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [wire_signature $wire] != $signature} {
        lappend moved $name
    }
}

set minutes [expr {([clock seconds] - $start) / 60.0}]
set handle [open $reports/eco1_repair.rpt w]
puts $handle "# Detailed route of the station-move ECO database, written by flow/eco1_repair.tcl"
puts $handle [format "%-32s %.1f" "Minutes" $minutes]
puts $handle [format "%-32s %d" "Violations after the route" $violations]
puts $handle [format "%-32s %d" "Routed nets" [dict size $signatures]]
puts $handle [format "%-32s %d" "Nets with changed wires" [llength $moved]]
foreach name $moved {
    puts $handle [format "%-32s %s" "Changed wires" $name]
}
close $handle
puts [format "ECO1 repair: %d violations, %d of %d nets changed their wires, %.1f min" \
    $violations [llength $moved] [dict size $signatures] $minutes]
if {$violations > 0} {
    error "ECO1 repair: $violations violations after detailed route, see $reports/eco1_repair_drc.rpt"
}

filler_placement $filler_cells
connect_supplies
check_placement -verbose
write_db $eco_dir/7_eco.odb
