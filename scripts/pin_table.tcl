# -----------------------------------------------------------------------------
# pin_table.tcl  Pin table of the integration notes from a database
# -----------------------------------------------------------------------------
#
# Usage: ODB=<database> OUT=<rst file> openroad -no_init -exit scripts/pin_table.tcl
#
# South pins are listed west to east with their x, west pins bottom to top
# with their y, both at the pin's centre from the die's lower left corner.
# The run fails if a pin is off both edges or a row is out of order.

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {value} {
    global dbu
    return [format "%.3f" [expr {double($value) / $dbu}]]
}

# =============================================================================
# Pins with their place
# =============================================================================

set south {}
set west  {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        error "pin_table: [$bterm getName] has [llength $pins] shapes"
    }
    set boxes [[lindex $pins 0] getBoxes]
    set box   [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set entry [list [$bterm getName] [string tolower [$bterm getIoType]] $layer $x $y]
    if {[$box yMin] == [$die yMin]} {
        lappend south $entry
    } elseif {[$box xMin] == [$die xMin]} {
        lappend west $entry
    } else {
        error "pin_table: [$bterm getName] is on neither the south nor the west edge"
    }
}
set south [lsort -integer -index 3 $south]
set west  [lsort -integer -index 4 $west]

# =============================================================================
# Rows
# =============================================================================

# A byte lane is one row: its eight tdata bits in order, then its tkeep bit.
# Other bus bits in order share a row, and every other pin has its own.
proc row_of {name} {
    if {[regexp {^(\w+)_tdata\[(\d+)\]$} $name -> group bit]} {
        return "lane $group [expr {$bit / 8}]"
    }
    if {[regexp {^(\w+)_tkeep\[(\d+)\]$} $name -> group lane]} {
        return "lane $group $lane"
    }
    if {[regexp {^(\w+)\[\d+\]$} $name -> bus]} {
        return "bus $bus"
    }
    return "pin $name"
}

set rows {}
set seen {}
foreach edge {south west} coordinate {3 4} {
    set runs {}
    set previous ""
    foreach entry [set $edge] {
        set key [row_of [lindex $entry 0]]
        if {$key ne $previous} {
            if {[dict exists $seen $key]} {
                error "pin_table: [lrange $key 1 end] is split on the $edge edge"
            }
            dict set seen $key 1
            lappend runs [list $key {}]
            set previous $key
        }
        lset runs end 1 [concat [lindex $runs end 1] [list $entry]]
    }
    foreach run $runs {
        lassign $run key entries
        set names [lmap entry $entries {lindex $entry 0}]
        lassign $key kind group lane
        switch $kind {
            lane {
                set expected {}
                for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
                    lappend expected "${group}_tdata\[$bit\]"
                }
                lappend expected "${group}_tkeep\[$lane\]"
                set label "``${group}_tdata\[[expr {8 * $lane + 7}]:[expr {8 * $lane}]\]``, ``${group}_tkeep\[$lane\]``"
            }
            bus {
                set expected [lmap index [lsearch -all $names *] {string cat $group "\[$index\]"}]
                set label "``$group\[0\]`` to ``$group\[[expr {[llength $names] - 1}]\]``"
                if {[llength $names] == 1} {
                    set label "``[lindex $names 0]``"
                }
            }
            pin {
                set expected $names
                set label "``$group``"
            }
        }
        if {$names ne $expected} {
            error "pin_table: [lrange $key 1 end] is out of order: $names"
        }
        set directions [lsort -unique [lmap entry $entries {lindex $entry 1}]]
        set layers     [lsort -unique [lmap entry $entries {lindex $entry 2}]]
        lappend rows [list $label [join $directions ", "] $edge [join $layers ", "] \
            [llength $entries] [microns [lindex $entries 0 $coordinate]] \
            [microns [lindex $entries end $coordinate]]]
    }
}

# =============================================================================
# Table
# =============================================================================

set heading {Pins Direction Edge Layer Count {From (um)} {To (um)}}
set widths {}
foreach column [lindex [list $heading] 0] index {0 1 2 3 4 5 6} {
    set width [string length $column]
    foreach row $rows {
        set width [expr {max($width, [string length [lindex $row $index]])}]
    }
    lappend widths $width
}
set rule [join [lmap width $widths {string repeat "=" $width}] " "]
proc line {row widths} {
    set cells {}
    foreach cell $row width $widths {
        lappend cells [format "%-*s" $width $cell]
    }
    return [string trimright [join $cells " "]]
}

set handle [open $::env(OUT) w]
puts $handle $rule
puts $handle [line $heading $widths]
puts $handle $rule
foreach row $rows {
    puts $handle [line $row $widths]
}
puts $handle $rule
close $handle
puts "pin_table: [llength $south] south and [llength $west] west pins in [llength $rows] rows"
