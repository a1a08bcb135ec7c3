# -----------------------------------------------------------------------------
# patch_import.tcl  Yosys gate netlist of a patch into the database
# -----------------------------------------------------------------------------

# OpenROAD reads a netlist only into an empty block, so the mapped patch is
# read here as text: one flat module of cells with named pin connections,
# as Yosys writes it with -noattr -noexpr. A constant or an assign in it is
# an error, since the patch script maps constants to tie cells.

proc patch_token {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        set text [string range $text 1 end]
    }
    return $text
}

# Database name of a Verilog name: brackets that belong to the name are
# escaped, as read_verilog stores them
proc patch_db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc patch_read {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {//[^\n]*} $text {} text

    set ports {}
    set cells {}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq "" || [regexp {^(module|endmodule|wire)\M} $statement]} {
            continue
        }
        if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction msb lsb name]} {
            set name [patch_token $name]
            if {$msb eq ""} {
                dict set ports $name $direction
            } else {
                for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                    dict set ports "$name\[$bit\]" $direction
                }
            }
            continue
        }
        if {[string match "assign*" $statement]} {
            error "patch import: assign in $file: $statement"
        }
        if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
            error "patch import: unparsed statement in $file: $statement"
        }
        set pins {}
        foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
            set net [patch_token $net]
            if {[regexp {^\d+'[bh]} $net]} {
                error "patch import: constant on $name/$pin in $file"
            }
            if {$net ne ""} {
                dict set pins $pin $net
            }
        }
        lappend cells [list $master [patch_token $name] $pins]
    }
    return [dict create ports $ports cells $cells]
}

# Creates the patch's cells and nets. inputs maps each input port bit to
# the database net that it stands for, or to "" for a port that the caller
# connects itself (the clock). Every new name starts with prefix, but for
# flops, which keep their register names. Plain flops become their scan
# twins (SI and SE are left for the chain stitching). An input port with
# more than max_loads loads gets a buffer of its own, so the tapped net
# takes one load. Returns the new instances, the new nets and the net of
# each output port bit.
proc patch_import {file inputs prefix max_loads buffer_cell} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set patch [patch_read $file]
    set ports [dict get $patch ports]

    dict for {port direction} $ports {
        if {$direction eq "input" && ![dict exists $inputs $port]} {
            error "patch import: input $port of the patch has no net"
        }
    }
    dict for {port net} $inputs {
        if {![dict exists $ports $port] || [dict get $ports $port] ne "input"} {
            error "patch import: $port is not an input of the patch"
        }
    }

    # Loads of each input port bit
    set loads {}
    foreach cell [dict get $patch cells] {
        lassign $cell master name pins
        dict for {pin net} $pins {
            if {[dict exists $ports $net] && [dict get $ports $net] eq "input"} {
                dict incr loads $net
            }
        }
    }

    set nets {}
    set instances {}
    set outputs {}
    patch_names_reset
    foreach port [dict keys $ports] {
        set direction [dict get $ports $port]
        if {$direction eq "output"} {
            set net [odb::dbNet_create $block [patch_net_name $prefix $port]]
            dict set nets $port $net
            dict set outputs $port $net
        } elseif {[dict get $inputs $port] ne ""} {
            set tap [dict get $inputs $port]
            if {[dict exists $loads $port] && [dict get $loads $port] > $max_loads} {
                set buffer_name ${prefix}tap_[string map {[ _ ] {}} $port]
                set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] $buffer_name]
                set net [odb::dbNet_create $block [patch_net_name $prefix $port]]
                [$buffer findITerm A] connect $tap
                [$buffer findITerm Y] connect $net
                lappend instances $buffer
                dict set nets $port $net
            } else {
                dict set nets $port $tap
            }
        }
    }

    foreach cell [dict get $patch cells] {
        lassign $cell master name pins
        if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
            set master SDFHx${drive}_ASAP7_75t_$vt
            set inst_name [patch_db_name $name]
        } else {
            regsub -all {[^A-Za-z0-9]+} $name _ base
            set inst_name ${prefix}[string trim $base _]
        }
        set library_cell [$db findMaster $master]
        if {$library_cell eq "NULL"} {
            error "patch import: no library cell $master"
        }
        if {[$block findInst $inst_name] ne "NULL"} {
            error "patch import: an instance $inst_name is already in the design"
        }
        set inst [odb::dbInst_create $block $library_cell $inst_name]
        lappend instances $inst
        dict for {pin net_name} $pins {
            if {[dict exists $ports $net_name] && [dict get $ports $net_name] eq "input"
                    && [dict get $inputs $net_name] eq ""} {
                continue
            }
            if {![dict exists $nets $net_name]} {
                dict set nets $net_name [odb::dbNet_create $block [patch_net_name $prefix $net_name]]
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "patch import: $master has no pin $pin"
            }
            $iterm connect [dict get $nets $net_name]
        }
    }

    set new_nets {}
    dict for {name net} $nets {
        if {![dict exists $inputs $name] || [dict get $inputs $name] ne $net} {
            lappend new_nets $net
        }
    }
    return [dict create instances $instances nets $new_nets outputs $outputs]
}

proc patch_names_reset {} {
    global patch_net_names
    set patch_net_names {}
}

proc patch_net_name {prefix name} {
    global patch_net_names
    regsub -all {[^A-Za-z0-9]+} $name {_} base
    set base [string trim $base _]
    set candidate ${prefix}$base
    set count 1
    while {[dict exists $patch_net_names $candidate] || [[ord::get_db_block] findNet $candidate] ne "NULL"} {
        set candidate ${prefix}${base}_$count
        incr count
    }
    dict set patch_net_names $candidate 1
    return $candidate
}
