# -----------------------------------------------------------------------------
# route_changed.tcl  Detailed route of the changed nets, every other net held
# -----------------------------------------------------------------------------

# A detailed route of the whole block moves neighbours and clock trunks even
# when only a few nets lost their wires, and on this block it took an hour
# and 32 GB. Here every net that is not being routed becomes a special net
# in a scratch session read from a DEF, with its shapes as special wires, so
# that the router treats them as fixed and routes the changed nets alone.
# A special net has no non-default rule, so the wires of the clock nets
# under one also get routing blockages there that keep the rule's spacing.
# The routed wires of the changed nets are then written into the input
# database itself, which keeps what a DEF does not carry (the dont_touch
# marks of the clock cells among them). The router's own checker reads
# those wires again there, and a changed net with a marker is routed once
# more.
#
# ROUTE_INPUT names the edited database, whose changed nets have no wires,
# CHANGED_NETS a file with one net a line, and ROUTE_OUTPUT the folder that
# receives route_changed.odb, route_changed.def and route_changed.rpt.
# ROUTE_BATCH_UM (default 1000) bounds the summed span of the nets routed in
# one scratch session. The stage fails on any router violation, on any
# marker of the rule check between a changed net and another net in the
# written database, and on any difference between the input and output DEF
# other than the changed nets' wires.

source flow/kit.tcl

set output   $::env(ROUTE_OUTPUT)
set scratch  $output/scratch
set python   [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set helper   scripts/def_hold_nets.py
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set session  [expr {[info exists ::env(ROUTE_SESSION)] ? $::env(ROUTE_SESSION) : "main"}]

proc memory_peak {} {
    set handle [open /proc/self/status]
    set status [read $handle]
    close $handle
    regexp {VmHWM:\s+(\d+)} $status -> kilobytes
    return [expr {$kilobytes / 1048576.0}]
}

# =============================================================================
# Scratch route session
# =============================================================================

if {$session eq "route"} {
    read_def $scratch/held.def

    # M1 holds the cell pins and rails, M8 and M9 the supply mesh. The held
    # wires fill the global router's capacity, so its overflow is allowed:
    # the guides only steer the detailed router.
    set_routing_layers -signal M2-M7 -clock M4-M7
    global_route -allow_congestion -congestion_report_file $scratch/congestion.rpt

    # A held net left regular keeps its wires but loses its guides, so that
    # the router checks against it in full and does not route it
    set handle [open $scratch/batch.txt]
    set batch [split [string trim [read $handle]] "\n"]
    close $handle
    set regular 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [lsearch -exact $batch [$net getName]] < 0} {
            $net clearGuides
            incr regular
        }
    }
    puts "Route changed: $regular held nets kept as regular nets"

    detailed_route \
        -output_drc $scratch/route_drc.rpt \
        -output_maze $scratch/route_maze.log \
        -drc_report_iter_step 10 \
        -verbose 1

    write_def $scratch/routed.def
    puts [format "Route changed: session peak %.2f GB" [memory_peak]]
    exit
}

# =============================================================================
# Rule check session
# =============================================================================

# The router checks special wires more leniently than regular ones: it
# left convex corners on M3 closer than 20 nm to held shapes, unreported,
# which its own checker found in the written database. The checker runs
# here on that database's DEF, cut down to what lies within 1 um of the new
# wires, in tiles of 50 um: on the whole block it passed 21 GB and was
# stopped.
if {$session eq "check"} {
    read_def $scratch/check.def
    set handle [open $scratch/tiles.txt]
    set tiles [split [string trim [read $handle]] "\n"]
    close $handle
    set index 0
    foreach tile $tiles {
        drt::check_drc -box [split $tile " "] -output_file $scratch/check_tile_$index.rpt
        incr index
    }
    puts [format "Route changed: session peak %.2f GB" [memory_peak]]
    exit
}

# =============================================================================
# Input database and changed nets
# =============================================================================

set start [clock milliseconds]
set times {}
proc step_done {name} {
    global start times
    lappend times $name [expr {([clock milliseconds] - $start) / 1000.0}]
    puts [format "Route changed: %s done at %.1f s" $name [lindex $times end]]
}

