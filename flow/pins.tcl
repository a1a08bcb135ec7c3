# -----------------------------------------------------------------------------
# pins.tcl  Stream pins south, clock and test pins west
# -----------------------------------------------------------------------------

# =============================================================================
# South edge in the port adapter's bit order
# =============================================================================

set south_pins {}
foreach group {ib_tx eth_rx eth_tx ib_rx} {
    for {set lane 0} {$lane < 32} {incr lane} {
        for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
            lappend south_pins [find_port ${group}_tdata\[$bit\]]
        }
        lappend south_pins [find_port ${group}_tkeep\[$lane\]]
    }
    lappend south_pins [find_port ${group}_tlast]
    if {[port_exists ${group}_tuser]} {
        lappend south_pins [find_port ${group}_tuser]
    }
    for {set bit 0} {[port_exists ${group}_tuser\[$bit\]]} {incr bit} {
        lappend south_pins [find_port ${group}_tuser\[$bit\]]
    }
    lappend south_pins [find_port ${group}_tvalid] [find_port ${group}_tready]
}
puts "Pins: [llength $south_pins] on the south edge"

# Spread between the two buffer columns
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set core        [$block getCoreArea]
set core_mid    [expr {([$core xMin] + [$core xMax]) / 2}]
set south_left  [$core xMin]
set south_right [$core xMax]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] || [$box yMin] > [$core yMin] + $dbu} {
        continue
    }
    if {[$box xMax] < $core_mid} {
        set south_left [expr {max($south_left, [$box xMax] + 2 * $dbu)}]
    } else {
        set south_right [expr {min($south_right, [$box xMin] - 2 * $dbu)}]
    }
}
set south_pitch [expr {double($south_right - $south_left) / [llength $south_pins]}]

# Pins sit on M5 tracks (offset 12 nm, pitch 48 nm), half a pin above the die edge.
set index 0
foreach bterm $south_pins {
    set x [expr {$south_left + ($index + 0.5) * $south_pitch}]
    set x [expr {(round(($x - 12) / 48.0) * 48 + 12) / double($dbu)}]
    place_pin -pin_name [$bterm getName] -layer M5 -location [list $x 0.042] \
        -pin_size {0.024 0.084}
    incr index
}

# =============================================================================
# West edge, clk at mid-height
# =============================================================================

# Pins above clk are listed upwards and pins below it downwards.
set above {}
foreach name {rst_n ref_clk ref_rst_n test_mode scan_en} {
    lappend above [find_port $name]
}
set below {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend above [find_port scan_in\[$chain\]]
    lappend below [find_port scan_out\[$chain\]]
}

# Only macros near the edge block it, with their 2 um halo.
set west_mid  [expr {([$core yMin] + [$core yMax]) / 2}]
set west_low  [$core yMin]
set west_high [$core yMax]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] || [$box xMin] > [$core xMin] + 20 * $dbu} {
        continue
    }
    set low  [expr {[$box yMin] - 2 * $dbu}]
    set high [expr {[$box yMax] + 2 * $dbu}]
    if {$high <= $west_mid || ($low < $west_mid && $west_mid - $low > $high - $west_mid)} {
        set west_low [expr {max($west_low, $high)}]
    } else {
        set west_high [expr {min($west_high, $low)}]
    }
}

# Pins sit on M4 tracks (offset 12 nm, pitch 48 nm).
set west_count [expr {[llength $above] + [llength $below] + 1}]
set west_pitch [expr {int(min(960, ($west_high - $west_low) / ($west_count + 1)) / 48) * 48}]
set clock_y    [expr {round(($west_mid - 12) / 48.0) * 48 + 12}]
set clock_y    [expr {min(max($clock_y, $west_low + 48), $west_high - 48)}]
set room_below [expr {int(($clock_y - $west_low) / $west_pitch) - 1}]
set room_below [expr {max(0, min($room_below, [llength $below]))}]
lappend above {*}[lrange $below $room_below end]
set below [lrange $below 0 [expr {$room_below - 1}]]

set west_pins [list [find_port clk]]
place_pin -pin_name clk -layer M4 -location [list 0.042 [expr {$clock_y / double($dbu)}]] \
    -pin_size {0.084 0.024}
foreach list [list $above $below] direction {1 -1} {
    set step 1
    foreach bterm $list {
        set y [expr {($clock_y + $direction * $step * $west_pitch) / double($dbu)}]
        place_pin -pin_name [$bterm getName] -layer M4 -location [list 0.042 $y] \
            -pin_size {0.084 0.024}
        lappend west_pins $bterm
        incr step
    }
}

# Every port placed
set placed [concat $south_pins $west_pins]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $placed $bterm] < 0} {
        error "pins: [$bterm getName] has no place on the edge"
    }
}
