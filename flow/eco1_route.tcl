# -----------------------------------------------------------------------------
# eco1_route.tcl  Detailed route of the station-move ECO's changed nets
# -----------------------------------------------------------------------------

# flow/eco1.tcl leaves the changed nets without wires and every net with
# guides. Routed in the ECO database itself, the router took each kept net
# into its passes: a whole-die first pass of 30 minutes with 3,627
# violations, and neighbours' wires open to change. So the route runs in a
# scratch database in which the kept nets are special wiring, which the
# router treats as fixed shapes and never routes:
#   export  the ECO database as DEF, with its global route guides;
#   route   a scratch session reads the DEF (a database read from .odb is
#           not used for this), keeps only the area of the routed nets'
#           guides, rebuilds each kept net's wires there as special wires of
#           the same shapes, reads the guides of the nets to route, routes,
#           and writes their wires as a list of wire codes;
#   import  the ECO database takes those wires, net by net, with every other
#           wire as it was; then fill and supplies, and 7_eco.odb;
#   check   the router's own check (check_drc) judges the ECO database round
#           the routed nets, where every wire is regular, with two grids.
# What an attempt learns goes into the next:
# - a violation left by the router names held nets that leave it no way
#   past: they are released, so that the next attempt leaves them regular
#   nets with their wires and guides, which the router may move, and the
#   import takes their new wires too;
# - an attempt that stops on a pin without access point (DRT-1231) on a
#   released net holds that net again;
# - the scratch router does not judge held wires against the patch's cells,
#   nor the corner and end-of-line rules of a new wire against a held one.
#   A check violation that names a cell, lies on M1 or is a short releases
#   the kept nets that it names; any other gets a routing blockage over it,
#   dropped again with a release if the router cannot keep off it.
# At most ten route attempts (ECO1_ROUTE_MAX_ATTEMPTS sets another bound).
# After a clean attempt the script writes what the run learned; copied to
# eco/eco1_route_learned.txt, it lets a fresh run on the same layout (the
# same export DEF, by its MD5 hash) start at that attempt. On another layout
# the route starts at attempt 1, and the file seeds it with what names the
# same things there: the released nets whose names come from synthesis (a
# repair stage's "net" and a number names another net on another layout),
# those of them whose guides lie in the changed nets' area, and the pins
# found without access point. Its blockages, which are coordinates, are
# not used.
# Without ECO1_ROUTE_STEP this script runs the steps, each in a session of
# its own; with it, it is one step.

set eco_dir   $::env(ECO1_BLOCK_DIR)
set reports   $eco_dir/reports
set route_dir $eco_dir/route
set held_def  $route_dir/eco1_held.def
set all_guide $route_dir/eco1_all.guide
set new_guide $route_dir/eco1_changed.guide
set wire_file $route_dir/eco1_changed_wires.txt
set step_file $route_dir/eco1_route_steps.txt
set free_file $route_dir/eco1_released.txt
set next_file $route_dir/eco1_released_next.txt
set access_file $route_dir/eco1_no_access.txt
set block_file $route_dir/eco1_blockages.txt
set block_next $route_dir/eco1_blockages_next.txt
set block_drop $route_dir/eco1_blockages_drop.txt
set learned_out $route_dir/eco1_route_learned.txt
set seed_file $route_dir/eco1_seed.txt
# What earlier runs learned (eco/eco1_route_learned.txt, written by this
# script after a clean route): a fresh run starts from it, at its attempt.
set learned_in eco/eco1_route_learned.txt
set max_attempts 10
if {[info exists ::env(ECO1_ROUTE_MAX_ATTEMPTS)]} {
    set max_attempts $::env(ECO1_ROUTE_MAX_ATTEMPTS)
}

proc memory_peak {} {
    set handle [open /proc/self/status]
    set status [read $handle]
    close $handle
    regexp {VmHWM:\s+(\d+)} $status -> kilobytes
    return [expr {$kilobytes / 1048576.0}]
}

# A hash of the wire's encoded data, which changes with any of its shapes
proc wire_signature {wire} {
    set hash [$wire length]
    for {set index 0} {$index < [$wire length]} {incr index} {
        set hash [expr {($hash * 1000003 + [$wire getOpcode $index] * 65599 + [$wire getData $index]) % 2305843009213693951}]
    }
    return $hash
}

proc read_names {file} {
    set names {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line ne "" && [string index $line 0] ne "#"} {
            lappend names $line
        }
    }
    close $handle
    return $names
}

# A net with fewer than two pins has nothing to route
proc routable {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}

# The changed nets that have something to route
proc to_route {block names} {
    set nets {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [routable $net]} {
            lappend nets $name
        }
    }
    return $nets
}

proc log_step {text} {
    global step_file
    set handle [open $step_file a]
    puts $handle $text
    close $handle
}

# =============================================================================
# Driver
# =============================================================================

proc run_step {step} {
    puts "ECO1 route: step $step"
    flush stdout
    set start [clock seconds]
    set ::env(ECO1_ROUTE_STEP) $step
    set pipe [open |[list [info nameofexecutable] -no_init -no_splash -exit -threads $::env(NUM_THREADS) \
        [info script] 2>@1] r]
    while {[gets $pipe line] >= 0} {
        puts $line
        if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line - pin]} {
            lappend ::no_access $pin
        }
    }
    flush stdout
    set failed [catch {close $pipe} message options]
    set minutes [expr {([clock seconds] - $start) / 60.0}]
    unset ::env(ECO1_ROUTE_STEP)
    if {$failed} {
        puts [format "ECO1 route: step %s failed after %.1f min: %s" $step $minutes $message]
        return 0
    }
    puts [format "ECO1 route: step %s done in %.1f min" $step $minutes]
    return 1
}

