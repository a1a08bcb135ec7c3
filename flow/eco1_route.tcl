# -----------------------------------------------------------------------------
# eco1_route.tcl  Detailed route of the station-move ECO's changed nets
# -----------------------------------------------------------------------------

# flow/eco1.tcl leaves the changed nets without wires and every net with
# guides. Each attempt reads that database in a session of its own and
# routes it with every other wire kept. The router can stop about ten
# minutes in with DRT-1231 on a pin of a net that the ECO did not touch:
# the next attempt then destroys that net's wires as well, from the
# unrouted database, since a retry in the same session starts from the
# aborted pass's violations. Without ECO1_ROUTE_ATTEMPT this script runs the
# attempts; with it, it is one attempt.

set eco_dir      $::env(ECO1_BLOCK_DIR)
set reports      $eco_dir/reports
set pins_file    $eco_dir/route/access_pins.txt
set max_attempts 3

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

# =============================================================================
# Attempts
# =============================================================================

if {![info exists ::env(ECO1_ROUTE_ATTEMPT)]} {
    file mkdir [file dirname $pins_file] $reports
    file delete -force $eco_dir/7_eco.odb
    set pins {}
    set summary {}
    for {set attempt 1} {$attempt <= $max_attempts} {incr attempt} {
        set handle [open $pins_file w]
        puts $handle "# Pins without access point in earlier attempts, written by flow/eco1_route.tcl"
        puts $handle [join $pins \n]
        close $handle

        puts "ECO1 route: attempt $attempt of $max_attempts, [llength $pins] pins named by DRT-1231 so far"
        flush stdout
        set start [clock seconds]
        set ::env(ECO1_ROUTE_ATTEMPT) $attempt
        set pipe [open |[list [info nameofexecutable] -no_init -no_splash -exit -threads $::env(NUM_THREADS) \
            [info script] 2>@1] r]
        set found {}
        while {[gets $pipe line] >= 0} {
            puts $line
            if {[regexp {DRT-1231\]\s+Pin (\S+) does not have access point} $line -> pin]} {
                lappend found $pin
            }
        }
        flush stdout
        set failed [catch {close $pipe} message options]
        set minutes [expr {([clock seconds] - $start) / 60.0}]
        if {!$failed} {
            lappend summary [format "%d  routed      %6.1f min" $attempt $minutes]
            break
        }
        set code [dict get $options -errorcode]
        if {[lindex $code 0] eq "CHILDKILLED"} {
            error "ECO1 route: attempt $attempt was killed by [lindex $code 2] after [format %.1f $minutes] min"
        }
        set new {}
        foreach pin [lsort -unique $found] {
            if {$pin ni $pins} {
                lappend new $pin
            }
        }
        if {[llength $new] == 0} {
            error "ECO1 route: attempt $attempt failed after [format %.1f $minutes] min, not on DRT-1231"
        }
        lappend summary [format "%d  DRT-1231    %6.1f min  %s" $attempt $minutes [join $new " "]]
        lappend pins {*}$new
        puts [format "ECO1 route: attempt %d stopped on DRT-1231 after %.1f min at %s" $attempt $minutes [join $new ", "]]
    }
    unset ::env(ECO1_ROUTE_ATTEMPT)
    if {![file exists $eco_dir/7_eco.odb]} {
        error "ECO1 route: DRT-1231 in each of $max_attempts attempts, on [join $pins {, }]"
    }

    set handle [open $reports/eco1_route.rpt a]
    puts $handle ""
    puts $handle "Attempts"
    foreach line $summary {
        puts $handle "  $line"
    }
    close $handle
    puts "ECO1 route: [llength $summary] attempts\n  [join $summary "\n  "]"
    exit
}

# =============================================================================
# One attempt: database and nets to route
# =============================================================================

set attempt $::env(ECO1_ROUTE_ATTEMPT)
set start [clock seconds]

source flow/kit.tcl
read_db $eco_dir/eco1.odb
source flow/site_gaps.tcl
source flow/fillers.tcl
source flow/supplies.tcl

set block [ord::get_db_block]

set changed [read_names $eco_dir/eco1_changed_nets.txt]
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        error "ECO1 route: changed net $name is not a signal net of the database"
    }
    if {[$net getWire] ne "NULL"} {
        error "ECO1 route: changed net $name still has wires"
    }
}

