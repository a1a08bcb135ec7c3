# -----------------------------------------------------------------------------
# eco1.tcl  Station-move ECO patched into the released routed database
# -----------------------------------------------------------------------------

source flow/corners.tcl
source eco/patch_import.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set source_db     [setting ECO1_SOURCE_DB build/eoib_slice/final/eoib_slice.odb]
set source_spef   [setting ECO1_SOURCE_SPEF [file rootname $source_db]]
set source_chains [setting ECO1_SOURCE_CHAINS build/eoib_slice/4_scan_chains.txt]
set eco_dir       [setting ECO1_BLOCK_DIR build/eoib_slice_eco1]
set patch_netlist [setting ECO1_PATCH $eco_dir/patch/station_moves_patch.v]
set reports       $eco_dir/reports

# The release's folders are never written: neither the folder of the start
# database nor, for a database in final/, the block folder above it.
set release_dirs [list [file normalize [file dirname $source_db]]]
if {[file tail [file dirname $source_db]] eq "final"} {
    lappend release_dirs [file normalize [file dirname [file dirname $source_db]]]
}
set target [file normalize $eco_dir]
foreach folder $release_dirs {
    if {$target eq $folder || [string first "$target/" "$folder/"] == 0 || [string first "$folder/" "$target/"] == 0} {
        error "ECO1: the ECO folder $eco_dir lies in or above the release folder $folder"
    }
}
foreach file [list $source_db $source_spef.slow.spef $source_spef.fast.spef $source_chains $patch_netlist] {
    if {![file exists $file]} {
        error "ECO1: missing input $file"
    }
}
file mkdir $reports

read_db $source_db
source flow/approved.tcl
source flow/site_gaps.tcl
source flow/supplies.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set prefix eco1_

set original {}
foreach inst [$block getInsts] {
    dict set original [$inst getName] [[$inst getMaster] getName]
}
set original_nets {}
foreach net [$block getNets] {
    dict set original_nets [$net getName] 1
}
set fill_before {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        dict set fill_before "$master [$inst getLocation]" 1
    }
}

set changed {}
proc mark_changed {args} {
    global changed
    foreach net $args {
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}

# =============================================================================
# Release timing
# =============================================================================

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $source_spef.$corner.spef
}
set release_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set release_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO1: release setup %.1f ps, hold %.1f ps" $release_setup $release_hold]

# =============================================================================
# Netlist queries
# =============================================================================

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst [patch_db_name $name]]
    if {$inst eq "NULL"} {
        error "ECO1: tap not found, no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO1: tap not found, [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc is_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

# Net at the output of the logic cell behind a chain of buffers
proc source_net {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL" && [is_buffer [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# Net behind the buffers that layout added, which the synthesis netlist has
# on the same pins. Synthesis names every logic cell _N_.
proc synthesis_net {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL" && [is_buffer [$driver getInst]]
            && ![regexp {^_\d+_$} [[$driver getInst] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# The net and its copies behind buffers, which carry the same value
proc net_copies {net} {
    set copies [list $net]
    for {set k 0} {$k < [llength $copies]} {incr k} {
        foreach iterm [[lindex $copies $k] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend copies $out
                }
            }
        }
    }
    return $copies
}

proc location {inst} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Of a net and its buffered copies, the one that reaches a point first:
# its arrival at SS plus 1 ps for each micron of wire to the point. The
# reset tree is a long chain of buffers, and its copy nearest the
# management registers comes 700 ps after the root.
proc nearest_copy {net point} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best $net
    set best_cost 1e18
    foreach copy [net_copies $net] {
        set driver [$copy getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set pin [get_pins -of_objects [get_cells [[$driver getInst] getName]] -filter "name == [[$driver getMTerm] getName]"]
        set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        set cost [expr {$arrival + double([distance [location [$driver getInst]] $point]) / $dbu}]
        if {$cost < $best_cost} {
            set best $copy
            set best_cost $cost
        }
    }
    return $best
}

proc register_output {name} {
    return [pin_net [eco_inst $name] QN]
}

# =============================================================================
# Cone evaluation
# =============================================================================

# A tap is checked by its logic function over the register outputs that it
# depends on. The cell functions come from Liberty.
proc cell_function {master pin} {
    global cell_functions
    if {![info exists cell_functions($master,$pin)]} {
        set cell [lindex [get_lib_cells */$master] 0]
        set text [[$cell find_liberty_port $pin] function]
        set text [string map {* " && " + " || " ^ " ^ "} $text]
        regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $text {$v(\1)} text
        set cell_functions($master,$pin) $text
    }
    return $cell_functions($master,$pin)
}

proc is_register_output {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 1
    }
    return [regexp {^(SDF|DFF|ICG|fake|TIE)} [[[$driver getInst] getMaster] getName]]
}

proc support {net} {
    set seen {}
    set sources {}
    set stack [list $net]
    while {[llength $stack] > 0} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {[is_register_output $net]} {
            lappend sources $net
            continue
        }
        foreach iterm [[[$net getFirstOutput] getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend stack [$iterm getNet]
            }
        }
    }
    return $sources
}

proc net_value {net values} {
    global net_values
    set name [$net getName]
    if {[dict exists $values $name]} {
        return [dict get $values $name]
    }
    if {[info exists net_values($name)]} {
        return $net_values($name)
    }
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    set function [cell_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set v([[$iterm getMTerm] getName]) [net_value [$iterm getNet] $values]
        }
    }
    set net_values($name) [expr "($function) ? 1 : 0"]
    return $net_values($name)
}

# Register names of a net's support, without the bracket escapes
proc support_registers {net} {
    set names {}
    foreach source [support $net] {
        set driver [$source getFirstOutput]
        if {$driver eq "NULL"} {
            lappend names "port:[$source getName]"
        } else {
            lappend names [string map {\\ {}} [[$driver getInst] getName]]
        }
    }
    return [lsort $names]
}

# Checks a net against an expected function of register QN values, over
# every assignment of its support. inputs lists the QN nets in the order of
# the bits of the argument of expected, a proc name.
proc check_function {what net inputs expected} {
    global net_values
    set sources [support $net]
    foreach source $sources {
        if {[lsearch -exact $inputs $source] < 0} {
            error "ECO1: tap $what ([$net getName]) depends on [$source getName], outside its expected support"
        }
    }
    set count [llength $inputs]
    for {set k 0} {$k < (1 << $count)} {incr k} {
        array unset net_values
        set values {}
        for {set i 0} {$i < $count} {incr i} {
            dict set values [[lindex $inputs $i] getName] [expr {($k >> $i) & 1}]
        }
        if {[net_value $net $values] != [$expected $k]} {
            error "ECO1: tap $what ([$net getName]) is not the expected function (input word $k)"
        }
    }
    puts "ECO1: tap $what is [$net getName], function checked over $count register outputs"
}