if {![info exists ::env(ECO1_ROUTE_STEP)]} {
    file mkdir $route_dir $reports
    # ECO1_ROUTE_START_ATTEMPT=N resumes a stopped run at attempt N with the
    # export, released nets and pins without access point that it left;
    # =import:N starts at the import and check of attempt N's wires. Each attempt
    # repeats exactly at a fixed thread count, so the result is that of a
    # run from the start.
    set first 1
    if {[info exists ::env(ECO1_ROUTE_START_ATTEMPT)]} {
        set first $::env(ECO1_ROUTE_START_ATTEMPT)
    }
    set import_first 0
    if {[string match import* $first]} {
        # import:N imports the wires of a finished route attempt N
        foreach file [list $held_def $all_guide $free_file $step_file $wire_file] {
            if {![file exists $file]} {
                error "ECO1 route: cannot resume at the import without $file"
            }
        }
        file delete -force $eco_dir/7_eco.odb $next_file $block_next $seed_file $reports/eco1_route.rpt
        set first [lindex [split $first :] 1]
        set released [read_names $free_file]
        set import_first 1
        puts "ECO1 route: resumed at the import of attempt $first"
    } elseif {$first > 1} {
        foreach file [list $held_def $all_guide $free_file $step_file] {
            if {![file exists $file]} {
                error "ECO1 route: cannot resume at attempt $first without $file"
            }
        }
        file delete -force $eco_dir/7_eco.odb $wire_file $new_guide $next_file $block_next $block_drop \
            $seed_file $reports/eco1_route.rpt
        set released [read_names $free_file]
        puts "ECO1 route: resumed at attempt $first with [llength $released] released nets"
    } else {
        file delete -force $eco_dir/7_eco.odb $wire_file $held_def $all_guide $new_guide $step_file \
            $free_file $next_file $access_file $block_file $block_next $block_drop $seed_file \
            $reports/eco1_route.rpt
        if {![run_step export]} {
            error "ECO1 route: export failed"
        }
        set released {}
        # The learned state holds names and coordinates of one layout: it is
        # used whole only when its layout line equals the hash of this
        # export's DEF, and otherwise seeds attempt 1.
        set layout [lindex [exec md5sum $held_def] 0]
        if {[file exists $learned_in]} {
            set learned_layout ""
            set learned_attempt 1
            set learned_releases {}
            set access {}
            set blocks {}
            # Names keep their backslashes (eth_in_data\[18\]), so a line is
            # split at its first space and not read as a Tcl list.
            foreach line [read_names $learned_in] {
                set space [string first " " $line]
                set kind [string range $line 0 [expr {$space - 1}]]
                set rest [string range $line [expr {$space + 1}] end]
                switch -- $kind {
                    layout    { set learned_layout $rest }
                    attempt   { set learned_attempt $rest }
                    release   { lappend learned_releases $rest }
                    no_access { lappend access $rest }
                    block     { lappend blocks $rest }
                    default   { error "ECO1 route: line not understood in $learned_in: $line" }
                }
            }
            if {$learned_layout eq ""} {
                error "ECO1 route: $learned_in has no layout line"
            }
            if {$learned_layout eq $layout} {
                set first $learned_attempt
                set released $learned_releases
                if {$first + 2 > $max_attempts} {
                    set max_attempts [expr {$first + 2}]
                }
                puts "ECO1 route: started from $learned_in at attempt $first, [llength $released] released nets, [llength $access] pins without access point, [llength $blocks] blockages"
            } else {
                # The seed for attempt 1 (see the head of this script); the
                # route step keeps the names that fit this layout.
                set seeds [lsearch -all -inline -not -regexp $learned_releases {^net[0-9]+$}]
                set blocks {}
                set handle [open $seed_file w]
                puts $handle [join $seeds \n]
                close $handle
                puts "ECO1 route: $learned_in was learned on another layout (DEF hash $learned_layout, this export $layout); routing from attempt 1, seeded with [llength $seeds] released nets named by synthesis and [llength $access] pins without access point"
            }
            foreach {file lines} [list $access_file $access $block_file $blocks] {
                if {[llength $lines] > 0} {
                    set handle [open $file w]
                    puts $handle [join $lines \n]
                    close $handle
                }
            }
        }
    }
    set clean 0
    for {set attempt $first} {$attempt <= $max_attempts} {incr attempt} {
        set ::env(ECO1_ROUTE_ATTEMPT) $attempt
        if {$import_first} {
            set import_first 0
            set routed 1
        } else {
            set handle [open $free_file w]
            puts $handle "# Kept nets released to the router, written by flow/eco1_route.tcl"
            puts $handle [join $released \n]
            close $handle
            file delete -force $next_file $wire_file
            set ::no_access {}
            set routed [run_step route]
            # The seed serves attempt 1 only
            file delete -force $seed_file
            # The route step writes back the released nets that it used
            set released [read_names $free_file]
        }
        if {$routed} {
            # The router's own check on the ECO database with the new wires,
            # where every wire is a regular one: the scratch session does not
            # judge held wires against the patch's cells, nor the corner
            # spacing of a new wire to a held one.
            if {![run_step import] || ![file exists $eco_dir/7_eco.odb]} {
                error "ECO1 route: import failed"
            }
            file delete -force $next_file $block_next
            if {[run_step check]} {
                set clean 1
                break
            }
            # The failed attempt's database stays for a look
            file rename -force $eco_dir/7_eco.odb $eco_dir/7_eco_attempt$attempt.odb
            if {![file exists $next_file] && ![file exists $block_next]} {
                error "ECO1 route: the check after attempt $attempt failed, or found violations that give neither a kept net nor a place to block"
            }
            set new {}
            if {[file exists $next_file]} {
                set new [read_names $next_file]
            }
            if {[file exists $block_next]} {
                set handle [open $block_file a]
                puts -nonewline $handle [read [set in [open $block_next]]]
                close $in
                close $handle
                puts "ECO1 route: the check after attempt $attempt asked for [llength [read_names $block_next]] routing blockages"
            }
            puts "ECO1 route: the check after attempt $attempt found violations; [llength $new] kept nets released for the next: [join $new {, }]"
            lappend released {*}$new
            if {$attempt == $max_attempts} {
                error "ECO1 route: violations remain after $max_attempts route attempts"
            }
            continue
        }
        if {[llength $::no_access] > 0} {
            # DRT-1231: a released net's pin without an access point in the
            # scratch session. The next attempt holds every released net
            # that has a pin of the same cell and name.
            set handle [open $access_file a]
            puts $handle [join $::no_access \n]
            close $handle
            log_step "  route   attempt $attempt stopped on pins without access point: [join $::no_access {, }]"
            puts "ECO1 route: attempt $attempt stopped on pins without access point: [join $::no_access {, }]"
            if {$attempt == $max_attempts} {
                error "ECO1 route: pins without access point after $max_attempts route attempts"
            }
            continue
        }
        # Violations left by the router, with its wires written: the check on
        # the ECO database judges them. If it finds none, the attempt is
        # clean; otherwise what it asks for joins what the router named.
        set checked {}
        if {[file exists $wire_file]} {
            set router_names {}
            if {[file exists $next_file]} {
                set router_names [read_names $next_file]
            }
            file delete -force $next_file $block_next
            if {![run_step import] || ![file exists $eco_dir/7_eco.odb]} {
                error "ECO1 route: import failed"
            }
            if {[run_step check]} {
                log_step "          attempt $attempt: the router's violations were not found by the check on the ECO database"
                puts "ECO1 route: the check on the ECO database found none of attempt $attempt's router violations"
                file delete -force $block_drop
                set clean 1
                break
            }
            file rename -force $eco_dir/7_eco.odb $eco_dir/7_eco_attempt$attempt.odb
            if {[file exists $next_file]} {
                set checked [read_names $next_file]
            }
            if {[file exists $block_next]} {
                set handle [open $block_file a]
                puts -nonewline $handle [read [set in [open $block_next]]]
                close $in
                close $handle
                puts "ECO1 route: the check after attempt $attempt asked for [llength [read_names $block_next]] routing blockages"
            }
            set handle [open $next_file w]
            puts $handle [join [lsort -unique [concat $router_names $checked]] \n]
            close $handle
        }
        if {[file exists $block_drop]} {
            set drop [read_names $block_drop]
            set keep {}
            foreach line [read_names $block_file] {
                if {[lsearch -exact $drop $line] < 0} {
                    lappend keep $line
                }
            }
            set handle [open $block_file w]
            puts $handle [join $keep \n]
            close $handle
            file delete $block_drop
            puts "ECO1 route: attempt $attempt could not keep off [llength $drop] blockages; they are dropped"
        }
        if {![file exists $next_file]} {
            error "ECO1 route: route attempt $attempt failed, not on violations that name kept nets"
        }
        set new [read_names $next_file]
        puts "ECO1 route: attempt $attempt left violations; [llength $new] kept nets released for the next: [join $new {, }]"
        lappend released {*}$new
        if {$attempt == $max_attempts} {
            error "ECO1 route: violations remain after $max_attempts route attempts"
        }
    }
    if {!$clean} {
        error "ECO1 route: no attempt ended clean"
    }
    # What this run learned, for eco/eco1_route_learned.txt
    set handle [open $learned_out w]
    puts $handle "# What the route of the station-move ECO learned: the clean attempt, the kept"
    puts $handle "# nets released to the router, the pins found without access point and the"
    puts $handle "# routing blockages. Written by flow/eco1_route.tcl; copied to"
    puts $handle "# eco/eco1_route_learned.txt, a fresh run on the same layout starts from it;"
    puts $handle "# on another layout, its releases named by synthesis seed attempt 1."
    puts $handle "layout [lindex [exec md5sum $held_def] 0]"
    puts $handle "attempt $attempt"
    foreach name $released {
        puts $handle "release $name"
    }
    if {[file exists $access_file]} {
        foreach pin [lsort -unique [read_names $access_file]] {
            puts $handle "no_access $pin"
        }
    }
    if {[file exists $block_file]} {
        foreach line [lsort -unique [read_names $block_file]] {
            puts $handle "block $line"
        }
    }
    close $handle
    set handle [open $step_file]
    set steps [read $handle]
    close $handle
    set handle [open $reports/eco1_route.rpt a]
    puts $handle ""
    puts $handle "Steps"
    puts -nonewline $handle $steps
    close $handle
    exit
}

