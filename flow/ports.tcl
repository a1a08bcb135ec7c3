# -----------------------------------------------------------------------------
# ports.tcl  Port lookup by bus bit
# -----------------------------------------------------------------------------

# Bus bits are escaped in a netlist written with split ports.
proc find_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
    }
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return $bterm
}

proc port_exists {name} {
    return [expr {![catch {find_port $name}]}]
}