# =============================================================================
# Taps
# =============================================================================

set mgmt_point  [location [eco_inst {u_mgmt.operand_value[0]$_DFF_P_}]]
set engine_flop [eco_inst {u_table_engine.event_learns$_SDFF_PP0_}]
set engine_point [location $engine_flop]

set address_qn {}
set opcode_qn {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend address_qn [register_output "u_mgmt.operand_head\[$bit\]\$_DFF_P_"]
    lappend opcode_qn  [register_output "u_mgmt.rsp_word\[$bit\]\$_DFFE_PP_"]
}

# Address decode behind the operand clock gate. Its enable is
# accept | entry_load | (address_known & opcode[7:2] == 0) & (execute & opcode[1:0] == 1),
# and the last two terms are the nets that carry the new address.
proc known_function {word} {
    set address [expr {~$word & 0xff}]
    set upper   [expr {(~$word >> 8) & 0x3f}]
    set known   [expr {$address <= 0x06 || $address == 0x08 || $address == 0x09 || ($address >= 0x0C && $address < 0x1D)}]
    return [expr {$known && $upper == 0}]
}
proc read_function {word} {
    return [expr {$word == 4}]
}

set operand_gate [eco_inst u_mgmt.u_operands_4_gate.u_cell]
set enable_net   [pin_net $operand_gate ENA]
set enable_driver [[source_net $enable_net] getFirstOutput]
if {$enable_driver eq "NULL"} {
    error "ECO1: tap not found, the operand gate enable has no driver"
}
set known_net "NULL"
set read_net  "NULL"
foreach iterm [[$enable_driver getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
    }
    set net [source_net [$iterm getNet]]
    set names [support_registers $net]
    if {[llength $names] == 14 && [llength [lsearch -all $names {u_mgmt.operand_head*}]] == 8} {
        set known_net $net
    } elseif {[llength $names] == 3 && [llength [lsearch -all $names {u_mgmt.state*}]] == 1} {
        set read_net $net
    }
}
if {$known_net eq "NULL" || $read_net eq "NULL"} {
    error "ECO1: tap not found, the operand gate enable holds no address decode and read term"
}
check_function "address_known & opcode\[7:2\] == 0" $known_net [concat $address_qn [lrange $opcode_qn 2 7]] known_function

set execute_qn "NULL"
foreach source [support $read_net] {
    set name [[[$source getFirstOutput] getInst] getName]
    if {[string match {u_mgmt.state*} $name]} {
        set execute_qn $source
        set execute_register $name
    }
}
check_function "execute & opcode\[1:0\] == 1" $read_net [list $execute_qn [lindex $opcode_qn 0] [lindex $opcode_qn 1]] read_function
puts "ECO1: execute is the state register $execute_register"

# accept, the enable of the request clock gate
proc accept_function {word} {
    return [expr {$word == 0}]
}
set accept_net [source_net [pin_net [eco_inst u_mgmt.u_request_gate.u_cell] ENA]]
set accept_inputs {}
foreach name {u_decap_parse.req_valid$_SDFFE_PP0P_ u_table_engine.init_done$_SDFFE_PP0P_} {
    lappend accept_inputs [register_output $name]
}
foreach source [support $accept_net] {
    if {[string match {u_mgmt.state*} [[[$source getFirstOutput] getInst] getName]]} {
        lappend accept_inputs $source
    }
}
if {[llength $accept_inputs] != 3} {
    error "ECO1: tap not found, accept does not depend on one state register"
}
check_function accept $accept_net $accept_inputs accept_function

# found, inverted: oldest_held ? held_found : |engine_match
proc found_n_function {word} {
    set oldest [expr {!($word & 1)}]
    set held   [expr {!($word & 2)}]
    set any    [expr {(~$word >> 2) & 0x3f}]
    return [expr {!($oldest ? $held : $any != 0)}]
}
set found_inputs [list [register_output {u_table_engine.oldest_held$_SDFFE_PP0P_}] \
                       [register_output {u_table_engine.held_found$_DFF_P_}]]
for {set way 0} {$way < 6} {incr way} {
    lappend found_inputs [register_output "u_mac_table.way\[$way\].u_way.engine_match\$_DFF_P_"]
}
set found_n_net [$block findNet [setting ECO1_FOUND_N _38296_]]
if {$found_n_net eq "NULL"} {
    error "ECO1: tap not found, no net for found"
}
check_function "found inverted" $found_n_net $found_inputs found_n_function

# Bank writes. No net carries |write0 | |write1, but each bank has the NOR
# of its six way writes (write = oldest_held ? held_write : live_write),
# which feeds the retire condition. The held half is checked here on random
# values of the rest of the cone; the live half rests on equivalence.
set oldest_qn [lindex $found_inputs 0]
set unwritten {}
foreach bank {0 1} default {_37763_ _37735_} {
    set net [$block findNet [setting ECO1_UNWRITTEN$bank $default]]
    if {$net eq "NULL"} {
        error "ECO1: tap not found, no net for the bank $bank write NOR"
    }
    set own {}
    set other {}
    for {set way 0} {$way < 6} {incr way} {
        lappend own   [register_output "u_table_engine.held_write${bank}\[$way\]\$_DFF_P_"]
        lappend other [register_output "u_table_engine.held_write[expr {1 - $bank}]\[$way\]\$_DFF_P_"]
    }
    set sources [support $net]
    foreach held $own {
        if {[lsearch -exact $sources $held] < 0} {
            error "ECO1: tap bank $bank write NOR ([$net getName]) does not depend on [$held getName]"
        }
    }
    foreach held [concat $other [list [lindex $found_inputs 1]]] {
        if {[lsearch -exact $sources $held] >= 0} {
            error "ECO1: tap bank $bank write NOR ([$net getName]) depends on [$held getName]"
        }
    }
    expr {srand(1)}
    for {set trial 0} {$trial < 256} {incr trial} {
        set values {}
        foreach source $sources {
            dict set values [$source getName] [expr {int(rand() * 2)}]
        }
        set any 0
        foreach held $own {
            set bit [expr {rand() < 0.8}]
            dict set values [$held getName] $bit
            set any [expr {$any || !$bit}]
        }
        dict set values [$oldest_qn getName] 0
        array unset net_values
        if {[net_value $net $values] != !$any} {
            error "ECO1: tap bank $bank write NOR ([$net getName]) misses a held write"
        }
        dict set values [$oldest_qn getName] 1
        array unset net_values
        set live [net_value $net $values]
        foreach held $own {
            dict set values [$held getName] [expr {int(rand() * 2)}]
        }
        array unset net_values
        if {[net_value $net $values] != $live} {
            error "ECO1: tap bank $bank write NOR ([$net getName]) takes a held write while none is held"
        }
    }
    puts "ECO1: tap bank $bank write NOR is [$net getName], held writes checked on 256 random cones"
    lappend unwritten $net
}