set step  $::env(ECO1_ROUTE_STEP)
set start [clock seconds]

# =============================================================================
# Export: DEF and guides of the ECO database
# =============================================================================

if {$step eq "export"} {
    read_db $eco_dir/eco1.odb
    set block [ord::get_db_block]
    foreach name [read_names $eco_dir/eco1_changed_nets.txt] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            error "ECO1 route: changed net $name is not a signal net of the database"
        }
        if {[$net getWire] ne "NULL"} {
            error "ECO1 route: changed net $name still has wires"
        }
        if {[routable $net] && [llength [$net getGuides]] == 0} {
            error "ECO1 route: changed net $name has no guides"
        }
    }
    write_def $held_def
    write_guides $all_guide
    log_step [format "  export  %6.1f min  %5.2f GB" [expr {([clock seconds] - $start) / 60.0}] [memory_peak]]
    exit
}

# =============================================================================
# Route: kept nets as special wiring, changed nets routed
# =============================================================================

# The changed nets' guides, out of the guide file of every net
proc changed_guides {from to changed} {
    set keep [dict create]
    foreach name $changed {
        dict set keep $name 1
    }
    set in [open $from]
    set out [open $to w]
    set count 0
    set name ""
    set copy 0
    while {[gets $in line] >= 0} {
        if {$name eq ""} {
            set name $line
            set copy [dict exists $keep $name]
            if {$copy} {
                puts $out $line
                incr count
            }
        } else {
            if {$copy} {
                puts $out $line
            }
            if {$line eq ")"} {
                set name ""
            }
        }
    }
    close $in
    close $out
    return $count
}

# A path segment as the database draws it: the width of the layer (or of
# the net's rule) across, and each end extended by its own extension or by
# half the width.
proc segment_box {x1 y1 e1 x2 y2 e2 width} {
    set half [expr {$width / 2}]
    if {$e1 < 0} { set e1 $half }
    if {$e2 < 0} { set e2 $half }
    if {$x1 == $x2} {
        if {$y1 > $y2} {
            lassign [list $y2 $e2 $y1 $e1] y1 e1 y2 e2
        }
        return [list [expr {$x1 - $half}] [expr {$y1 - $e1}] [expr {$x1 + $half}] [expr {$y2 + $e2}]]
    }
    if {$y1 == $y2} {
        if {$x1 > $x2} {
            lassign [list $x2 $e2 $x1 $e1] x1 e1 x2 e2
        }
        return [list [expr {$x1 - $e1}] [expr {$y1 - $half}] [expr {$x2 + $e2}] [expr {$y1 + $half}]]
    }
    error "ECO1 route: segment ($x1 $y1) to ($x2 $y2) is not on a track direction"
}

# A path has its layer's width, or its non-default rule's width on that
# layer (the rule code gives the rule of the path's first layer; past a via
# the rule's entry for the new layer stands).
proc path_width {layer rule} {
    if {$rule ne "NULL"} {
        set layer_rule [[$rule getNonDefaultRule] getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
            return [$layer_rule getWidth]
        }
    }
    return [$layer getWidth]
}

# The scratch session keeps only the area that the route can touch (see
# the route step): a box, or an empty list for the whole die.
set crop {}
proc in_crop {x1 y1 x2 y2} {
    if {$::crop eq ""} {
        return 1
    }
    lassign $::crop cx1 cy1 cx2 cy2
    return [expr {$x2 >= $cx1 && $x1 <= $cx2 && $y2 >= $cy1 && $y1 <= $cy2}]
}