set peaks {}
proc run_session {name log} {
    global peaks
    set ::env(ROUTE_SESSION) $name
    set failed [catch {exec [info nameofexecutable] -no_init -no_splash -exit -threads $::env(NUM_THREADS) \
        [info script] >& $log} message]
    unset ::env(ROUTE_SESSION)
    if {$failed} {
        error "route changed: the $name session failed ($message), see $log"
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {![regexp {Route changed: session peak ([0-9.]+) GB} $text -> peak]} {
        error "route changed: the $name session did not finish, see $log"
    }
    lappend peaks $peak
}

proc write_list {file names} {
    set handle [open $file w]
    puts $handle [join $names "\n"]
    close $handle
}

read_db $::env(ROUTE_INPUT)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

set handle [open $::env(CHANGED_NETS)]
set changed {}
foreach line [split [read $handle] "\n"] {
    set name [string trim $line]
    if {$name ne "" && ![string match "#*" $name]} {
        lappend changed $name
    }
}
close $handle
if {[llength $changed] == 0} {
    error "route changed: $::env(CHANGED_NETS) lists no nets"
}

# Span of each net: the half perimeter of its pins, and the centre
set spans {}
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "route changed: changed net $name is not in the database"
    }
    if {[$net isSpecial]} {
        error "route changed: changed net $name is a special net"
    }
    if {[$net getWire] ne "NULL"} {
        error "route changed: changed net $name still has wires"
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    set span 0
    set centre 0
    if {[llength $xs] > 0} {
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        set centre [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}]
    }
    lappend spans [list $name $span $centre]
}

# Batches in the order of the nets' centres from west to east. The
# router's memory grows with the wire that it lays down: 4 GB for the 155 um
# of one buffer, and past 12 GB (stopped) for 40 buffers on long nets at once.
set budget [expr {[info exists ::env(ROUTE_BATCH_UM)] ? $::env(ROUTE_BATCH_UM) : 1000.0}]
set batches {}
set batch {}
set sum 0
foreach item [lsort -real -index 2 $spans] {
    lassign $item name span
    if {[llength $batch] > 0 && $sum + $span > $budget} {
        lappend batches $batch
        set batch {}
        set sum 0
    }
    lappend batch $name
    set sum [expr {$sum + $span}]
}
lappend batches $batch
puts [format "Route changed: %d changed nets, %.0f um of span, %d batches, %d nets in all" \
    [llength $changed] [tcl::mathfunc::double [::tcl::mathop::+ 0 {*}[lmap item $spans {lindex $item 1}]]] \
    [llength $batches] [llength [$block getNets]]]

file mkdir $scratch
write_list $scratch/changed.txt $changed
write_def $scratch/input.def
step_done "input DEF"

set cells {}
foreach vt {L R SL} {
    lappend cells --cells $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    lappend cells --cells $lef_dir/$macro.lef
}

# =============================================================================
# Each batch: scratch route, wires and rule check, in rounds
# =============================================================================