# A pin as the router names it, with or without the escapes of the
# database's names
proc pin_net {path} {
    set block [ord::get_db_block]
    if {![regexp {^(.+)/([^/]+)$} $path -> inst_name pin]} {
        error "ECO1 route: $path is not INSTANCE/PIN"
    }
    if {$inst_name eq "PIN"} {
        set bterm [$block findBTerm $pin]
        if {$bterm ne "NULL"} {
            return [$bterm getNet]
        }
    }
    set plain [string map {\\ {}} $inst_name]
    foreach name [list $inst_name $plain [string map {[ \\[ ] \\]} $plain]] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [set iterm [$inst findITerm $pin]] ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "ECO1 route: the router's pin $path is on no net of the database"
}

set cleared {}
foreach path [read_names $pins_file] {
    set net [pin_net $path]
    if {[$net isSpecial]} {
        error "ECO1 route: $path is on the special net [$net getName]"
    }
    if {[$net getWire] eq "NULL"} {
        puts "ECO1 route: [$net getName], the net of $path, has no wires"
        continue
    }
    odb::dbWire_destroy [$net getWire]
    lappend cleared [$net getName]
    puts "ECO1 route: [$net getName] loses its wires, for $path"
}

# Every signal net without wires is routed, and needs guides
set to_route {}
set unguided {}
set signatures {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        dict set signatures [$net getName] [wire_signature $wire]
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend to_route [$net getName]
        if {[llength [$net getGuides]] == 0} {
            lappend unguided [$net getName]
        }
    }
}
if {[llength $unguided] > 0} {
    error "ECO1 route: [llength $unguided] nets to route have no guides, among them [lrange [lsort $unguided] 0 4]"
}
set others 0
foreach name $to_route {
    if {[lsearch -exact $changed $name] < 0 && [lsearch -exact $cleared $name] < 0} {
        incr others
    }
}
puts [format "ECO1 route: attempt %d, %d nets to route (%d changed, %d cleared for pin access, %d others), %d nets keep their wires" \
    $attempt [llength $to_route] [llength $changed] [llength $cleared] $others [dict size $signatures]]

# =============================================================================
# Detailed route
# =============================================================================

if {[catch {
    detailed_route \
        -output_drc $reports/eco1_route_drc.rpt \
        -output_maze $reports/eco1_route_maze.log \
        -drc_report_iter_step 10 \
        -verbose 1
} message]} {
    puts [format "ECO1 route: attempt %d stopped after %.1f min, peak %.2f GB: %s" \
        $attempt [expr {([clock seconds] - $start) / 60.0}] [memory_peak] $message]
    exit 1
}

set handle [open $reports/eco1_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
if {$violations > 0} {
    puts "ECO1 route: $violations violations after detailed route, see $reports/eco1_route_drc.rpt"
    exit 1
}

# Kept nets whose wires the router changed while it repaired its neighbours
set moved {}
dict for {name signature} $signatures {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [wire_signature $wire] != $signature} {
        lappend moved $name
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
puts $handle [format "%-32s %d" "Attempt" $attempt]
puts $handle [format "%-32s %d" "Changed nets" [llength $changed]]
puts $handle [format "%-32s %d" "Nets cleared for pin access" [llength $cleared]]
puts $handle [format "%-32s %d" "Other nets routed" $others]
puts $handle [format "%-32s %d" "Kept nets with changed wires" [llength $moved]]
puts $handle [format "%-32s %d" "Violations" $violations]
puts $handle [format "%-32s %d" "Fill cells added" $fill_added]
puts $handle [format "%-32s %.1f min" "Session time" $minutes]
puts $handle [format "%-32s %.2f GB" "Session peak" [memory_peak]]
foreach name $cleared {
    puts $handle [format "%-32s %s" "Cleared net" $name]
}
foreach name $moved {
    puts $handle [format "%-32s %s" "Changed wires" $name]
}
close $handle
puts [format "ECO1 route: attempt %d routed %d nets with no violations, %d kept nets changed, %d fill cells added, %.1f min, peak %.2f GB" \
    $attempt [llength $to_route] [llength $moved] $fill_added $minutes [memory_peak]]