# The kept net's wires become routing obstructions of the same shapes (a
# via as one on each of its layers), those in the cropped area only, and
# the net becomes special, so that the router does not route it. The
# router judges a new wire against an obstruction by every rule; against a
# special net's wires it skips the corner spacing (from attempt 10; a test
# on attempt 9's database: check_drc reported the corner spacing between
# net9856 and _32215_ with _32215_ as a regular net or as obstructions, and
# not as special wires). Each shape is kept with its net's name, so that a
# violation against it names the net. The decoder cannot hand patches over
# in Tcl, so a patch's corners come from the wire's own codes (a patch
# code, then three operands).
set held_boxes [dict create]
proc held_box {block layer x1 y1 x2 y2 name} {
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    dict lappend ::held_boxes [$layer getName] [list $x1 $y1 $x2 $y2 $name]
}
proc hold_net {net} {
    set wire [$net getWire]
    set patches {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        if {([$wire getOpcode $i] & 31) == 14} {
            lappend patches [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
        }
    }
    set block [$net getBlock]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set rule NULL
    set have 0
    set virtual 0
    set patch 0
    set shapes 0
    set points [dict create]
    while {1} {
        set op [$decoder next]
        switch -- $op {
            0 {
                set layer [$decoder getLayer]
                set rule NULL
                set have 0
                set virtual 0
            }
            1 - 2 - 3 {
                set layer [$decoder getLayer]
                set rule NULL
                set value [$decoder getJunctionValue]
                if {![dict exists $points $value]} {
                    error "ECO1 route: [$net getName] branches from an unknown point $value"
                }
                lassign [dict get $points $value] px py
                set pe -1
                set have 1
                set virtual [expr {$op == 3}]
            }
            4 - 5 {
                if {$op == 4} {
                    lassign [$decoder getPoint] x y
                    set e -1
                } else {
                    lassign [$decoder getPoint_ext] x y e
                }
                dict set points [$decoder getJunctionId] [list $x $y]
                if {$have && !$virtual} {
                    lassign [segment_box $px $py $pe $x $y $e [path_width $layer $rule]] x1 y1 x2 y2
                    if {[in_crop $x1 $y1 $x2 $y2]} {
                        held_box $block $layer $x1 $y1 $x2 $y2 [$net getName]
                        incr shapes
                    }
                }
                lassign [list $x $y $e 1 0] px py pe have virtual
            }
            6 - 7 {
                if {!$have} {
                    error "ECO1 route: [$net getName] has a via without a point"
                }
                if {[in_crop $px $py $px $py]} {
                    set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                    foreach box [$via getBoxes] {
                        held_box $block [$box getTechLayer] [expr {$px + [$box xMin]}] [expr {$py + [$box yMin]}] \
                            [expr {$px + [$box xMax]}] [expr {$py + [$box yMax]}] [$net getName]
                        incr shapes
                    }
                }
                dict set points [$decoder getJunctionId] [list $px $py]
                set layer [$decoder getLayer]
                set pe -1
            }
            8 {
                lassign [lindex $patches $patch] dx1 dy1 dx2 dy2
                incr patch
                if {[in_crop [expr {$px + $dx1}] [expr {$py + $dy1}] [expr {$px + $dx2}] [expr {$py + $dy2}]]} {
                    held_box $block $layer [expr {$px + $dx1}] [expr {$py + $dy1}] \
                        [expr {$px + $dx2}] [expr {$py + $dy2}] [$net getName]
                    incr shapes
                }
            }
            9 - 10 {}
            11 {
                set rule [$decoder getRule]
            }
            12 {
                break
            }
            default {
                error "ECO1 route: [$net getName] has wire code $op, which this script does not read"
            }
        }
    }
    if {$patch != [llength $patches]} {
        error "ECO1 route: [$net getName] has [llength $patches] patches and the decoder gave $patch"
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    return $shapes
}

# The changed net's wire codes, one per line, for the import step
proc dump_wire {handle net} {
    set wire [$net getWire]
    set patches {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        if {([$wire getOpcode $i] & 31) == 14} {
            lappend patches [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
        }
    }
    puts $handle [list net [$net getName]]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set patch 0
    set vias {}
    while {1} {
        set op [$decoder next]
        switch -- $op {
            0 { puts $handle [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
            1 { puts $handle [list junction [$decoder getJunctionValue] [$decoder getWireType] [[$decoder getLayer] getName]] }
            4 { puts $handle [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
            5 { puts $handle [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
            6 {
                set via [$decoder getVia]
                puts $handle [list via [$decoder getJunctionId] [$via getName]]
                lappend vias $via
            }
            7 { puts $handle [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]] }
            8 {
                puts $handle [list rect {*}[lindex $patches $patch]]
                incr patch
            }
            9 - 10 {}
            11 { puts $handle [list rule [[[$decoder getRule] getNonDefaultRule] getName]] }
            12 { break }
            default {
                error "ECO1 route: routed net [$net getName] has wire code $op, which this script does not write"
            }
        }
    }
    puts $handle end
    return $vias
}

if {$step eq "route"} {
    source flow/kit.tcl
    read_def $held_def
    set block [ord::get_db_block]
    set names [read_names $eco_dir/eco1_changed_nets.txt]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] ne "NULL"} {
            error "ECO1 route: changed net $name is not an unrouted signal net of the DEF"
        }
    }
    set changed [to_route $block $names]
    set released [read_names $free_file]
    set free [dict create]
    foreach name $released {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
            error "ECO1 route: released net $name is not a routed signal net of the DEF"
        }
        dict set free $name 1
    }
    # The seed from another layout's learned state (attempt 1 only): a name
    # joins the released nets if it is a routed signal net here and its
    # guides lie in the changed nets' guide area grown by 10 um, the crop's
    # margin, so that a seed never widens the routed area.
    if {[file exists $seed_file]} {
        set seed_guide $route_dir/eco1_seed.guide
        set seeds [read_names $seed_file]
        changed_guides $all_guide $seed_guide [concat $changed $seeds]
        set boxes [dict create]
        set handle [open $seed_guide]
        set name ""
        foreach line [split [read $handle] \n] {
            if {$name eq ""} {
                set name $line
            } elseif {$line eq ")"} {
                set name ""
            } elseif {[llength $line] == 5 && [string is integer -strict [lindex $line 0]]} {
                lassign $line x1 y1 x2 y2
                if {![dict exists $boxes $name]} {
                    dict set boxes $name [list $x1 $y1 $x2 $y2]
                } else {
                    lassign [dict get $boxes $name] a1 b1 a2 b2
                    dict set boxes $name [list [expr {min($a1, $x1)}] [expr {min($b1, $y1)}] \
                        [expr {max($a2, $x2)}] [expr {max($b2, $y2)}]]
                }
            }
        }
        close $handle
        file delete $seed_guide
        set area {}
        foreach name $changed {
            if {![dict exists $boxes $name]} {
                error "ECO1 route: changed net $name has no guides"
            }
            lassign [dict get $boxes $name] x1 y1 x2 y2
            if {$area eq ""} {
                set area [list $x1 $y1 $x2 $y2]
            } else {
                set area [list [expr {min([lindex $area 0], $x1)}] [expr {min([lindex $area 1], $y1)}] \
                    [expr {max([lindex $area 2], $x2)}] [expr {max([lindex $area 3], $y2)}]]
            }
        }
        set margin [expr {10 * [$block getDbUnitsPerMicron]}]
        lassign $area ax1 ay1 ax2 ay2
        set taken 0
        set dropped {}
        foreach name $seeds {
            set net [$block findNet $name]
            if {[dict exists $free $name]} {
                continue
            }
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || ![dict exists $boxes $name]} {
                lappend dropped $name
                continue
            }
            lassign [dict get $boxes $name] x1 y1 x2 y2
            if {$x1 < $ax1 - $margin || $y1 < $ay1 - $margin || $x2 > $ax2 + $margin || $y2 > $ay2 + $margin} {
                lappend dropped $name
                continue
            }
            dict set free $name 1
            lappend released $name
            incr taken
        }
        puts "ECO1 route: seed from another layout: [llength $seeds] names, $taken released, [llength $dropped] dropped (no routed signal net here, or guides beyond the changed area): [join $dropped {, }]"
        log_step "  seed    [llength $seeds] names from another layout's learned state, $taken released, [llength $dropped] dropped"
        set handle [open $free_file w]
        puts $handle "# Kept nets released to the router, written by flow/eco1_route.tcl"
        puts $handle [join $released \n]
        close $handle
    }
    set attempt $::env(ECO1_ROUTE_ATTEMPT)
    # Pins that an earlier attempt found without an access point (DRT-1231):
    # the released net that owns one is held again. (Up to attempt 7 every
    # released net with a pin of the same cell and name was held again; that
    # held the scan-enable net net2297, whose wire shorts with a patch cell.)
    if {[file exists $access_file]} {
        set pins [dict create]
        foreach pin [read_names $access_file] {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL"} {
                error "ECO1 route: pin $pin of $access_file is not in the DEF"
            }
            dict set pins [$iterm getName] 1
        }
        foreach name $released {
            foreach iterm [[$block findNet $name] getITerms] {
                if {[dict exists $pins [$iterm getName]]} {
                    dict unset free $name
                    puts "ECO1 route: released net $name held again: pin [$iterm getName] had no access point"
                    break
                }
            }
        }
        set released [dict keys $free]
        set handle [open $free_file w]
        puts $handle "# Kept nets released to the router, written by flow/eco1_route.tcl"
        puts $handle [join $released \n]
        close $handle
    }

    set routed [concat $changed $released]
    set guided [changed_guides $all_guide $new_guide $routed]
    if {$guided != [llength $routed]} {
        error "ECO1 route: guides for $guided of [llength $routed] nets to route"
    }

    # Crop: the router works only where the routed nets' guides lie, with a
    # margin of 10 um. Cells outside that box are taken out of the scratch
    # session, and held wires keep only their shapes that reach into it, so
    # that pin access and every pass cover that box and not the whole die
    # (attempt 6, uncropped: 6 minutes of pin access and 6 of each pass).
    # The import and the check work on the ECO database itself.
    set dbu [$block getDbUnitsPerMicron]
    set handle [open $new_guide]
    set box {}
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 5 && [string is integer -strict [lindex $line 0]]} {
            lassign $line x1 y1 x2 y2
            if {$box eq ""} {
                set box [list $x1 $y1 $x2 $y2]
            } else {
                set box [list [expr {min([lindex $box 0], $x1)}] [expr {min([lindex $box 1], $y1)}] \
                    [expr {max([lindex $box 2], $x2)}] [expr {max([lindex $box 3], $y2)}]]
            }
        }
    }
    close $handle
    if {$box eq ""} {
        error "ECO1 route: no guide boxes in $new_guide"
    }
    set margin [expr {10 * $dbu}]
    set ::crop [list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
        [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]]
    set on_routed [dict create]
    foreach name $routed {
        foreach iterm [[$block findNet $name] getITerms] {
            dict set on_routed [[$iterm getInst] getName] 1
        }
    }
    set removed 0
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {![in_crop [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]} {
            if {[dict exists $on_routed [$inst getName]]} {
                error "ECO1 route: [$inst getName], on a net to route, lies outside the cropped area"
            }
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts [format "ECO1 route: cropped to (%.1f %.1f) to (%.1f %.1f) um, %d cells taken out" \
        {*}[lmap value $::crop {expr {$value / double($dbu)}}] $removed]

    # Routing blockages where an earlier attempt's check found a new wire
    # too near a held one (see the check step)
    set blockages 0
    if {[file exists $block_file]} {
        foreach line [read_names $block_file] {
            lassign $line name x1 y1 x2 y2
            set layer [[ord::get_db_tech] findLayer $name]
            if {$layer eq "NULL" || [llength $line] < 5} {
                error "ECO1 route: blockage not understood in $block_file: $line"
            }
            odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
            incr blockages
        }
    }
    puts "ECO1 route: $blockages routing blockages from earlier checks"

    set held 0
    set shapes 0
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            if {[dict exists $free [$net getName]]} {
                continue
            }
            incr shapes [hold_net $net]
            incr held
        } elseif {[routable $net] && [lsearch -exact $changed [$net getName]] < 0} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted] > 0} {
        error "ECO1 route: [llength $unrouted] unrouted nets are not among the changed ones: [lrange $unrouted 0 4]"
    }
    puts [format "ECO1 route: attempt %d, %d kept nets held as obstructions (%d shapes), %d released, %d changed nets to route (%d with one pin)" \
        $attempt $held $shapes [llength $released] [llength $changed] [expr {[llength $names] - [llength $changed]}]]

    read_guides $new_guide

    # The release route's layers (flow/route.tcl), which DEF does not carry
    set_routing_layers -signal M2-M7 -clock M4-M7
    # An attempt before the last stops at 16 passes. In the first attempt on
    # the release database (2026-12-24) violations fell to 93 by the 16th
    # pass and stood at 116 to 309 from the 17th to the 24th, since a held
    # net cannot move. ECO1_ROUTE_END_ITER sets that bound (a small one
    # forces a release).
    set passes {}
    if {$attempt < $max_attempts} {
        set end_iter 16
        if {[info exists ::env(ECO1_ROUTE_END_ITER)]} {
            set end_iter $::env(ECO1_ROUTE_END_ITER)
        }
        set passes [list -droute_end_iter $end_iter]
    }
    file delete -force {*}[glob -nocomplain $reports/eco1_route_drc.rpt-*.rpt]
    detailed_route {*}$passes \
        -output_drc $reports/eco1_route_drc.rpt \
        -output_maze $reports/eco1_route_maze.log \
        -drc_report_iter_step 5 \
        -verbose 1

    set handle [open $reports/eco1_route_drc.rpt]
    set report [read $handle]
    close $handle
    set violations [regexp -all -line {^\s*violation type} $report]
    file copy -force $reports/eco1_route_drc.rpt $reports/eco1_route_drc_attempt$attempt.rpt
    # The wires are written also when violations remain: the router's
    # violations against the held wires' obstructions can be false ones
    # (an obstruction's end inside the held wire's merged shape), so the
    # driver imports them and lets the check on the ECO database judge.
    set handle [open $wire_file w]
    puts $handle "# Wire codes of the changed nets from the scratch route, written by flow/eco1_route.tcl"
    set vias [dict create]
    foreach name $routed {
        set net [$block findNet $name]
        if {[$net getWire] eq "NULL"} {
            error "ECO1 route: net $name has no wires after detailed route"
        }
        foreach via [dump_wire $handle $net] {
            dict set vias [$via getName] $via
        }
    }
    # Vias that the router made in the scratch block, by their shapes
    dict for {name via} $vias {
        set line [list via_def $name]
        foreach box [$via getBoxes] {
            lappend line [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        puts $handle $line
    }
    close $handle
    if {$violations > 0} {
        # The kept nets that the violations name, for the next attempt: in
        # the final report and in those of the 10th pass on, since the
        # violations move between held nets from pass to pass (32 of the 60
        # kept nets named at the 20th pass of that run were named at the
        # 10th).
        set named $report
        foreach file [glob -nocomplain $reports/eco1_route_drc.rpt-*.rpt] {
            if {[regexp {rpt-(\d+)\.rpt$} $file - pass] && $pass >= 10} {
                set handle [open $file]
                append named [read $handle]
                close $handle
            }
        }
        set names {}
        foreach line [regexp -all -inline -line {^\s*srcs:.*$} $named] {
            foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
                set net [$block findNet $name]
                if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}
                    && [lsearch -exact $changed $name] < 0 && ![dict exists $free $name]} {
                    lappend names $name
                }
            }
        }
        # A violation against a blockage that the router could not keep off
        # (a new wire that must pass there): the next attempt drops that
        # blockage and releases the kept nets of the violation that made it.
        # A violation against an obstruction names the held nets whose
        # shapes lie within 50 nm of it, or a blockage of an earlier check.
        set drop {}
        set near [expr {int(0.05 * [$block getDbUnitsPerMicron])}]
        set dbu [$block getDbUnitsPerMicron]
        set blocks {}
        if {[file exists $block_file]} {
            set blocks [read_names $block_file]
        }
        # In the final report and those of the 10th pass on, for the held
        # nets; in the final report alone, for the blockages.
        foreach {text final} [list $named 0 $report 1] {
            foreach entry [regexp -all -inline {violation type:[^\n]*\n\s*srcs:[^\n]*\n\s*bbox = [^\n]*} $text] {
                if {![string match *obstruction:* $entry]} {
                    continue
                }
                if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $entry - a b c d layer]} {
                    error "ECO1 route: unread violation in the route report: $entry"
                }
                set vx1 [expr {round($a * $dbu) - $near}]
                set vy1 [expr {round($b * $dbu) - $near}]
                set vx2 [expr {round($c * $dbu) + $near}]
                set vy2 [expr {round($d * $dbu) + $near}]
                if {!$final && [dict exists $::held_boxes $layer]} {
                    foreach held [dict get $::held_boxes $layer] {
                        lassign $held x1 y1 x2 y2 name
                        if {$x2 >= $vx1 && $x1 <= $vx2 && $y2 >= $vy1 && $y1 <= $vy2
                                && ![dict exists $free $name] && [lsearch -exact $changed $name] < 0} {
                            lappend names $name
                        }
                    }
                }
                if {$final} {
                    foreach line $blocks {
                        lassign $line name x1 y1 x2 y2
                        if {$name eq $layer && $x2 >= $vx1 && $x1 <= $vx2 && $y2 >= $vy1 && $y1 <= $vy2} {
                            lappend drop $line
                            foreach name [lrange $line 5 end] {
                                if {![dict exists $free $name] && [lsearch -exact $changed $name] < 0} {
                                    lappend names $name
                                }
                            }
                        }
                    }
                }
            }
        }
        if {[llength $drop] > 0} {
            set handle [open $block_drop w]
            puts $handle [join [lsort -unique $drop] \n]
            close $handle
        }
        set names [lsort -unique $names]
        log_step [format "  route   %6.1f min  %5.2f GB  attempt %d: %d violations, %d kept nets named, %d blockages to drop" \
            [expr {([clock seconds] - $start) / 60.0}] [memory_peak] $attempt $violations [llength $names] [llength $drop]]
        if {[llength $names] > 0} {
            set handle [open $next_file w]
            puts $handle [join $names \n]
            close $handle
        }
        error "ECO1 route: $violations violations after detailed route, see $reports/eco1_route_drc_attempt$attempt.rpt"
    }

    log_step [format "  route   %6.1f min  %5.2f GB  attempt %d: %d kept nets held, %d released, %d changed nets routed, %d violations" \
        [expr {([clock seconds] - $start) / 60.0}] [memory_peak] $attempt $held [llength $released] [llength $changed] $violations]
    exit
}

