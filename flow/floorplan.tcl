# -----------------------------------------------------------------------------
# floorplan.tcl  Outline, macros, pins, scan flops and grid
# -----------------------------------------------------------------------------

source flow/kit.tcl

read_verilog $::env(NETLIST)
link_design eoib_slice
source flow/approved.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Outline
# =============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The outline was sized from the synthesized cells at RTL freeze (52%
# utilization, 638 rows) and stays fixed since. The side margins are twice
# the top and bottom ones, so that the die is 2:1 like the core.
set row_height    0.270
set margin_y      2.160
set margin_x      [expr {2 * $margin_y}]
set rows          638
set core_height   [expr {$rows * $row_height}]
set core_width    [expr {2.0 * $core_height}]
set die_width     [expr {$core_width + 2.0 * $margin_x}]
set die_height    [expr {$core_height + 2.0 * $margin_y}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

puts [format "Outline: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# =============================================================================
# Macros
# =============================================================================

proc find_macros {master pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {$count > 0 && [llength $found] != $count} {
        error "floorplan: [llength $found] $master banks match $pattern, not $count"
    }
    return [lsort -dictionary $found]
}

# Snap down to the M4 track pitch so that macro pins land on tracks.
proc on_track {y} {
    return [expr {floor($y / 0.048 + 1e-6) * 0.048}]
}

set core_left   $margin_x
set core_right  [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top    [expr {$margin_y + $core_height}]

set bank_width   16.720
set bank_height  84.000
set small_height 42.000
set channel      10.000
set pair_width   [expr {2 * $bank_width + $channel}]
set halo         2.000

# Every signal pin is on the west edge of the unflipped bank. A pair puts its
# left bank in MY, so both pin edges face the channel between the banks.
proc place_pair {left right x y} {
    set block [ord::get_db_block]
    set left_width [expr {double([[[$block findInst $left] getMaster] getWidth]) / [$block getDbUnitsPerMicron]}]
    place_macro -macro_name $left  -location [list $x $y] -orientation MY
    place_macro -macro_name $right -location [list [expr {$x + $left_width + $::channel}] $y] -orientation R0
}

# North row of table ways
set table_banks [find_macros fakeram_256x128 *way* 0]
set ways [expr {[llength $table_banks] / 2}]
set row_left [expr {$core_left + ($core_width - $ways * $pair_width) / 2.0}]
set row_y    [on_track [expr {$core_top - $bank_height}]]
foreach bank $table_banks {
    regexp {way[^0-9]*([0-9]+)} $bank -> way
    lappend way_banks($way) $bank
}
foreach way [lsort -integer [array names way_banks]] {
    if {[llength $way_banks($way)] != 2} {
        error "floorplan: way $way has banks $way_banks($way)"
    }
    lassign $way_banks($way) low high
    place_pair $low $high [expr {$row_left + $way * $pair_width}] $row_y
}
puts [format "North row: %d ways, %.2f um wide" $ways [expr {$ways * $pair_width}]]

# Packet buffer columns, west and east
lassign [find_macros fakeram_256x128 *encap* 2] low high
place_pair $low $high $core_left [on_track $core_bottom]
lassign [find_macros fakeram_256x128 *decap* 2] low high
place_pair $low $high [expr {$core_right - $pair_width}] [on_track $core_bottom]

# Hub and age banks over the table engine
set hub [find_macros fakeram_256x64 * 1]
set age [find_macros fakeram7_256x32 * 1]
set centre_width [expr {16.720 + $channel + 8.360}]
set centre_gap   12.000
place_pair $hub $age \
    [expr {$core_left + ($core_width - $centre_width) / 2.0}] \
    [on_track [expr {$row_y - $centre_gap - $small_height}]]

set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setHalo $halo_dbu $halo_dbu $halo_dbu $halo_dbu 0
    }
}

# =============================================================================
# Pins, scan flops, taps and grid
# =============================================================================

source flow/ports.tcl
source flow/pins.tcl

source flow/scan.tcl
scan_replace_flops

source flow/pdn.tcl

write_db $::env(BLOCK_DIR)/2_floorplan.odb
