# -----------------------------------------------------------------------------
# scan_order.tcl  Chain order by clock arrival after the tree
# -----------------------------------------------------------------------------

# A chain stitched by place alone crosses leaf clusters and gated branches,
# and a neighbour whose clock comes later than its source's misses hold on
# SI by up to the skew between them. Each chain keeps its flops, and is
# ordered again in bins of arrival, latest first, each bin along the chain's
# strip in alternate directions. Inside a bin two neighbours differ by less
# than the bin width, and from one bin to the next the capture clock comes
# earlier.

proc scan_chain_arrival {inst} {
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        error "scan order: no clock arrival at [$inst getName]/CLK"
    }
    return $arrival
}

proc scan_order_chains {chain_in chain_out bin_width} {
    set block [ord::get_db_block]

    # Chains as stitched at placement
    set handle [open $chain_in]
    set chain -1
    foreach line [split [read $handle] \n] {
        if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain chain_clock chain_length]} {
            set clock($chain)   $chain_clock
            set length($chain)  $chain_length
            set members($chain) {}
        } elseif {$line ne ""} {
            set inst [$block findInst $line]
            if {$inst eq "NULL"} {
                error "scan order: $line of chain $chain is not in the design"
            }
            lappend members($chain) $inst
        }
    }
    close $handle

    set out [open $chain_out w]
    foreach chain [lsort -integer [array names members]] {
        if {[llength $members($chain)] != $length($chain)} {
            error "scan order: chain $chain lists [llength $members($chain)] flops against $length($chain)"
        }

        # Bins of arrival, latest first, in stitch order inside each
        set bins {}
        foreach inst $members($chain) {
            set bin [expr {int(floor([scan_chain_arrival $inst] / $bin_width))}]
            dict lappend bins $bin $inst
        }
        set order {}
        set forward 1
        foreach bin [lsort -integer -decreasing [dict keys $bins]] {
            set flops [dict get $bins $bin]
            if {!$forward} {
                set flops [lreverse $flops]
            }
            lappend order {*}$flops
            set forward [expr {!$forward}]
        }

        # Stitch again; QN also feeds logic, so only SI pins and the port move
        set net [scan_port_net scan_in\[$chain\]]
        foreach inst $order {
            set si [$inst findITerm SI]
            set old [$si getNet]
            if {$old ne $net} {
                $si disconnect
                $si connect $net
                if {$old ne "NULL"} {
                    remove_dead_drivers $old
                }
            }
            set net [output_net $inst QN]
        }
        set bterm [find_port scan_out\[$chain\]]
        set old [$bterm getNet]
        if {$old ne $net} {
            $bterm disconnect
            $bterm connect $net
            if {$old ne "NULL"} {
                remove_dead_drivers $old
            }
        }

        puts $out "chain $chain $clock($chain) [llength $order]"
        foreach inst $order {
            puts $out [$inst getName]
        }
        puts "Scan order: chain $chain, [dict size $bins] bins of $bin_width ps"
    }
    close $out
}
