# -----------------------------------------------------------------------------
# clock_twins.tcl  LVT twins for every cell on a clock net
# -----------------------------------------------------------------------------

# No SLVT cell may sit on a clock net. The tree builder repairs long clock
# wires with any flavour and adds dummy loads of any flavour, and setup
# repair after the tree swaps the Vt of clock buffers too (eight SLVT clock
# buffers in the first routed database). clock_twins walks both clock trees
# from their ports and gives every buffer, inverter and clock gate that is
# not on the clock cell list its LVT twin. The twins have the same outline
# and pins, so a routed database keeps its wires. Each clock
# buffer and inverter is then marked dont_touch, which keeps later repair
# from swapping it back.
proc clock_twins {clock_cells stage} {
    set block [ord::get_db_block]
    set swapped 0
    set front [list [[$block findBTerm clk] getNet] [[$block findBTerm ref_clk] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|ICG)} $master]} {
                    continue
                }
                if {[lsearch -exact $clock_cells $master] < 0} {
                    regsub {_(R|SL)$} $master _L twin
                    if {[lsearch -exact $clock_cells $twin] < 0} {
                        error "$stage: [$inst getName] ($master) has no twin on the clock cell list"
                    }
                    $inst setDoNotTouch 0
                    $inst swapMaster [[ord::get_db] findMaster $twin]
                    puts "Clock cells: [$inst getName] from $master to $twin"
                    incr swapped
                }
                # Clock gates are left free, since their enables are data pins
                # that repair may buffer, and their SLVT flavours are barred
                # everywhere.
                if {![string match ICG* $master]} {
                    $inst setDoNotTouch 1
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }
    puts "Clock cells: $swapped swapped to their LVT twins"
    return $swapped
}