# =============================================================================
# Import: the routed wires into the ECO database
# =============================================================================

if {$step eq "check"} {
    source flow/kit.tcl
    read_db $eco_dir/7_eco.odb
    set block [ord::get_db_block]
    set changed  [read_names $eco_dir/eco1_changed_nets.txt]
    set released [read_names $free_file]
    set routed [dict create]
    foreach name [concat $changed $released] {
        dict set routed $name 1
    }
    # The area: every cell on a routed net, with 5 um round it
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {5 * $dbu}]
    set box {}
    dict for {name -} $routed {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "ECO1 route: routed net $name is not in the ECO database"
        }
        foreach iterm [$net getITerms] {
            set cell [[$iterm getInst] getBBox]
            set corners [list [expr {[$cell xMin] - $margin}] [expr {[$cell yMin] - $margin}] \
                [expr {[$cell xMax] + $margin}] [expr {[$cell yMax] + $margin}]]
            if {$box eq ""} {
                set box $corners
            } else {
                set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] \
                    [expr {min([lindex $box 1], [lindex $corners 1])}] \
                    [expr {max([lindex $box 2], [lindex $corners 2])}] \
                    [expr {max([lindex $box 3], [lindex $corners 3])}]]
            }
        }
    }
    set_routing_layers -signal M2-M7 -clock M4-M7
    set attempt $::env(ECO1_ROUTE_ATTEMPT)
    set report $reports/eco1_check_drc_attempt$attempt.rpt
    file delete -force $report
    # check_drc works in windows of seven routing cells, and it reports
    # violations along the windows' edges that are not there: with the
    # database's own fine grid, 578 markers between kept wires that the
    # release's route and sign-off passed. So the area is checked twice, with
    # coarse grids whose windows are 15 and 23 um wide, and a violation
    # counts only if both report it (same type, layer, shapes and box). On
    # the release database over the same area the two grids reported 38 and
    # 72 markers and none in common; on the database of attempt 3, whose
    # sign-off run failed on routing, they had 256 in common, the same 232
    # pairs of nets and cells that sign-off's routing check named (run record
    # "Station-move ECO route closed", section 2). Coarse windows also take
    # less memory: over the whole area with the fine grid, check_drc ran
    # out of the machine's 48 GB.
    set die [$block getDieArea]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        set grid [odb::dbGCellGrid_create $block]
    }
    set found {}
    foreach window {15 23} {
        set part $reports/eco1_check_drc_attempt${attempt}_w$window.rpt
        file delete -force $part
        set pitch [expr {int($window * $dbu / 7)}]
        $grid resetGrid
        $grid addGridPatternX [$die xMin] [expr {[$die dx] / $pitch}] $pitch
        $grid addGridPatternY [$die yMin] [expr {[$die dy] / $pitch}] $pitch
        drt::check_drc -box $box -output_file $part
        if {![file exists $part]} {
            error "ECO1 route: check_drc wrote no report for the $window um windows"
        }
        set handle [open $part]
        set lines [split [read $handle] \n]
        close $handle
        set entries [dict create]
        set entry {}
        foreach line [concat $lines [list "violation type: end"]] {
            if {[regexp {^\s*violation type} $line] && $entry ne ""} {
                if {![regexp {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = (\([^\n]*\)) on Layer (\S+)} \
                        $entry - kind srcs where layer]} {
                    error "ECO1 route: unread violation in $part: $entry"
                }
                dict set entries [list $kind [lsort [regexp -all -inline {\S+} $srcs]] $where $layer] $entry
                set entry {}
            }
            if {[string trim $line] ne ""} {
                append entry $line \n
            }
        }
        lappend found $entries
        puts "ECO1 route: check_drc with $window um windows: [dict size $entries] violations"
    }
    set text ""
    set single 0
    dict for {key entry} [lindex $found 0] {
        if {[dict exists [lindex $found 1] $key]} {
            append text $entry
        } else {
            incr single
        }
    }
    incr single [expr {[dict size [lindex $found 1]] - ([dict size [lindex $found 0]] - $single)}]
    set handle [open $report w]
    puts -nonewline $handle $text
    close $handle
    puts "ECO1 route: $single violations reported by one grid only, not counted"
    # A violation counts if it names a routed net or a cell on a changed
    # net. The others lie between kept wires alone, which the release's
    # route and sign-off passed.
    set patch_cells [dict create]
    foreach name $changed {
        foreach iterm [[$block findNet $name] getITerms] {
            dict set patch_cells [[$iterm getInst] getName] 1
        }
    }
    # What the next attempt does about a counted violation:
    # - one that names a cell, lies on M1 (the cells' pins) or is a short is
    #   between a held wire and a shape that the router cannot move: the
    #   kept nets that it names are released. (The router never lays a new
    #   wire over a held one; a short is a held wire across a pin, such as
    #   the M2 bar of SDFHx1's SE pin, 1 um long.)
    # - any other lies between wires, at least one of them new, that the
    #   scratch router did not judge against each other (corner and
    #   end-of-line rules against a held wire): the next attempt gets a
    #   routing blockage over it, grown by 20 nm on each side, so that the
    #   new wire keeps off and the held one stays.
    set grow [expr {int(0.02 * $dbu)}]
    set blocks {}
    set violations 0
    set ignored 0
    set names {}
    foreach entry [regexp -all -inline {violation type:[^\n]*\n\s*srcs:[^\n]*\n\s*bbox = [^\n]*} $text] {
        if {![regexp {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} \
                $entry - line a b c d layer]} {
            error "ECO1 route: unread violation in $report: $entry"
        }
        set counts 0
        set kept {}
        set cell 0
        foreach src [regexp -all -inline {\S+} $line] {
            lassign [split $src :] kind
            set name [string range $src [expr {[string length $kind] + 1}] end]
            if {$kind eq "net" && [dict exists $routed $name]} {
                set counts 1
            } elseif {$kind eq "inst" && [dict exists $patch_cells $name]} {
                set counts 1
                set cell 1
            } elseif {$kind eq "inst"} {
                set cell 1
            } elseif {$kind eq "net"} {
                set net [$block findNet $name]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
                    lappend kept $name
                }
            }
        }
        if {!$counts} {
            incr ignored
        } elseif {$cell || $layer eq "M1" || [string match "*violation type: Short*" $entry]} {
            incr violations
            lappend names {*}$kept
        } else {
            incr violations
            # The kept nets that the violation names stay with the blockage,
            # for release should the router not keep off it
            lappend blocks [list $layer [expr {round($a * $dbu) - $grow}] [expr {round($b * $dbu) - $grow}] \
                [expr {round($c * $dbu) + $grow}] [expr {round($d * $dbu) + $grow}] {*}$kept]
        }
    }
    set names [lsort -unique $names]
    log_step [format "  check   %6.1f min  %5.2f GB  attempt %d: %d violations (%d between kept wires alone and %d seen by one grid only not counted) in (%.1f %.1f) to (%.1f %.1f) um, %d kept nets named" \
        [expr {([clock seconds] - $start) / 60.0}] [memory_peak] $attempt $violations $ignored $single \
        [expr {[lindex $box 0] / double($dbu)}] [expr {[lindex $box 1] / double($dbu)}] \
        [expr {[lindex $box 2] / double($dbu)}] [expr {[lindex $box 3] / double($dbu)}] [llength $names]]
    if {$violations > 0} {
        if {[llength $names] > 0} {
            set handle [open $next_file w]
            puts $handle [join $names \n]
            close $handle
        }
        if {[llength $blocks] > 0} {
            log_step "          attempt $attempt: [llength $blocks] routing blockages for the next attempt"
            set handle [open $block_next w]
            puts $handle [join [lsort -unique $blocks] \n]
            close $handle
        }
        error "ECO1 route: the check found $violations violations, see $report"
    }
    exit
}

