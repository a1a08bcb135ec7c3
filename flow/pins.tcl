# -----------------------------------------------------------------------------
# pins.tcl  Stream pins south, clock and test pins west
# -----------------------------------------------------------------------------

# =============================================================================
# South edge: the port adapter's bit order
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
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set core_mid [expr {([$core xMin] + [$core xMax]) / 2}]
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
# West edge: clocks, resets and scan, clk at mid-height
# =============================================================================

set west_pins {}
for {set chain 15} {$chain >= 0} {incr chain -1} {
    lappend west_pins [find_port scan_in\[$chain\]]
}
foreach name {scan_en test_mode ref_rst_n ref_clk clk rst_n} {
    lappend west_pins [find_port $name]
}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend west_pins [find_port scan_out\[$chain\]]
}
set clock_index [lsearch -exact $west_pins [find_port clk]]

# Keep to the gap between the west column and the north row.
set west_low  [$core yMin]
set west_high [$core yMax]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[$box xMin] <= [$core xMin] + $dbu} {
        set west_low [expr {max($west_low, [$box yMax] + 2 * $dbu)}]
    }
    if {[$box yMax] >= [$core yMax] - $dbu} {
        set west_high [expr {min($west_high, [$box yMin] - 2 * $dbu)}]
    }
}
set west_mid   [expr {([$core yMin] + [$core yMax]) / 2}]
set west_pitch [expr {min(960, ($west_high - $west_low) / ([llength $west_pins] + 1))}]
set west_pitch [expr {int($west_pitch / 48) * 48}]
set west_mid   [expr {round(($west_mid - 12) / 48.0) * 48 + 12}]
set top_y      [expr {$west_mid + $clock_index * $west_pitch}]
set bottom_y   [expr {$top_y - ([llength $west_pins] - 1) * $west_pitch}]
if {$top_y > $west_high || $bottom_y < $west_low} {
    set west_mid [expr {$west_mid - max(0, $top_y - $west_high) + max(0, $west_low - $bottom_y)}]
    puts "Pins: clk moved [expr {($west_mid - ([$core yMin] + [$core yMax]) / 2) / double($dbu)}] um off mid-height to clear the macros"
}

set index 0
foreach bterm $west_pins {
    set y [expr {($west_mid + ($clock_index - $index) * $west_pitch) / double($dbu)}]
    place_pin -pin_name [$bterm getName] -layer M4 -location [list 0.042 $y] \
        -pin_size {0.084 0.024}
    incr index
}

# Every port placed
set placed [concat $south_pins $west_pins]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $placed $bterm] < 0} {
        error "pins: [$bterm getName] has no place on the edge"
    }
}
