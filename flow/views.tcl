# -----------------------------------------------------------------------------
# views.tcl  Hand-off views of the final block, one session each
# -----------------------------------------------------------------------------

# VIEW names the session: a corner (slow, typical, fast) writes its timing
# model, its parasitics and the arrivals for its hold model, a mode (func,
# shift) its resolved constraints, and abstract the LEF, GDS and netlists.
# With several corners loaded, the fast model takes the slow clock-to-output
# and hides hold misses at the top.
set view   $::env(VIEW)
set final  $::env(BLOCK_DIR)/final
set views  $::env(BLOCK_DIR)/views
set design $final/eoib_slice.odb
file mkdir $views

# The kit has one extraction corner, so the slow and fast files hold the
# same values, and the typical view takes the slow one.
set spef_of {slow slow typical slow fast fast}

# =============================================================================
# Abstract, layout and netlists
# =============================================================================

if {$view eq "abstract"} {
    read_db $design
    set block [ord::get_db_block]

    # pdngen makes pins of the M9 stripes alone. The M8 stripes of each
    # rail become pins too, in this session only; the database is not
    # written back.
    foreach name {VDD VSS} {
        set bterm [$block findBTerm $name]
        set net   [$block findNet $name]
        if {$bterm eq "NULL" || $net eq "NULL"} {
            error "views: no supply pin $name"
        }
        set added 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
                    continue
                }
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin [$box getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $pin setPlacementStatus FIRM
                incr added
            }
        }
        if {$added == 0} {
            error "views: $name has no M8 stripe"
        }
        puts "Views: $name has [llength [$bterm getBPins]] pins with $added on M8"
    }
    write_abstract_lef -bloat_occupied_layers $views/eoib_slice.lef

    # The layout is the file that DRC and LVS read.
    file copy -force $final/eoib_slice.gds $views/eoib_slice.gds

    # Logical netlist as sign-off reads it, and the physical one with fill,
    # decap, taps and supply connections.
    file copy -force $final/eoib_slice.v $views/eoib_slice.v
    write_verilog -include_pwr_gnd $views/eoib_slice_physical.v
    exit
}

# =============================================================================
# Constraints by mode
# =============================================================================

if {$view in {func shift}} {
    set timing_corners {slow SS}
    source flow/corners.tcl
    read_db $design

    # Parasitics ahead of the constraints, so that the reference pin for the
    # mean clock arrival is chosen on the extracted tree.
    read_spef $final/eoib_slice.slow.spef
    set ::clock_tree_built 1
    read_sdc constraints/eoib_slice_$view.sdc
    set_propagated_clock [all_clocks]

    set written $views/eoib_slice_$view.sdc
    write_sdc -no_timestamp -digits 4 $written.body
    set handle [open $written.body]
    set body [read $handle]
    close $handle
    file delete $written.body
    if {[regexp -line {^\s*source\s|/opt/} $body]} {
        error "views: $written still reads a file"
    }
    set handle [open $written w]
    puts $handle "# Mode $view, resolved from constraints/eoib_slice_$view.sdc on the final database."
    puts $handle "# Times in ps, capacitance in fF. The reasons for the exceptions stand in the source."
    puts -nonewline $handle $body
    close $handle
    exit
}

# =============================================================================
# Timing model and parasitics of one corner
# =============================================================================

if {![dict exists $spef_of $view]} {
    error "views: unknown view $view"
}
set timing_corners [dict create $view [dict get {slow SS typical TT fast FF} $view]]
source flow/corners.tcl
read_db $design

# write_timing_model counts the driving cell of the clock port into every
# arc, so the constraints are read without the ports' driving cells.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/eoib_slice_func.sdc
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell

set_propagated_clock [all_clocks]
set spef $final/eoib_slice.[dict get $spef_of $view].spef
read_spef $spef

# Nothing is timed ahead of the model: a timing report before it made the
# output arcs 15 ps later.
set model $views/eoib_slice_$view.lib
write_timing_model -library_name eoib_slice_$view -cell_name eoib_slice $model
file copy -force $spef $views/eoib_slice_$view.spef

# =============================================================================
# Earliest output changes for the hold model
# =============================================================================

# The model has one clock-to-output arc per output, from its latest path.
# scripts/early_view.py writes the hold model from the block's earliest and
# latest arrival at each output, measured here at the constraints' own load.
# The model writer leaves the output nets without parasitics, so the SPEF is
# read again. Its arcs carry no derates, and neither do these arrivals.
read_spef $spef
unset_timing_derate
unset_output_delay [all_outputs]
foreach clock [all_clocks] {
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

set figures_dir $::env(BLOCK_DIR)/view_figures
file mkdir $figures_dir
set figures_file $figures_dir/eoib_slice_${view}_outputs.tsv
set figures [open $figures_file w]
puts $figures "# Written by flow/views.tcl (VIEW=$view) after write_timing_model, for scripts/early_view.py"
puts $figures "# driver PORT CELL OWN_BUFFER"
puts $figures "# clock NAME SOURCES"
puts $figures "# arrival PORT CLOCK EDGE LOAD_FF EARLIEST_PS LATEST_PS, without derates"

# Port buffers
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set net [$bterm getNet]
    set iterms [$net getITerms]
    set master [[[lindex $iterms 0] getInst] getMaster]
    set own [expr {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1
                   && [[lindex $iterms 0] isOutputSignal]
                   && [string match BUF* [$master getName]]}]
    puts $figures "driver [$bterm getName] [$master getName] $own"
}

foreach clock [all_clocks] {
    set sources {}
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
    puts $figures "clock [get_name $clock] $sources"
}

proc port_arrival {clock edge port min_max} {
    set arrivals {}
    foreach end [find_timing_paths -from $clock -${edge}_to $port -path_delay $min_max] {
        lappend arrivals [get_property [lindex [get_property $end points] end] arrival]
    }
    if {$arrivals eq ""} {
        return ""
    }
    return [tcl::mathfunc::$min_max {*}$arrivals]
}

# set_load after the SPEF is read was not followed reliably here (loads
# under the constraints' own were ignored), so only that load is measured.
set count 0
foreach port [get_ports -filter "direction == output"] {
    set load [expr {1e15 * [sta::port_ext_pin_cap $port max]}]
    foreach clock [all_clocks] {
        foreach edge {rise fall} {
            set earliest [port_arrival $clock $edge $port min]
            if {$earliest eq ""} {
                continue
            }
            set latest [port_arrival $clock $edge $port max]
            puts $figures [format "arrival %s %s %s %.4f %.4f %.4f" [get_full_name $port] \
                [get_name $clock] $edge $load $earliest $latest]
            incr count
        }
    }
}
close $figures
puts "Views: $count arrivals at [llength [get_ports -filter "direction == output"]] outputs in $figures_file"