# After a marker of the rule check, the next round routes again only the
# changed nets that had one, and the other nets of those markers stay
# regular nets from then on, with their wires and without guides: the
# router then checks them in full and leaves them as they are (seen in a
# trial). Every held net within 1 um of a 100 um net made regular took pin
# access of the whole block and 12 GB, so only those nets are. Nets of
# later batches are held too, without wires, and the DEF of each batch or
# round holds the wires of the earlier ones.
set rounds 3
set regular $scratch/regular.txt
close [open $regular w]
set routed_defs {}
set violations 0
set rounds_used {}
set number 0
foreach batch $batches {
    incr number
    set todo $batch
    set clean 0
    for {set round 1} {$round <= $rounds && !$clean} {incr round} {
        set label "batch $number of [llength $batches], round $round"
        foreach name $todo {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        write_list $scratch/batch.txt $todo
        if {$number == 1 && $round == 1} {
            file copy -force $scratch/input.def $scratch/input_batch.def
        } else {
            write_def $scratch/input_batch.def
        }
        exec $python $helper hold --lef $tech_lef --changed $scratch/batch.txt --regular $regular \
            $scratch/input_batch.def $scratch/held.def >@ stdout 2>@ stderr

        file delete -force $scratch/route_drc.rpt {*}[glob -nocomplain $scratch/check_tile_*.rpt]
        run_session route $scratch/route_${number}_$round.log
        step_done "route, $label"

        # The report exists even when it is empty
        if {![file exists $scratch/route_drc.rpt]} {
            error "route changed: the router wrote no violation report"
        }
        set handle [open $scratch/route_drc.rpt]
        set violations [regexp -all -line {^\s*violation type} [read $handle]]
        close $handle
        puts "Route changed: $violations violations after detailed route, $label"
        if {$violations > 0} {
            file copy -force $scratch/route_drc.rpt $scratch/route_drc_$number.rpt
            error "route changed: $violations router violations in $label, see $scratch/route_drc_$number.rpt"
        }

        set routed_def $scratch/routed_${number}_$round.def
        file copy -force $scratch/routed.def $routed_def
        puts [exec $python $helper wires --lef $tech_lef --changed $scratch/batch.txt \
            --shapes $scratch/shapes.txt --tiles $scratch/tiles.txt $routed_def $scratch/wires.tcl 2>@ stderr]
        set encoder [odb::dbWireEncoder]
        source $scratch/wires.tcl
        write_def $output/route_changed.def

        exec $python $helper crop --lef $tech_lef {*}$cells --changed $scratch/batch.txt \
            --regions $scratch/shapes.txt $output/route_changed.def $scratch/check.def >@ stdout 2>@ stderr
        run_session check $scratch/check_${number}_$round.log
        set handle [open $scratch/tiles.txt]
        set tiles [llength [split [string trim [read $handle]] "\n"]]
        close $handle
        set reports [glob -nocomplain $scratch/check_tile_*.rpt]
        if {[llength $reports] != $tiles} {
            error "route changed: [llength $reports] rule check reports for $tiles tiles"
        }
        file delete -force $scratch/marked.txt
        set clean 1
        if {[catch {exec $python $helper markers --changed $scratch/batch.txt \
                --nets $scratch/marked.txt --partners $regular {*}$reports >@ stdout 2>@ stderr} \
                message options]} {
            set code [dict get $options -errorcode]
            if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 1} {
                error "route changed: the markers could not be read ($message)"
            }
            set clean 0
        }
        lappend routed_defs --routed $routed_def
        step_done "rule check, $label"
        set handle [open $scratch/marked.txt]
        set todo [split [string trim [read $handle]] "\n"]
        close $handle
    }
    if {!$clean} {
        error "route changed: markers on changed nets remain after $rounds rounds of batch $number"
    }
    lappend rounds_used [expr {$round - 1}]
}

set routed 0
foreach name $changed {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        puts "Route changed: $name has no wires (fewer than two pins)"
    } else {
        incr routed
    }
}
write_db $output/route_changed.odb

# =============================================================================
# Held nets against the input
# =============================================================================

if {[catch {exec $python $helper compare --changed $scratch/changed.txt {*}$routed_defs \
        $scratch/input.def $output/route_changed.def >@ stdout 2>@ stderr} message]} {
    error "route changed: the output differs from the input beyond the changed nets ($message)"
}
step_done "comparison"

set lengths [exec $python $helper wires --lef $tech_lef --changed $scratch/changed.txt \
    --shapes $scratch/shapes_all.txt $output/route_changed.def $scratch/wires_all.tcl 2>@ stderr]
set session_peak [tcl::mathfunc::max {*}$peaks]
set handle [open $output/route_changed.rpt w]
puts $handle "# Route of the changed nets, written by flow/route_changed.tcl"
puts $handle [format "%-24s %s" "Input"          $::env(ROUTE_INPUT)]
puts $handle [format "%-24s %d" "Changed nets"   [llength $changed]]
puts $handle [format "%-24s %d" "Nets routed"    $routed]
puts $handle [format "%-24s %d" "Violations"     $violations]
puts $handle [format "%-24s %s" "Rounds a batch" $rounds_used]
puts $handle [format "%-24s %.2f GB" "Session peak" $session_peak]
puts $handle [format "%-24s %.2f GB" "Stage peak"   [memory_peak]]
foreach {name time} $times {
    puts $handle [format "%-44s %.1f s" "Done: $name" $time]
}
foreach line [split $lengths "\n"] {
    puts $handle [format "%-24s %s" "Wire" [string range $line 7 end]]
}
close $handle
puts [format "Route changed: %d of %d changed nets routed in %d batches, %d violations, %.1f s, session peak %.2f GB, stage peak %.2f GB" \
    $routed [llength $changed] [llength $batches] $violations [lindex $times end] $session_peak [memory_peak]]