if {$step ne "import"} {
    error "ECO1 route: unknown step $step"
}

source flow/kit.tcl
read_db $eco_dir/eco1.odb
source flow/site_gaps.tcl
source flow/fillers.tcl
source flow/supplies.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set changed [to_route $block [read_names $eco_dir/eco1_changed_nets.txt]]
set released [read_names $free_file]

set signatures [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set signatures [$net getName] [wire_signature [$net getWire]]
    }
}

set handle [open $wire_file]
set lines [split [read $handle] \n]
close $handle

# Vias of the scratch route: the ECO database's own if it has one of the
# name and the same shapes, else a new one of those shapes
set vias_made 0
foreach line $lines {
    if {[lindex $line 0] ne "via_def"} {
        continue
    }
    set name  [lindex $line 1]
    set boxes [lsort [lrange $line 2 end]]
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $name]
        foreach box $boxes {
            lassign $box layer_name x1 y1 x2 y2
            odb::dbBox_create $via [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
        }
        incr vias_made
    } else {
        set own {}
        foreach box [$via getBoxes] {
            lappend own [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {[lsort $own] ne $boxes} {
            error "ECO1 route: via $name of the scratch route differs from the database's"
        }
    }
}

foreach name $released {
    odb::dbWire_destroy [[$block findNet $name] getWire]
}

set routed {}
set encoder ""
set pending ""
foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set args [lrange $line 1 end]
    if {$pending ne "" && [lindex $line 0] ne "rule"} {
        lassign $pending from path_layer type
        $encoder newPath $from $type
        set pending ""
    }
    switch -- [lindex $line 0] {
        net {
            set net [$block findNet [lindex $args 0]]
            if {$net eq "NULL" || [$net getWire] ne "NULL" || [$net isSpecial]} {
                error "ECO1 route: [lindex $args 0] is not an unrouted signal net of the ECO database"
            }
            set encoder [odb::dbWireEncoder]
            $encoder begin [odb::dbWire_create $net]
            set ids [dict create]
            lappend routed [$net getName]
        }
        path {
            # Opened at the next line, which may give the path's rule
            lassign $args layer_name type
            set layer [$tech findLayer $layer_name]
            set pending [list $layer $layer $type]
            continue
        }
        junction {
            lassign $args value type layer_name
            set pending [list [dict get $ids $value] [$tech findLayer $layer_name] $type]
            continue
        }
        rule {
            lassign $args rule_name
            lassign $pending from path_layer type
            set ndr [$block findNonDefaultRule $rule_name]
            if {$ndr eq "NULL" || $pending eq ""} {
                error "ECO1 route: rule $rule_name of $wire_file is not in the database, or follows no path"
            }
            set layer_rule [$ndr getLayerRule $path_layer]
            if {$layer_rule eq "NULL"} {
                error "ECO1 route: rule $rule_name has no rule for layer [$path_layer getName]"
            }
            $encoder newPath $from $type $layer_rule
            set pending ""
            continue
        }
        point {
            lassign $args id x y
            dict set ids $id [$encoder addPoint $x $y]
        }
        point_ext {
            lassign $args id x y e
            # Three arguments give the extension: the four-argument form
            # (with a property) is not callable from Tcl.
            dict set ids $id [$encoder addPoint $x $y $e]
        }
        via {
            lassign $args id name
            dict set ids $id [$encoder addVia [$block findVia $name]]
        }
        tech_via {
            lassign $args id name
            dict set ids $id [$encoder addTechVia [$tech findVia $name]]
        }
        rect {
            $encoder addRect {*}$args
        }
        end {
            $encoder end
            set encoder ""
        }
        via_def {}
        default {
            error "ECO1 route: unread line in $wire_file: $line"
        }
    }
}
if {$encoder ne ""} {
    error "ECO1 route: $wire_file ends inside a net"
}
foreach name $changed {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        error "ECO1 route: changed net $name got no wires from the scratch route"
    }
}
if {[llength $routed] != [llength $changed] + [llength $released]} {
    error "ECO1 route: [llength $routed] nets in $wire_file for [llength $changed] changed and [llength $released] released nets"
}

