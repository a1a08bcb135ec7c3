# -----------------------------------------------------------------------------
# keepout.tcl  One cell moved inside a bank's halo
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        break
    }
}
foreach inst [$block getInsts] {
    if {[string match INV* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$box xMax] + 540}] [expr {[$box yMin] + 2700}]
        break
    }
}
