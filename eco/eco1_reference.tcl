# -----------------------------------------------------------------------------
# eco1_reference.tcl  Release synthesis with the station-move patch spliced in
# -----------------------------------------------------------------------------

source flow/kit.tcl
source eco/patch_import.tcl

set netlist       $::env(REFERENCE_NETLIST)
set taps          $::env(REFERENCE_TAPS)
set patch_netlist $::env(REFERENCE_PATCH)
set output        $::env(REFERENCE_OUTPUT)
foreach file [list $netlist $taps $patch_netlist] {
    if {![file exists $file]} {
        error "ECO1 reference: missing input $file"
    }
}

read_verilog $netlist
link_design eoib_slice

set block  [ord::get_db_block]
set db     [ord::get_db]
set prefix eco1_

# =============================================================================
# Names
# =============================================================================

# A tap file may give a name as Verilog writes it or as the database stores
# it. A bus bit and an escaped name with brackets are different objects, so
# both readings are tried and exactly one must exist.
proc find_unique {kind name} {
    set block [ord::get_db_block]
    set plain [string map {\\ {}} $name]
    set found {}
    foreach candidate [lsort -unique [list $name $plain [patch_db_name $plain]]] {
        if {$kind eq "net"} {
            set object [$block findNet $candidate]
        } else {
            set object [$block findInst $candidate]
        }
        if {$object ne "NULL" && [lsearch -exact $found $object] < 0} {
            lappend found $object
        }
    }
    if {[llength $found] == 0} {
        error "ECO1 reference: no $kind $name in $::netlist"
    }
    if {[llength $found] > 1} {
        error "ECO1 reference: $kind name $name is ambiguous in $::netlist"
    }
    return [lindex $found 0]
}

# =============================================================================
# Taps
# =============================================================================

# Lines are "PORT NET" or "rewire INSTANCE/PIN OLD_NET PORT". Scan lines
# belong to the layout and are skipped, since the reference has no scan.
set patch [patch_read $patch_netlist]
set ports [dict get $patch ports]

set tap_nets {}
set rewires  {}
set handle [open $taps]
set number 0
foreach line [split [read $handle] \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    set where "$taps line $number"
    if {[lindex $fields 0] eq "scan"} {
        continue
    }
    if {[lindex $fields 0] eq "rewire" && [llength $fields] == 4} {
        lassign $fields - pin_path old_net port
        if {![regexp {^(.+)/([^/]+)$} $pin_path -> inst_name pin]} {
            error "ECO1 reference: $where: $pin_path is not INSTANCE/PIN"
        }
        lappend rewires [list $inst_name $pin $old_net $port $where]
        continue
    }
    if {[llength $fields] != 2} {
        error "ECO1 reference: $where is not understood: $line"
    }
    lassign $fields port net_name
    if {![dict exists $ports $port]} {
        error "ECO1 reference: $where: $port is not a port of the patch"
    }
    if {[dict exists $tap_nets $port]} {
        error "ECO1 reference: $where: port $port is given twice"
    }
    dict set tap_nets $port $net_name
}
close $handle

# Every input needs its net. An output may name the new net that it drives,
# which must then be new to the netlist.
patch_names_reset
set nets {}
dict for {port direction} $ports {
    if {$direction eq "input"} {
        if {![dict exists $tap_nets $port]} {
            error "ECO1 reference: input $port of the patch has no tap in $taps"
        }
        dict set nets $port [find_unique net [dict get $tap_nets $port]]
    } else {
        set name [patch_net_name $prefix $port]
        if {[dict exists $tap_nets $port]} {
            set name [string map {\\ {}} [dict get $tap_nets $port]]
            if {[$block findNet $name] ne "NULL"} {
                error "ECO1 reference: output $port names $name, a net that the netlist already has"
            }
        }
        dict set nets $port [odb::dbNet_create $block $name]
    }
}

# =============================================================================
# Patch cells
# =============================================================================

# The cells as the patch maps them. Flops stay plain flops with their
# register names, other cells and nets take the layout's eco1_ prefix.
set new_insts {}
foreach cell [dict get $patch cells] {
    lassign $cell master name pins
    if {[regexp {^DFF} $master]} {
        set inst_name [patch_db_name $name]
    } else {
        regsub -all {[^A-Za-z0-9]+} $name _ base
        set inst_name ${prefix}[string trim $base _]
    }
    set library_cell [$db findMaster $master]
    if {$library_cell eq "NULL"} {
        error "ECO1 reference: no library cell $master"
    }
    if {[$block findInst $inst_name] ne "NULL"} {
        error "ECO1 reference: an instance $inst_name is already in the netlist"
    }
    set inst [odb::dbInst_create $block $library_cell $inst_name]
    lappend new_insts $inst
    dict for {pin net_name} $pins {
        if {![dict exists $nets $net_name]} {
            dict set nets $net_name [odb::dbNet_create $block [patch_net_name $prefix $net_name]]
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "ECO1 reference: $master has no pin $pin"
        }
        $iterm connect [dict get $nets $net_name]
    }
}

# =============================================================================
# Rewired pins
# =============================================================================

# The layout may have removed a synthesis buffer or added its own, so a pin
# counts as on its old net when both nets come from the same driver through
# buffers alone.
proc buffer_source {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"
            && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

foreach rewire $rewires {
    lassign $rewire inst_name pin old_name port where
    set inst [find_unique instance $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO1 reference: $where: [$inst getName] has no pin $pin"
    }
    if {![$iterm isInputSignal]} {
        error "ECO1 reference: $where: [$inst getName]/$pin is not an input"
    }
    set old [find_unique net $old_name]
    set net [$iterm getNet]
    if {$net eq "NULL" || [buffer_source $net] ne [buffer_source $old]} {
        set actual [expr {$net eq "NULL" ? "no net" : [$net getName]}]
        error "ECO1 reference: $where: [$inst getName]/$pin is on $actual, not [$old getName]"
    }
    if {$net ne $old} {
        puts "ECO1 reference: [$inst getName]/$pin is on [$net getName], a buffered copy of [$old getName]"
    }
    if {![dict exists $ports $port] || [dict get $ports $port] ne "output"} {
        error "ECO1 reference: $where: $port is not an output of the patch"
    }
    $iterm disconnect
    $iterm connect [dict get $nets $port]
}

# An output that reaches no pin would leave its logic out of the proof
dict for {port direction} $ports {
    if {$direction ne "output"} {
        continue
    }
    set loads 0
    foreach iterm [[dict get $nets $port] getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0} {
        error "ECO1 reference: output $port of the patch drives no pin"
    }
}

set flops [llength [lsearch -all -regexp [lmap inst $new_insts {[$inst getMaster] getName}] {^DFF}]]
puts [format "ECO1 reference: %d patch cells, %d of them flops; %d input taps, %d pins rewired" \
    [llength $new_insts] $flops [llength [lsearch -all [dict values $ports] input]] [llength $rewires]]

write_verilog $output
puts "ECO1 reference: written to $output"
