# -----------------------------------------------------------------------------
# supplies.tcl  Supply connection of every cell, dont_touch ones included
# -----------------------------------------------------------------------------

# global_connect leaves the supply pins of dont_touch cells unconnected, and
# the clock buffers and inverters are dont_touch from the tree stage on
# (4,696 supply pins on no net at sign-off in the first round). Their mark
# is lifted for the connection and set again after it.
proc connect_supplies {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend held $inst
        }
    }
    global_connect
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    puts "Supplies: connected, [llength $held] dont_touch cells among them"
}