set learn_event_next [source_net [pin_net $engine_flop D]]
set reset_n [register_output {u_reset.rst$_DFF_P_}]
puts "ECO1: tap learn event next state is [$learn_event_next getName], reset is the QN of u_reset.rst"

# Loads of the decode that move to the new decode: those that reach the
# operand clock gate or the status bit. Any other load (the register write)
# keeps the release decode, since no release register lies at 0x1D.
set status_flop [eco_inst {u_mgmt.rsp_word[17]$_DFF_P_}]
set targets [list [$operand_gate findITerm ENA] [$status_flop findITerm D]]
proc reaches {iterm targets depth} {
    if {[lsearch -exact $targets $iterm] >= 0} {
        return 1
    }
    set inst [$iterm getInst]
    if {$depth == 0 || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal] && [reaches $load $targets [expr {$depth - 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}
set decode_loads {}
set kept_loads 0
foreach copy [net_copies $known_net] {
    foreach iterm [$copy getITerms] {
        if {![$iterm isInputSignal] || [is_buffer [$iterm getInst]]} {
            continue
        }
        set hits 0
        foreach target $targets {
            incr hits [reaches $iterm [list $target] 6]
        }
        if {$hits > 1} {
            error "ECO1: [[$iterm getInst] getName] of the decode feeds both the gate and the status"
        } elseif {$hits == 1} {
            lappend decode_loads $iterm
        } else {
            incr kept_loads
        }
    }
}
if {[llength $decode_loads] != 2} {
    error "ECO1: tap not found, [llength $decode_loads] loads of the decode reach the gate and the status, not 2"
}
puts "ECO1: decode loads moved: [join [lmap iterm $decode_loads {concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] {, }]; $kept_loads kept"

set value_flops {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend value_flops [eco_inst "u_mgmt.operand_value\[$bit\]\$_DFF_P_"]
}

# =============================================================================
# Release figures
# =============================================================================

# Chains as the release stitched them, and the clock arrival of each flop
proc read_chains {file} {
    set block [ord::get_db_block]
    set handle [open $file]
    set chains {}
    set chain -1
    foreach line [split [read $handle] \n] {
        if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock length]} {
            dict set chains $chain [dict create clock $clock length $length members {}]
        } elseif {$line ne ""} {
            set inst [$block findInst $line]
            if {$chain < 0 || $inst eq "NULL"} {
                error "ECO1: chain file line '$line' names no flop of the design"
            }
            dict with chains $chain {
                lappend members $inst
            }
        }
    }
    close $handle
    dict for {chain entry} $chains {
        if {[llength [dict get $entry members]] != [dict get $entry length]} {
            error "ECO1: chain $chain lists [llength [dict get $entry members]] flops against [dict get $entry length]"
        }
    }
    return $chains
}

# Late arrival (SS) and early arrival (FF) at a flop's clock pin
proc clock_arrival {inst} {
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $late eq "INF" || $early eq "" || $early eq "INF"} {
        error "ECO1: no clock arrival at [$inst getName]/CLK"
    }
    return [list $late $early]
}

set chains [read_chains $source_chains]
set arrivals {}
set early_arrivals {}
dict for {chain entry} $chains {
    foreach inst [dict get $entry members] {
        lassign [clock_arrival $inst] late early
        dict set arrivals [$inst getName] $late
        dict set early_arrivals [$inst getName] $early
    }
}

# The register tree's leaf net above a flop, or NULL behind a clock gate
proc free_leaf_net {iterm} {
    set leaf [$iterm getNet]
    set net $leaf
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV)} $master]} {
            return "NULL"
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "clk"} {
            return $leaf
        }
    }
    return "NULL"
}

# Leaf nets with their buffer's place and the mean arrival of their flops
set leaves {}
set early_leaves {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]
            || ![dict exists $arrivals [$inst getName]]} {
        continue
    }
    set leaf [free_leaf_net $clock_pin]
    if {$leaf ne "NULL"} {
        dict lappend leaves [$leaf getName] [dict get $arrivals [$inst getName]]
        dict lappend early_leaves [$leaf getName] [dict get $early_arrivals [$inst getName]]
    }
}

proc sta_pin {iterm} {
    return [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
}
set endpoints_before {}
foreach iterm [concat [lmap flop $value_flops {$flop findITerm D}] $targets] {
    set pin [sta_pin $iterm]
    dict set endpoints_before [get_full_name $pin] [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

# =============================================================================
# Patch
# =============================================================================

set inputs [dict create \
    clk              "" \
    reset_n          [nearest_copy $reset_n $mgmt_point] \
    learn_event_next $learn_event_next \
    found_n          $found_n_net \
    unwritten_bank0  [lindex $unwritten 0] \
    unwritten_bank1  [lindex $unwritten 1] \
    execute_n        [nearest_copy $execute_qn $mgmt_point] \
    accept           [nearest_copy $accept_net $mgmt_point] \
    known_opcode     $known_net]
for {set bit 0} {$bit < 8} {incr bit} {
    dict set inputs "address_n\[$bit\]" [nearest_copy [lindex $address_qn $bit] $mgmt_point]
    dict set inputs "opcode_n\[$bit\]"  [nearest_copy [lindex $opcode_qn $bit] $mgmt_point]
}
for {set bit 0} {$bit < 32} {incr bit} {
    dict set inputs "value_next\[$bit\]" [pin_net [lindex $value_flops $bit] D]
}

# Taps by their names in the synthesis netlist. The new flops hang on the
# register tree, whose root is the clk port's net.
set tap_names [dict create clk [[[$block findBTerm clk] getNet] getName]]
dict for {port net} $inputs {
    if {$net ne ""} {
        dict set tap_names $port [[source_net $net] getName]
    }
}

# The route stage reads its guides from this database. Every net is routed
# globally before the edits, once the taps are chosen on the release's
# timing, and the incremental global route that ends after them routes
# again each net whose pins were added, removed or moved.
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $reports/congestion_eco1.rpt
global_route -start_incremental

set tap_buffer_cell BUFx2_ASAP7_75t_R
set patch [patch_import $patch_netlist $inputs $prefix 4 $tap_buffer_cell]
set new_insts [dict get $patch instances]
set patch_cells [llength $new_insts]
set outputs   [dict get $patch outputs]
mark_changed {*}[dict get $patch nets]
dict for {port net} $inputs {
    if {$net ne ""} {
        mark_changed $net
    }
}

# Read leg ahead of the operand flops, new decode into the gate and status
set rewires {}
for {set bit 0} {$bit < 32} {incr bit} {
    set d [[lindex $value_flops $bit] findITerm D]
    lappend rewires [list $d [synthesis_net [$d getNet]] "value_d\[$bit\]"]
    $d disconnect
    $d connect [dict get $outputs "value_d\[$bit\]"]
}
foreach iterm $decode_loads {
    lappend rewires [list $iterm [synthesis_net [$iterm getNet]] known_opcode_next]
    mark_changed [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $outputs known_opcode_next]
}

set new_flops {}
foreach inst $new_insts {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend new_flops $inst
    }
}
puts "ECO1: patch of [llength $new_insts] cells, [llength $new_flops] of them flops"
if {[llength $new_flops] != 34} {
    error "ECO1: the patch holds [llength $new_flops] flops, not 34"
}

# =============================================================================
# Placement
# =============================================================================

# Each new cell starts at the mean of the pins that it talks to, found by
# relaxation: a net driven by a release cell pulls toward that driver, a
# net driven by a new cell toward its release loads. A flop's output net
# pulls weakly, so that flops stay by the logic of their next state, where
# the release paths end.
set is_new {}
foreach inst $new_insts {
    dict set is_new [$inst getName] 1
}
set places {}
set net_weights {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [[$iterm getMTerm] getName] ne "CLK"} {
            dict set net_weights [$net getName] $net
        }
    }
}
set anchors {}
dict for {name net} $net_weights {
    set driver [$net getFirstOutput]
    set fixed {}
    set moving {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || $iterm eq $driver} {
            continue
        }
        if {[dict exists $is_new [[$iterm getInst] getName]]} {
            lappend moving [[$iterm getInst] getName]
        } elseif {$driver ne "NULL" && [dict exists $is_new [[$driver getInst] getName]]} {
            lappend fixed [location [$iterm getInst]]
        }
    }
    if {$driver ne "NULL"} {
        if {[dict exists $is_new [[$driver getInst] getName]]} {
            lappend moving [[$driver getInst] getName]
        } else {
            lappend fixed [location [$driver getInst]]
        }
    }
    set weight [expr {1.0 / max(1, [llength $fixed] + [llength $moving] - 1)}]
    if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
        set weight [expr {$weight * 0.2}]
    }
    dict set anchors $name [list $weight $fixed $moving]
}
set center [list [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}] \
                 [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]]
