# -----------------------------------------------------------------------------
# approved.tcl  Cells barred from repair and resizing
# -----------------------------------------------------------------------------

# The list is the one that synthesis used, derived from the installed Liberty.
set handle [open $::env(DONT_USE)]
set barred_names [read $handle]
close $handle

set barred {}
foreach name $barred_names {
    lappend barred {*}[get_lib_cells -quiet */$name]
}
set_dont_use $barred
puts "Approved cells: [llength $barred] library cells barred"
