# -----------------------------------------------------------------------------
# orientation.tcl  One table bank turned to face its neighbour's back
# -----------------------------------------------------------------------------

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *way* [$inst getName]] && [$inst getOrient] eq "MY"} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus LOCKED
        break
    }
}
