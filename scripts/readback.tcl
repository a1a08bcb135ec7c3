# -----------------------------------------------------------------------------
# readback.tcl  Port timing of the block against its hand-off views
# -----------------------------------------------------------------------------
#
# Usage, from the project's root, one session for each side and corner:
#   SIDE=block CORNER=slow ODB=... SPEF=... VIEWS=... WORK=... openroad -exit scripts/readback.tcl
#   SIDE=view  CORNER=slow VIEWS=... WORK=... openroad -exit scripts/readback.tcl
#   SIDE=early CORNER=slow VIEWS=... WORK=... [EARLY_LIB=...] openroad -exit scripts/readback.tcl
# INPUTS and OUTPUTS name the ports (default eth_rx_tvalid and ib_tx_tvalid).
# The view side reads the corner's model, the early side reads it with -max
# and the hold model with -min. Each figure is printed as
# "readback CORNER SIDE PORT FIGURE PS".

set side   $::env(SIDE)
set corner $::env(CORNER)
set inputs  [expr {[info exists ::env(INPUTS)]  ? $::env(INPUTS)  : "eth_rx_tvalid"}]
set outputs [expr {[info exists ::env(OUTPUTS)] ? $::env(OUTPUTS) : "ib_tx_tvalid"}]
set period     1000
set ref_period 6400
set load       5

# Slack of the worst path, read at once, since a path end does not outlive
# the next search.
proc path_slack {args} {
    set paths [find_timing_paths {*}$args]
    if {[llength $paths] != 1} {
        error "readback: no timed path $args on the $::side side"
    }
    return [get_property [lindex $paths 0] slack]
}

# Both sides time the ports from the edge at the clk pin with no delay
# outside and no clock uncertainty, since the model carries neither.
proc port_figures {} {
    global side corner inputs outputs period
    set_clock_uncertainty 0 [get_clocks clk]
    foreach port $inputs {
        set_input_delay 0 -clock clk [get_ports $port]
    }
    foreach port $outputs {
        set_output_delay 0 -clock clk [get_ports $port]
    }
    foreach port $inputs {
        set setup [expr {$period - [path_slack -from [get_ports $port] -path_delay max]}]
        set hold  [expr {-[path_slack -from [get_ports $port] -path_delay min]}]
        puts [format "readback %s %s %s setup %.1f" $corner $side $port $setup]
        puts [format "readback %s %s %s hold %.1f"  $corner $side $port $hold]
    }
    foreach port $outputs {
        set late  [expr {$period - [path_slack -to [get_ports $port] -path_delay max]}]
        set early [path_slack -to [get_ports $port] -path_delay min]
        puts [format "readback %s %s %s clock_to_output_max %.1f" $corner $side $port $late]
        puts [format "readback %s %s %s clock_to_output_min %.1f" $corner $side $port $early]
    }
}

# Earliest and latest change of every output from every clock, with no delay
# outside the block. The figures of a side are printed under TAG.
proc port_arrival {clock edge port min_max} {
    set arrivals {}
    foreach end [find_timing_paths -from $clock -${edge}_to $port -path_delay $min_max] {
        lappend arrivals [get_property [lindex [get_property $end points] end] arrival]
    }
    return $arrivals
}

proc output_figures {tag} {
    global corner
    unset_output_delay [all_outputs]
    foreach clock [all_clocks] {
        set_output_delay 0 -clock $clock -add_delay [all_outputs]
    }
    foreach port [get_ports -filter "direction == output"] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set earliest {}
            set latest {}
            foreach clock [all_clocks] {
                lappend earliest {*}[port_arrival $clock $edge $port min]
                lappend latest {*}[port_arrival $clock $edge $port max]
            }
            if {$earliest eq "" || $latest eq ""} {
                error "readback: no clocked path to $name ($edge) on the $tag side"
            }
            puts [format "readback %s %s %s earliest_%s %.3f" $corner $tag $name $edge \
                [tcl::mathfunc::min {*}$earliest]]
            puts [format "readback %s %s %s latest_%s %.3f" $corner $tag $name $edge \
                [tcl::mathfunc::max {*}$latest]]
        }
    }
}

# =============================================================================
# Block: final database, its parasitics and the mode's constraints
# =============================================================================

set views $::env(VIEWS)

