# -----------------------------------------------------------------------------
# approved.tcl  Cells barred from repair and resizing
# -----------------------------------------------------------------------------

# Approved cells only
set_dont_use [get_lib_cells */*xp*_ASAP7_*]
foreach cell [get_lib_cells {*/AO* */OA*}] {
    set inputs 0
    foreach pin [get_lib_pins [get_full_name $cell]/*] {
        if {[get_property $pin direction] eq "input"} {
            incr inputs
        }
    }
    if {$inputs > 6} {
        set_dont_use $cell
    }
}

# DFFHQx4 has no scan twin.
set_dont_use [get_lib_cells */DFFHQx4_*]
