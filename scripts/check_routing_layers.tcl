# -----------------------------------------------------------------------------
# check_routing_layers.tcl  Signal wires on M1 to M7, M8 and M9 for supply only
# -----------------------------------------------------------------------------
#
# Usage: ODB=<routed database> openroad -no_init -exit scripts/check_routing_layers.tcl
#        SPOIL=1 adds an M8 segment to one signal net of the database first;
#        the check must then fail.
#
# Reads every wire of every net of the routed database. A signal or clock net
# may use only M1 to M7, and a net must have wires at all unless it is
# unconnected. Supply wires may use any layer. Exits 1 on any miss, and on a
# database without routed signal nets.

read_db $::env(ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set top_signal [[$tech findLayer M7] getRoutingLevel]

if {[info exists ::env(SPOIL)] && $::env(SPOIL)} {
    # One routed signal net takes a 5 um segment on M8 with its vias missing
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            break
        }
    }
    set box [[lindex [$net getITerms] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath [$tech findLayer M8] ROUTED
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + 5 * [$block getDbUnitsPerMicron]}] $y
    $encoder end
    puts "check_routing_layers: spoiled, [$net getName] has an M8 segment"
}

set used     [dict create]
set bad      {}
set routed   0
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
        continue
    }
    incr routed
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer eq "NULL"} {
            continue
        }
        dict incr used [$layer getName]
        if {[$layer getRoutingLevel] > $top_signal} {
            lappend bad "[$net getName] on [$layer getName]"
        }
    }
}

puts "check_routing_layers: $routed routed signal and clock nets"
puts "check_routing_layers: wire and via records by layer: [lsort -stride 2 -index 0 $used]"
set failed 0
if {$routed == 0} {
    puts "FAIL routing_layers: no routed signal net in $::env(ODB)"
    set failed 1
}
if {[llength $bad]} {
    puts "FAIL routing_layers: [llength $bad] records above M7: [join [lrange [lsort -unique $bad] 0 9] {, }]"
    set failed 1
}
if {[llength $unrouted]} {
    puts "FAIL routing_layers: [llength $unrouted] connected nets without wires: [join [lrange $unrouted 0 9] {, }]"
    set failed 1
}
if {$failed} {
    exit 1
}
puts "PASS routing_layers: every signal and clock wire on M1 to M7"