if {$side eq "block"} {
    set timing_corners [dict create $corner [dict get {slow SS typical TT fast FF} $corner]]
    source flow/corners.tcl
    read_db $::env(ODB)

    # The resolved constraints of the views, as the model was written:
    # without the ports' driving cells, and without the budgets of the
    # compared ports, since a delay given from a reference pin cannot be
    # replaced.
    set handle [open $views/eoib_slice_func.sdc]
    set lines [split [read $handle] "\n"]
    close $handle
    set kept {}
    foreach line $lines {
        if {[string match "set_driving_cell *" $line]} {
            continue
        }
        set compared 0
        foreach port [concat $inputs $outputs] {
            if {[regexp {^set_(input|output)_delay } $line]
                    && [string first "\[get_ports \{$port\}\]" $line] >= 0} {
                set compared 1
            }
        }
        if {!$compared} {
            lappend kept $line
        }
    }
    set constraints $::env(WORK)/block_func_$corner.sdc
    set handle [open $constraints w]
    puts $handle [join $kept "\n"]
    close $handle

    read_sdc $constraints
    read_spef $::env(SPEF)
    port_figures
    output_figures block
    exit
}

# =============================================================================
# View: LEF and Liberty under a top that holds one slice
# =============================================================================

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $views/eoib_slice.lef
if {$side eq "early"} {
    set early [expr {[info exists ::env(EARLY_LIB)] ? $::env(EARLY_LIB) : "$views/eoib_slice_${corner}_early.lib"}]
    read_liberty -max $views/eoib_slice_$corner.lib
    read_liberty -min $early
} else {
    read_liberty $views/eoib_slice_$corner.lib
}

set master [[ord::get_db] findMaster eoib_slice]
if {$master eq "NULL"} {
    error "readback: the LEF holds no eoib_slice"
}

# Signal pins of the abstract, grouped into buses
set widths [dict create]
set directions [dict create]
set supply_layers [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict set supply_layers $name [[$box getTechLayer] getName] 1
            }
        }
        continue
    }
    if {[get_lib_pins -quiet eoib_slice/$name] eq ""} {
        error "readback: LEF pin $name is not in the Liberty view"
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        set width [expr {[dict exists $widths $base] ? max([dict get $widths $base], $bit + 1) : $bit + 1}]
        dict set widths $base $width
        dict set directions $base [$mterm getIoType]
    } else {
        dict set widths $name 0
        dict set directions $name [$mterm getIoType]
    }
}
foreach rail {VDD VSS} {
    if {![dict exists $supply_layers $rail]} {
        error "readback: the LEF has no $rail pin"
    }
    puts "readback $corner $side $rail layers [lsort [dict keys [dict get $supply_layers $rail]]]"
}
set bits 0
foreach width [dict values $widths] {
    incr bits [expr {max($width, 1)}]
}
puts "readback $corner $side signal_pins [dict size $widths] ports $bits bits"

set top $::env(WORK)/slice_top.v
set handle [open $top w]
puts $handle "module slice_top ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
    set direction [string tolower [dict get $directions $name]]
    if {$width > 0} {
        puts $handle "  $direction \[[expr {$width - 1}]:0\] $name;"
    } else {
        puts $handle "  $direction $name;"
    }
}
set connections {}
foreach name [dict keys $widths] {
    lappend connections ".$name\($name\)"
}
puts $handle "  eoib_slice u_slice ([join $connections {, }]);"
puts $handle "endmodule"
close $handle

read_verilog $top
link_design slice_top

create_clock -name clk -period $period [get_ports clk]
create_clock -name ref_clk -period $ref_period [get_ports ref_clk]
set_propagated_clock [all_clocks]
set_load $load [all_outputs]
if {$side eq "view"} {
    port_figures
}
output_figures $side

# The models carry no derates, so the chip's apply to their arcs. The block's
# own early derate stands in for the chip's here.
set handle [open $views/eoib_slice_func.sdc]
set derates [regexp -all -inline -line {^set_timing_derate -early ([0-9.]+)$} [read $handle]]
close $handle
if {[llength $derates] != 2} {
    error "readback: the func constraints have no single early derate"
}
set derate [lindex $derates 1]
puts "readback $corner $side derate early $derate"
set_timing_derate -early $derate
output_figures ${side}_derated
