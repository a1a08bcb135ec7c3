# -----------------------------------------------------------------------------
# scan.tcl  Scan flop replacement and chain stitching
# -----------------------------------------------------------------------------

# The flow's own DFT commands map falling-edge flops wrongly on this kit and
# leave chains that change clock, so both steps work on the database directly.

set scan_chains    16
set scan_ref_chain 15

proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [find_port $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [[ord::get_db_block] makeNewNetName]]
        $iterm connect $net
    }
    return $net
}

# =============================================================================
# Replacement, after the floorplan
# =============================================================================

# SDFH has only QN, like DFFHQN, so the swap keeps the logic. The asynchronous
# flops (DFFASRHQN) are the synchronizer stages and stay out of scan.
proc scan_replace_flops {} {
    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set enable [scan_port_net scan_en]
    set count  0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match DFFASRHQN* $master]} {
            continue
        }
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
            if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
                error "scan: $master ([$inst getName]) has no scan twin"
            }
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            lappend nets [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
        foreach pin {CLK D QN} net $nets {
            if {$net ne "NULL"} {
                [$twin findITerm $pin] connect $net
            }
        }
        [$twin findITerm SE] connect $enable
        incr count
    }
    puts "Scan: $count flops replaced by their scan twins"
}

# =============================================================================
# Stitching, after global placement
# =============================================================================

# Clock source port of a net, through buffers, inverters and clock gates
proc clock_source {net} {
    global clock_source_of
    if {[info exists clock_source_of($net)]} {
        return $clock_source_of($net)
    }
    set source "none"
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set source [$bterm getName]
        }
    }
    if {$source eq "none"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set master [[$driver getMaster] getName]
                if {[string match ICG* $master]} {
                    set source [clock_source [[$driver findITerm CLK] getNet]]
                } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                    set source [clock_source [[$driver findITerm A] getNet]]
                } else {
                    set source "cell:[$driver getName]"
                }
            }
        }
    }
    set clock_source_of($net) $source
    return $source
}

# Remove tie cells and buffers left driving nothing
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver "NULL"
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
            return
        }
        set input "NULL"
        if {[$driver findITerm A] ne "NULL"} {
            set input [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# Flops are ordered along a serpentine of thin horizontal strips, and the
# order is cut into equal chains, so each chain covers one compact band.
proc scan_stitch_chains {chain_file} {
    global scan_chains scan_ref_chain
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set strip [expr {2.16 * $dbu}]

    set core_flops {}
    set ref_flops  {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set source [clock_source [[$inst findITerm CLK] getNet]]
        lassign [$inst getLocation] x y
        set band [expr {int($y / $strip)}]
        set key [expr {$band % 2 ? -$x : $x}]
        switch -- $source {
            clk     { lappend core_flops [list $band $key $inst] }
            ref_clk { lappend ref_flops  [list $band $key $inst] }
            default { error "scan: [$inst getName] is clocked from $source" }
        }
    }

    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $core_flops]] {
        lappend order [lindex $item 2]
    }
    set core_count [expr {$scan_chains - 1}]
    set total [llength $order]
    for {set chain 0} {$chain < $core_count} {incr chain} {
        set first [expr {$chain * $total / $core_count}]
        set last  [expr {($chain + 1) * $total / $core_count - 1}]
        set members($chain) [lrange $order $first $last]
        set clock($chain) clk
    }
    set members($scan_ref_chain) {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $ref_flops]] {
        lappend members($scan_ref_chain) [lindex $item 2]
    }
    set clock($scan_ref_chain) ref_clk

    set out [open $chain_file w]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set net [scan_port_net scan_in\[$chain\]]
        foreach inst $members($chain) {
            [$inst findITerm SI] connect $net
            set net [output_net $inst QN]
        }
        set bterm [find_port scan_out\[$chain\]]
        set old [$bterm getNet]
        if {$old ne "NULL"} {
            $bterm disconnect
            remove_dead_drivers $old
        }
        $bterm connect $net

        puts $out "chain $chain $clock($chain) [llength $members($chain)]"
        foreach inst $members($chain) {
            puts $out [$inst getName]
        }
        puts "Scan: chain $chain on $clock($chain), [llength $members($chain)] flops"
    }
    close $out
}