# Kept nets whose wires changed: released ones only
set moved {}
dict for {name signature} $signatures {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [wire_signature $wire] != $signature} {
        lappend moved $name
    }
}
foreach name $moved {
    if {[lsearch -exact $released $name] < 0} {
        error "ECO1 route: kept net $name changed in the import, and was not released"
    }
}

# =============================================================================
# Fill and supplies
# =============================================================================

proc fill_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}
set fill_before [fill_count]
filler_placement $filler_cells
set fill_added [expr {[fill_count] - $fill_before}]
connect_supplies
check_placement -verbose

write_db $eco_dir/7_eco.odb

set minutes [expr {([clock seconds] - $start) / 60.0}]
set handle [open $reports/eco1_route.rpt w]
puts $handle "# Route of the station-move ECO's changed nets, written by flow/eco1_route.tcl"
puts $handle [format "%-32s %d" "Nets given wires" [llength $routed]]
puts $handle [format "%-32s %d" "Kept nets" [dict size $signatures]]
puts $handle [format "%-32s %d" "Kept nets released" [llength $released]]
puts $handle [format "%-32s %d" "Kept nets with changed wires" [llength $moved]]
puts $handle [format "%-32s %d" "Vias made by the route" $vias_made]
puts $handle [format "%-32s %d" "Fill cells added" $fill_added]
foreach name $moved {
    puts $handle [format "%-32s %s" "Changed wires" $name]
}
close $handle
log_step [format "  import  %6.1f min  %5.2f GB  %d nets took wires, %d kept nets changed, %d fill cells added" \
    $minutes [memory_peak] [llength $routed] [llength $moved] $fill_added]
