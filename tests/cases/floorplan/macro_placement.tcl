# -----------------------------------------------------------------------------
# macro_placement.tcl  Age bank moved onto the hub bank
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64"} {
        set hub $inst
    }
    if {$master eq "fakeram7_256x32"} {
        set age $inst
    }
}
set box [$hub getBBox]
$age setPlacementStatus PLACED
$age setLocation [expr {[$box xMin] + 4000}] [$box yMin]
$age setPlacementStatus LOCKED