foreach inst $new_insts {
    dict set places [$inst getName] $mgmt_point
}
for {set round 0} {$round < 60} {incr round} {
    set sums {}
    dict for {name anchor} $anchors {
        lassign $anchor weight fixed moving
        set points $fixed
        foreach other $moving {
            lappend points [dict get $places $other]
        }
        foreach member $moving {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach point $points other [concat [lrepeat [llength $fixed] ""] $moving] {
                if {$other eq $member} {
                    continue
                }
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
                incr count
            }
            if {$count > 0} {
                dict update sums $member entry {
                    if {![info exists entry]} {
                        set entry {0.0 0.0 0.0}
                    }
                    lassign $entry x y w
                    set entry [list [expr {$x + $weight * $sum_x / $count}] [expr {$y + $weight * $sum_y / $count}] \
                                    [expr {$w + $weight}]]
                }
            }
        }
    }
    dict for {member entry} $sums {
        lassign $entry x y w
        dict set places $member [list [expr {$x / $w}] [expr {$y / $w}]]
    }
}
foreach inst $new_insts {
    lassign [dict get $places [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# Fill and decap cells go only around the cells to be placed, so the rest
# of the fill stays as released. A window reaches a row up and down and a
# few microns to each side, and grows while the legalizer finds no room.
proc clear_fill {insts reach} {
    global original
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach_x [expr {round($reach * $dbu)}]
    set reach_y [expr {round(0.27 * $dbu)}]
    set boxes {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
                            [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        foreach window $boxes {
            lassign $window x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    return $removed
}

# Only new cells move; every release cell is locked
proc legalize {insts} {
    global original
    set block [ord::get_db_block]
    foreach reach {3 6 12 24} {
        puts "ECO1: [clear_fill $insts $reach] fill cells cleared within $reach um of [llength $insts] cells"
        set locked {}
        foreach inst [$block getInsts] {
            if {[dict exists $original [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        set failed [catch {detailed_placement} message]
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        if {!$failed} {
            return
        }
        puts "ECO1: legalization found no room ($message)"
    }
    error "ECO1: the new cells found no legal place"
}

set targets_before {}
foreach inst $new_insts {
    dict set targets_before [$inst getName] [$inst getLocation]
}
legalize $new_insts

# =============================================================================
# Clock
# =============================================================================

# Each new flop joins the nearest leaf buffer's net of the free register
# tree, at most three to a leaf, among the leaves whose mean FF arrival lies
# within 15 ps before the median FF clock arrival of the release registers
# that launch into the new flops' data pins. The reset and response
# registers reach those pins through short paths, and on the release layout
# of the clean checkout the nearest leaves, 12 to 19 ps later than those
# registers, left the data pins 10 to 26 ps short of hold.
set leaf_load_limit 3
set leaf_nets {}
set leaf_early {}
foreach name [dict keys $leaves] {
    set net [$block findNet $name]
    dict set leaf_nets $name [list $net [location [[$net getFirstOutput] getInst]]]
    dict set leaf_early $name [tcl::mathop::/ [tcl::mathop::+ {*}[dict get $early_leaves $name]] \
        [llength [dict get $early_leaves $name]]]
}
proc nearest_leaf {point low high} {
    global leaf_nets leaf_joins leaf_early leaf_load_limit
    set best ""
    set best_distance 1e18
    dict for {name entry} $leaf_nets {
        if {[dict exists $leaf_joins $name] && [dict get $leaf_joins $name] >= $leaf_load_limit} {
            continue
        }
        set early [dict get $leaf_early $name]
        if {$early < $low || $early > $high} {
            continue
        }
        set d [distance [lindex $entry 1] $point]
        if {$d < $best_distance} {
            set best $name
            set best_distance $d
        }
    }
    return [list $best $best_distance]
}
set new_names {}
foreach flop $new_flops {
    dict set new_names [$flop getName] 1
}
set launchers {}
foreach flop $new_flops {
    foreach source [support [[$flop findITerm D] getNet]] {
        set driver [$source getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {![dict exists $new_names [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            dict set launchers [$inst getName] [lindex [clock_arrival $inst] 1]
        }
    }
}
if {[dict size $launchers] == 0} {
    error "ECO1: no release register launches into the new flops"
}
set launch_early [lsort -real [dict values $launchers]]
set median_early [lindex $launch_early [expr {[llength $launch_early] / 2}]]
set flop_leaf {}
set leaf_joins {}
set far 0
foreach flop $new_flops {
    lassign [nearest_leaf [location $flop] -1e18 1e18] nearest nearest_distance
    lassign [nearest_leaf [location $flop] [expr {$median_early - 15}] $median_early] best best_distance
    if {$best eq ""} {
        error "ECO1: no leaf with room within 15 ps before $median_early ps at FF for [$flop getName]"
    }
    if {$best ne $nearest} {
        incr far
    }
    set net [lindex [dict get $leaf_nets $best] 0]
    [$flop findITerm CLK] connect $net
    mark_changed $net
    dict incr leaf_joins $best
    set arrival [tcl::mathop::/ [tcl::mathop::+ {*}[dict get $leaves $best]] [llength [dict get $leaves $best]]]
    set early [dict get $leaf_early $best]
    dict set flop_leaf [$flop getName] [list $best $arrival $early [expr {double($best_distance) / $dbu}]]
}
puts [format "ECO1: %d release registers launch into the new flops, median %.1f ps at FF; leaves within 15 ps before it; %d flops on a leaf other than the nearest, %.1f um at most" \
    [dict size $launchers] $median_early $far [tcl::mathfunc::max {*}[lmap {name entry} $flop_leaf {lindex $entry 3}]]]

# =============================================================================
# Scan
# =============================================================================

# Chains must stay within one flop of each other (783 or 784 after the
# ECO), so each clk chain takes two flops and four of the shorter ones
# three. A flop goes between two neighbours of its arrival bin (20 ps, as
# the tree stage ordered the chains, latest bin first), where the detour is
# shortest; never at a chain's ends, whose ports have buffers.
set bin_width 20
set clock_chains {}
set lengths {}
dict for {chain entry} $chains {
    if {[dict get $entry clock] eq "clk"} {
        lappend clock_chains $chain
        lappend lengths [dict get $entry length]
    }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set total [expr {[tcl::mathop::+ {*}$lengths] + [llength $new_flops]}]

proc bin_of {arrival} {
    global bin_width
    return [expr {int(floor($arrival / $bin_width))}]
}

# Best gap of a chain for a flop: {detour index}, with index the place of
# the flop after the gap. A gap first qualifies when its neighbours' bins
# enclose the flop's and their FF arrivals let shift hold pass: the
# neighbour before may come at most 15 ps before the flop, the one after at
# most 15 ps after it. Bins hold at SS, and a neighbour behind a clock gate
# comes earlier at FF than its bin says. Failing that, gaps whose
# neighbours lie within one bin, then two, and then without the FF window;
# the hold repair below takes what is left.
set hold_window 15
proc best_gap {members bins flop_point flop_bin flop_early} {
    global early_arrivals hold_window
    foreach {tolerance window} {0 1 1 1 2 1 0 0 1 0 2 0} {
        set best [list 1e18 -1]
        for {set k 1} {$k < [llength $members]} {incr k} {
            set before [lindex $bins [expr {$k - 1}]]
            set after  [lindex $bins $k]
            if {$tolerance == 0} {
                if {$before < $flop_bin || $after > $flop_bin} {
                    continue
                }
            } elseif {abs($before - $flop_bin) > $tolerance || abs($after - $flop_bin) > $tolerance} {
                continue
            }
            set a [lindex $members [expr {$k - 1}]]
            set b [lindex $members $k]
            if {$window && ([dict get $early_arrivals [$a getName]] < $flop_early - $hold_window
                    || [dict get $early_arrivals [$b getName]] > $flop_early + $hold_window)} {
                continue
            }
            set a [location $a]
            set b [location $b]
            set detour [expr {[distance $a $flop_point] + [distance $flop_point $b] - [distance $a $b]}]
            if {$detour < [lindex $best 0]} {
                set best [list $detour $k]
            }
        }
        if {[lindex $best 1] >= 0} {
            return $best
        }
    }
    return $best
}

proc chain_bins {members} {
    global arrivals
    return [lmap inst $members {bin_of [dict get $arrivals [$inst getName]]}]
}

# Chains' capacities: two each, three for four of the shortest, those
# nearest to the new flops. Only a chain with a gap for the flop's bin
# (best_gap) can take it.
set capacity {}
set costs {}
set options {}
foreach chain $clock_chains {
    set members [dict get $chains $chain members]
    set bins [chain_bins $members]
    foreach flop $new_flops {
        lassign [dict get $flop_leaf [$flop getName]] leaf arrival early
        lassign [best_gap $members $bins [location $flop] [bin_of $arrival] $early] detour index
        if {$index >= 0} {
            lappend costs [list $detour $chain $flop]
            dict lappend options [$flop getName] [list $detour $chain]
        }
    }
    dict set capacity $chain 2
}
set by_bin {}
foreach flop $new_flops {
    lassign [dict get $flop_leaf [$flop getName]] leaf arrival early
    dict incr by_bin [bin_of $arrival]
}
puts "ECO1: new flops by arrival bin: [join [lmap {bin count} [lsort -stride 2 -integer -index 0 $by_bin] {list $bin:$count}] { }]"
set extra [expr {[llength $new_flops] - 2 * [llength $clock_chains]}]
set short_chains {}
foreach chain $clock_chains {
    if {[dict get $chains $chain length] == $shortest} {
        set nearest 1e18
        foreach cost $costs {
            if {[lindex $cost 1] == $chain} {
                set nearest [expr {min($nearest, [lindex $cost 0])}]
            }
        }
        lappend short_chains [list $nearest $chain]
    }
}
if {$extra < 0 || $extra > [llength $short_chains]} {
    error "ECO1: [llength $new_flops] flops do not spread two or three to a chain over [llength $clock_chains] chains"
}
foreach item [lrange [lsort -real -index 0 $short_chains] 0 [expr {$extra - 1}]] {
    dict set capacity [lindex $item 1] 3
}

# Shortest detours first. The capacities add up to the flops exactly, so a
# flop left over takes a chain from one already placed, which moves to
# another of its chains (an augmenting path).
set assigned {}
foreach cost [lsort -real -index 0 $costs] {
    lassign $cost detour chain flop
    if {[dict exists $assigned [$flop getName]] || [dict get $capacity $chain] == 0} {
        continue
    }
    dict set assigned [$flop getName] $chain
    dict incr capacity $chain -1
}
proc augment {name visited_name} {
    upvar 1 $visited_name visited
    global options assigned capacity
    if {![dict exists $options $name]} {
        return 0
    }
    foreach option [lsort -real -index 0 [dict get $options $name]] {
        set chain [lindex $option 1]
        if {[dict exists $visited $chain]} {
            continue
        }
        dict set visited $chain 1
        if {[dict get $capacity $chain] > 0} {
            dict set assigned $name $chain
            dict incr capacity $chain -1
            return 1
        }
        dict for {other taken} $assigned {
            if {$taken == $chain && $other ne $name && [augment $other visited]} {
                dict set assigned $name $chain
                return 1
            }
        }
    }
    return 0
}
set moved 0
foreach flop $new_flops {
    set name [$flop getName]
    if {[dict exists $assigned $name]} {
        continue
    }
    set visited {}
    if {![augment $name visited]} {
        lassign [dict get $flop_leaf $name] leaf arrival early
        set chains_open [expr {[dict exists $options $name] ? [llength [dict get $options $name]] : 0}]
        error "ECO1: no chain with room has a gap for $name in bin [bin_of $arrival] ($chains_open chains have one)"
    }
    incr moved
}
puts "ECO1: chains assigned, [expr {[llength $new_flops] - $moved}] by shortest detour and $moved through another flop's move"

# The nearest release flop lends its scan enable net
proc nearest_enable {point} {
    global chains
    set best "NULL"
    set best_distance 1e18
    dict for {chain entry} $chains {
        foreach inst [dict get $entry members] {
            set d [distance [location $inst] $point]
            if {$d < $best_distance} {
                set best_distance $d
                set best [[$inst findITerm SE] getNet]
            }
        }
    }
    return $best
}

set scan_buffer_cell BUFx2_ASAP7_75t_R
set scan_buffers {}
set scan_report {}
set scan_taps {}
foreach flop $new_flops {
    set chain [dict get $assigned [$flop getName]]
    set members [dict get $chains $chain members]
    set bins [chain_bins $members]
    lassign [dict get $flop_leaf [$flop getName]] leaf arrival early
    set flop_bin [bin_of $arrival]
    lassign [best_gap $members $bins [location $flop] $flop_bin $early] detour index
    if {$index < 0} {
        error "ECO1: chain $chain has no gap for [$flop getName] in bin $flop_bin"
    }
    set before [lindex $members [expr {$index - 1}]]
    set after  [lindex $members $index]

    # The flop takes its successor's scan input. Where that net is also a
    # functional output, a buffer by the successor drives the detour.
    set si [$after findITerm SI]
    set scan_net [$si getNet]
    set chain_net [$scan_net getName]
    set other_loads 0
    foreach iterm [$scan_net getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $si} {
            incr other_loads
        }
    }
    $si disconnect
    mark_changed $scan_net
    if {$other_loads > 0} {
        set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer_cell] ${prefix}scan_buffer_[llength $scan_buffers]]
        set buffer_net [odb::dbNet_create $block ${prefix}scan_net_[llength $scan_buffers]]
        lassign [$after getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $scan_net
        [$buffer findITerm Y] connect $buffer_net
        lappend scan_buffers $buffer
        mark_changed $buffer_net
        set scan_net $buffer_net
    }
    [$flop findITerm SI] connect $scan_net
    set qn [$flop findITerm QN]
    if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $block [patch_net_name $prefix [$flop getName]_qn]]
    }
    $si connect [$qn getNet]
    mark_changed [$qn getNet]
    set enable [nearest_enable [location $flop]]
    [$flop findITerm SE] connect $enable
    mark_changed $enable

    dict set arrivals [$flop getName] $arrival
    dict set early_arrivals [$flop getName] $early
    dict set chains $chain members [linsert $members $index $flop]
    dict set chains $chain length [expr {[llength $members] + 1}]
    lappend scan_report [list [$flop getName] $chain $index $flop_bin $arrival [$before getName] [$after getName] \
        [expr {double($detour) / $dbu}] $leaf $early]
    lappend scan_taps [list [$flop getName] $chain $chain_net [$enable getName] [$after getName]]
}
set new_insts [concat $new_insts $scan_buffers]

set chain_file $eco_dir/4_scan_chains.txt
set handle [open $chain_file w]
dict for {chain entry} $chains {
    puts $handle "chain $chain [dict get $entry clock] [dict get $entry length]"
    foreach inst [dict get $entry members] {
        puts $handle [$inst getName]
    }
}
close $handle
set lengths_after [lmap chain $clock_chains {dict get $chains $chain length}]
puts "ECO1: clk chains [tcl::mathfunc::min {*}$lengths_after] to [tcl::mathfunc::max {*}$lengths_after] flops, written to $chain_file"

# =============================================================================
# Repair of the new nets
# =============================================================================

# Repair sees only the patch: release nets are dont_touch for the call, and
# the marks that the release had are restored after it. Release cells stay
# free, since a buffer on a new net may take a release load pin (a scan
# input); every new net has a new driver, so no release cell is resized.
proc hold_release_nets {free} {
    global original_nets
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[dict exists $original_nets [$net getName]] && ![dict exists $free [$net getName]]
                && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    return $held
}

proc release_nets {held} {
    foreach net $held {
        $net setDoNotTouch 0
    }
}

# Cells that no earlier step made, fill aside
proc cells_since {known} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $known [$inst getName]] && ![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc known_cells {} {
    set known {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set known [$inst getName] 1
    }
    return $known
}

estimate_parasitics -placement

set known [known_cells]
set held [hold_release_nets {}]
repair_design -slew_margin 20 -max_wire_length 90
release_nets $held
set repair_buffers [cells_since $known]
foreach inst $repair_buffers {
    foreach iterm [$inst getITerms] {
        mark_changed [$iterm getNet]
    }
}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        mark_changed [$iterm getNet]
    }
}
puts "ECO1: repair added [llength $repair_buffers] buffers on new nets"
legalize [concat $scan_buffers $repair_buffers]

# =============================================================================
# Timing
# =============================================================================

# Changed nets are timed on their placement estimate, every other net on the
# release's extraction, from which the changed nets are left out.
proc filter_spef {input output skip} {
    set in  [open $input]
    set out [open $output w]
    set names {}
    set in_map 0
    set skipping 0
    while {[gets $in line] >= 0} {
        if {[string match {\*NAME_MAP*} $line]} {
            set in_map 1
        } elseif {$in_map && [regexp {^\*(\d+) (\S+)$} $line -> index name]} {
            dict set names *$index [string map {\\ {}} $name]
        } elseif {[regexp {^\*D_NET (\S+)} $line -> net]} {
            set in_map 0
            if {[dict exists $names $net]} {
                set net [dict get $names $net]
            }
            set skipping [dict exists $skip [string map {\\ {}} $net]]
        }
        if {!$skipping} {
            puts $out $line
        }
        if {$skipping && [string match {\*END*} $line]} {
            set skipping 0
        }
    }
    close $in
    close $out
}

proc mixed_parasitics {} {
    global changed eco_dir source_spef
    set skip {}
    foreach name [dict keys $changed] {
        dict set skip [string map {\\ {}} $name] 1
    }
    file mkdir $eco_dir/timing
    estimate_parasitics -placement
    foreach corner {slow fast} {
        filter_spef $source_spef.$corner.spef $eco_dir/timing/unchanged.$corner.spef $skip
        read_spef -corner $corner $eco_dir/timing/unchanged.$corner.spef
        file delete $eco_dir/timing/unchanged.$corner.spef
    }
}

mixed_parasitics

# Endpoints of the new paths: the new flops, the rewired release pins and
# the scan inputs after each new flop
set endpoints {}
foreach inst $new_flops {
    foreach pin {D SI} {
        lappend endpoints [$inst findITerm $pin]
    }
}
foreach flop $value_flops {
    lappend endpoints [$flop findITerm D]
}
lappend endpoints {*}$targets
foreach item $scan_report {
    lappend endpoints [[$block findInst [lindex $item 6]] findITerm SI]
}

proc corner_slack {pin corner kind} {
    set path [lindex [find_timing_paths -to $pin -corner $corner -path_delay $kind -group_path_count 1] 0]
    if {$path eq ""} {
        return "none"
    }
    return [format "%.1f" [get_property $path slack]]
}

# Hold on the new paths, the scan inputs chiefly. Each endpoint under the
# margin at FF gets a chain of buffers by its pin, one for each 10 ps
# missing, on its own net, and the block is timed again on the mixed
# parasitics after each round. The resizer's hold repair is not used: it
# estimates the nets that it touches from placement, and in a trial it
# judged these paths 20 ps better than the extraction does.
set hold_margin 5
set hold_buffer_cell BUFx2_ASAP7_75t_R
set hold_buffers {}
for {set round 0} {$round < 4} {incr round} {
    # Release endpoints whose data net changed count too
    foreach path [find_timing_paths -corner fast -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $hold_margin] {
        set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
        if {$iterm ne "" && $iterm ne "NULL" && [$iterm getNet] ne "NULL"
                && [dict exists $changed [[$iterm getNet] getName]] && [lsearch -exact $endpoints $iterm] < 0} {
            lappend endpoints $iterm
        }
    }
    set short {}
    foreach iterm $endpoints {
        set slack [corner_slack [sta_pin $iterm] fast min]
        if {$slack ne "none" && $slack < $hold_margin} {
            if {![dict exists $changed [[$iterm getNet] getName]]} {
                puts "ECO1: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is short of hold ($slack ps) on a release net"
                continue
            }
            lappend short [list $iterm $slack]
        }
    }
    if {[llength $short] == 0} {
        break
    }
    set added {}
    foreach item $short {
        lassign $item iterm slack
        set count [expr {max(1, int(ceil(($hold_margin - $slack) / 10.0)))}]
        set path [lindex [find_timing_paths -to [sta_pin $iterm] -corner fast -path_delay min -group_path_count 1] 0]
        set start [get_property $path startpoint]
        set launch [get_property $start arrival_min_rise]
        set capture [get_property [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == CLK"] \
            arrival_min_rise]
        puts [format "ECO1: hold round %d, %s/%s at %s ps from %s (clock %.1f ps against %.1f), %d buffers" $round \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slack [get_full_name $start] $launch $capture $count]
        lassign [[$iterm getInst] getLocation] x y
        for {set k 0} {$k < $count} {incr k} {
            set index [llength $hold_buffers]
            set buffer [odb::dbInst_create $block [$db findMaster $hold_buffer_cell] ${prefix}hold_buffer_$index]
            set net [odb::dbNet_create $block ${prefix}hold_net_$index]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set old [$iterm getNet]
            $iterm disconnect
            [$buffer findITerm A] connect $old
            [$buffer findITerm Y] connect $net
            $iterm connect $net
            mark_changed $old $net
            lappend hold_buffers $buffer
            lappend added $buffer
        }
    }
    puts "ECO1: hold round $round, [llength $short] endpoints under $hold_margin ps, [llength $added] buffers"
    legalize $added
    mixed_parasitics
}
set new_insts [concat $new_insts $repair_buffers $hold_buffers]

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]

set rows {}
set worst_setup 1e9
set worst_hold 1e9
foreach iterm $endpoints {
    set pin [sta_pin $iterm]
    set setup_slack [corner_slack $pin slow max]
    set hold_slack  [corner_slack $pin fast min]
    if {$setup_slack eq "none" || $hold_slack eq "none"} {
        error "ECO1: no timed path to [get_full_name $pin]"
    }
    set worst_setup [expr {min($worst_setup, $setup_slack)}]
    set worst_hold  [expr {min($worst_hold, $hold_slack)}]
    set name [get_full_name $pin]
    set before ""
    if {[dict exists $endpoints_before $name]} {
        lassign [dict get $endpoints_before $name] before_setup before_hold
        set before [format "%8.1f %8.1f" $before_setup $before_hold]
    }
    lappend rows [format "%-56s %8.1f %8.1f   %s" $name $setup_slack $hold_slack $before]
}

set handle [open $reports/eco1_timing.rpt w]
puts $handle "# Station-move ECO timing, written by flow/eco1.tcl"
puts $handle "# Changed nets on placement estimates, the rest on the release extraction"
puts $handle "# Setup at SS (corner slow), hold at FF (corner fast), in ps"
puts $handle [format "%-24s %8s %8s" "" Setup Hold]
puts $handle [format "%-24s %8.1f %8.1f" "Release, all paths" $release_setup $release_hold]
puts $handle [format "%-24s %8.1f %8.1f" "ECO, all paths" $setup $hold]
puts $handle [format "%-24s %8.1f %8.1f" "ECO, new paths" $worst_setup $worst_hold]
puts $handle ""
puts $handle [format "%-56s %8s %8s   %8s %8s" Endpoint Setup Hold "Release" ""]
foreach row $rows {
    puts $handle $row
}
close $handle

set sta_endpoints [lmap iterm $endpoints {sta_pin $iterm}]
report_checks -path_delay max -corner slow -to $sta_endpoints -format full_clock_expanded > $reports/eco1_setup_path.rpt
report_checks -path_delay min -corner fast -to $sta_endpoints -format full_clock_expanded > $reports/eco1_hold_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco1_electrical.rpt

# Worst endpoints of the whole block, each marked when its clock leaf or its
# data net is a changed net and so timed on an estimate
proc worst_endpoints {corner kind count file} {
    global changed
    set handle [open $file w]
    puts $handle "# Worst $kind endpoints at corner $corner, written by flow/eco1.tcl"
    puts $handle "# C: clock net of the capture flop changed; D: its data net changed"
    set paths {}
    foreach path [find_timing_paths -corner $corner -path_delay $kind -group_path_count $count -endpoint_path_count 1] {
        lappend paths [list [get_property $path slack] $path]
    }
    foreach item [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]] {
        set path [lindex $item 1]
        set pin [get_property $path endpoint]
        set marks ""
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && $iterm ne ""} {
            set clock [[$iterm getInst] findITerm CLK]
            if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [dict exists $changed [[$clock getNet] getName]]} {
                append marks C
            }
            if {[$iterm getNet] ne "NULL" && [dict exists $changed [[$iterm getNet] getName]]} {
                append marks D
            }
        }
        puts $handle [format "%-60s %8.1f %s" [get_full_name $pin] [get_property $path slack] $marks]
    }
    close $handle
}
worst_endpoints slow max 30 $reports/eco1_worst_setup.rpt
worst_endpoints fast min 30 $reports/eco1_worst_hold.rpt

# =============================================================================
# Guides, supplies and wires
# =============================================================================

# Fill goes back in the route stage after the new wires are in, since the
# decap cells carry M1 obstructions beside the new cells' pins.
global_route -end_incremental -congestion_report_file $reports/congestion_eco1_incremental.rpt
connect_supplies
check_placement -verbose

# Every changed net with two or more pins needs guides
set unguided {}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
            && [llength [$net getGuides]] == 0} {
        lappend unguided $name
    }
}
if {[llength $unguided] > 0} {
    error "ECO1: [llength $unguided] changed nets have no guides, among them [lrange [lsort $unguided] 0 4]"
}

# Every changed net loses its wires, for the route of the changed nets. The
# incremental global route has already dropped the wires of those it routed,
# so the count here is of the rest.
set destroyed 0
set handle [open $eco_dir/eco1_changed_nets.txt w]
puts $handle "# Nets whose pins changed in the station-move ECO, written by flow/eco1.tcl"
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    puts $handle $name
}
close $handle
puts "ECO1: [dict size $changed] changed nets, $destroyed of them lost their wires"

write_db $eco_dir/eco1.odb
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $eco_dir/eco1.v

# Taps and rewired pins, for the equivalence reference
proc plain {name} {
    return [string map {\\ {}} $name]
}
set handle [open $eco_dir/eco1_taps.txt w]
puts $handle "# Taps of the station-move patch, written by flow/eco1.tcl"
puts $handle "# PORT NET                        input: its net in the synthesis netlist; output: its new net"
puts $handle "# rewire INSTANCE/PIN OLD_NET PORT  a release pin moved from OLD_NET to a patch output"
puts $handle "# scan FLOP CHAIN SI_NET SE_NET NEXT/SI"
puts $handle "#                                 a new flop that shifts from SI_NET, which fed NEXT/SI, into NEXT/SI"
dict for {port name} $tap_names {
    puts $handle "$port [plain $name]"
}
dict for {port net} $outputs {
    puts $handle "$port [plain [$net getName]]"
}
foreach rewire $rewires {
    lassign $rewire iterm old port
    puts $handle "rewire [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] [plain [$old getName]] $port"
}
foreach item $scan_taps {
    lassign $item flop chain chain_net enable after
    puts $handle "scan [plain $flop] $chain [plain $chain_net] [plain $enable] [plain $after]/SI"
}
close $handle

# =============================================================================
# Figures
# =============================================================================

set added 0
set removed 0
set resized 0
set fill_after {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        dict set fill_after "$master [$inst getLocation]" 1
    } elseif {![dict exists $original $name]} {
        incr added
    } elseif {[dict get $original $name] ne $master} {
        incr resized
    }
}
dict for {name master} $original {
    if {![regexp {^(FILLER|DECAP|TAPCELL)} $master] && [$block findInst $name] eq "NULL"} {
        incr removed
    }
}
set fill_removed 0
dict for {signature value} $fill_before {
    if {![dict exists $fill_after $signature]} {
        incr fill_removed
    }
}

set handle [open $reports/eco1.rpt w]
puts $handle "# Station-move ECO, written by flow/eco1.tcl"
puts $handle [format "%-28s %s" "Start database" $source_db]
puts $handle [format "%-28s %s" "Patch netlist" $patch_netlist]
puts $handle [format "%-28s %d" "Logic cells added" $added]
puts $handle [format "%-28s %d" "  patch" $patch_cells]
puts $handle [format "%-28s %d" "  scan buffers" [llength $scan_buffers]]
puts $handle [format "%-28s %d" "  repair buffers" [llength $repair_buffers]]
puts $handle [format "%-28s %d" "  hold buffers" [llength $hold_buffers]]
puts $handle [format "%-28s %d" "Logic cells removed" $removed]
puts $handle [format "%-28s %d" "Logic cells resized" $resized]
puts $handle [format "%-28s %d" "Fill cells removed" $fill_removed]
puts $handle [format "%-28s %d" "Nets changed" [dict size $changed]]
puts $handle [format "%-28s %d" "  of them new" [llength [lmap name [dict keys $changed] {expr {[dict exists $original_nets $name] ? [continue] : $name}}]]]
puts $handle [format "%-28s %d" "Wires destroyed" $destroyed]
puts $handle ""
puts $handle "Chain lengths, before and after"
dict for {chain entry} [read_chains $source_chains] {
    puts $handle [format "  chain %2d %-8s %4d %4d" $chain [dict get $entry clock] [dict get $entry length] \
        [dict get $chains $chain length]]
}
puts $handle ""
puts $handle "New flops in the chains (bin of 20 ps at SS, leaf net of the register tree)"
puts $handle [format "  %-46s %5s %5s %4s %8s %8s  %-26s %s" Flop Chain Index Bin "SS ps" "FF ps" "Leaf net" "Detour um"]
foreach item $scan_report {
    lassign $item name chain index flop_bin arrival before after detour leaf early
    puts $handle [format "  %-46s %5d %5d %4d %8.1f %8.1f  %-26s %.1f" $name $chain $index $flop_bin $arrival $early \
        $leaf $detour]
}
puts $handle ""
puts $handle "New cells, relaxed target and legal place in um"
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    set target ""
    if {[dict exists $targets_before [$inst getName]]} {
        lassign [dict get $targets_before [$inst getName]] tx ty
        set target [format "%8.2f %8.2f" [expr {double($tx) / $dbu}] [expr {double($ty) / $dbu}]]
    }
    puts $handle [format "  %-48s %-26s %-17s  %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] $target \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $handle

puts [format "ECO1: %d cells added, %d removed, %d resized; %d fill cells removed; %d nets changed" \
    $added $removed $resized $fill_removed [dict size $changed]]
puts [format "ECO1: setup %.1f ps and hold %.1f ps on the new paths, %.1f and %.1f ps in all (release %.1f and %.1f)" \
    $worst_setup $worst_hold $setup $hold $release_setup $release_hold]
