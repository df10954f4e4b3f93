# =============================================================================
# route_changed.tcl : routes listed nets of a routed top, holding the rest
# =============================================================================

source flow/common/libraries.tcl
set eco_dir [file dirname [info script]]
source $eco_dir/wire_shapes.tcl
set_thread_count $::env(THREADS)

foreach {name value} {SIGNAL_LAYERS M2-M7 CLOCK_LAYERS M6-M7} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
set odb_out $::env(ECO_ODB_OUT)
set def_out $::env(ECO_DEF_OUT)
set work_dir [expr {[info exists ::env(ECO_WORK)] ? $::env(ECO_WORK) : "[file rootname $odb_out]_work"}]
file mkdir $work_dir
set start_time [clock seconds]

# -----------------------------------------------------------------------------
# Patched database and net list
# -----------------------------------------------------------------------------
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set listed {}
set channel [open $::env(ECO_NETS)]
foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "#*" $name]} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "route_changed: listed net $name is not in the design"
    }
    if {[$net isSpecial]} {
        error "route_changed: listed net $name is a special net"
    }
    if {$name ni $listed} {
        lappend listed $name
    }
}
close $channel

# Kept nets (ECO_KEEP, optional) keep their wires and stay regular in the
# scratch session, which may move them; their new wires replace the old.
set kept {}
set kept_names [dict create]
if {[info exists ::env(ECO_KEEP)] && $::env(ECO_KEEP) ne ""} {
    set channel [open $::env(ECO_KEEP)]
    foreach line [split [read $channel] "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "#*" $name] ||
                $name in $listed || [dict exists $kept_names $name]} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "route_changed: kept net $name is not in the design"
        }
        if {[$net isSpecial]} {
            error "route_changed: kept net $name is a special net"
        }
        lappend kept $name
        dict set kept_names $name 1
    }
    close $channel
}
# ECO_KEEP_ALL=1 keeps every other routed net regular; =signal keeps the
# clock nets (tree nets and nets into a clock pin) held as special wires.
proc clock_net {net} {
    if {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
if {[info exists ::env(ECO_KEEP_ALL)] && $::env(ECO_KEEP_ALL) in {1 signal}} {
    set clocks_held 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {$::env(ECO_KEEP_ALL) eq "signal" && [clock_net $net]} {
            incr clocks_held
            continue
        }
        if {![$net isSpecial] && [$net getWire] ne "NULL" && $name ni $listed &&
                ![dict exists $kept_names $name]} {
            lappend kept $name
            dict set kept_names $name 1
        }
    }
    puts "route_changed: $clocks_held clock nets held"
    set ::env(ECO_KEEP) $work_dir/kept.txt
    set channel [open $::env(ECO_KEEP) w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
}
puts "route_changed: [llength $listed] nets listed, [llength $kept] routed nets kept regular"
set role [dict create]
foreach name $listed {
    dict set role $name listed
}
foreach name $kept {
    dict set role $name kept
}

# -----------------------------------------------------------------------------
# Snapshot and old wires
# -----------------------------------------------------------------------------
set before [block_signatures $block]
write_signatures $before $work_dir/signatures_before.txt

foreach name $listed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
}

# Held nets without a wire stay unrouted. A count above 0 usually means
# that a changed net was left off the list.
set held_unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getName] ni $listed &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr held_unrouted
    }
}
puts "route_changed: $held_unrouted held nets with two or more pins have no wire"

write_def $work_dir/scratch_in.def

# -----------------------------------------------------------------------------
# Routing in a scratch session
# -----------------------------------------------------------------------------
set wires_file $work_dir/routed_wires.txt
set drc_report $work_dir/route_drc.rpt
file delete -force $wires_file $wires_file.sig $drc_report
set ::env(ECO_SCRATCH_DEF) $work_dir/scratch_in.def
set ::env(ECO_WIRES)       $wires_file
set ::env(ECO_DRC)         $drc_report
set route_start [clock seconds]
if {[catch {exec >@ stdout 2>@ stderr openroad -no_init -exit $eco_dir/route_scratch.tcl} message]} {
    error "route_changed: scratch routing session failed: $message"
}
puts "route_changed: scratch session took [expr {[clock seconds] - $route_start}] s"

# -----------------------------------------------------------------------------
# Routed wires into the patched database
# -----------------------------------------------------------------------------
set operations [dict create]
set channel [open $wires_file]
while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "net"} {
        set name [lindex $line 1]
        if {![dict exists $role $name]} {
            close $channel
            error "route_changed: the scratch session wrote net $name, which is neither listed nor kept"
        }
        dict set operations $name {}
    } else {
        dict lappend operations $name $line
    }
}
close $channel
dict for {name net_operations} $operations {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    encode_wire $tech $block $net $net_operations
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
set failures {}

# Copied wires against the scratch session's shapes
set routed_signatures [read_signatures $wires_file.sig]
set rerouted 0
set unrouted {}
set open_nets {}
foreach name [concat $listed $kept] {
    set net [$block findNet $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getWire] eq "NULL"} {
        if {$pins > 1} {
            lappend unrouted $name
        }
        continue
    }
    incr rerouted
    if {[net_signature $net] ne [dict get $routed_signatures $name]} {
        lappend failures "net $name differs from its routed copy"
    }
    if {[net_open_pins $net] > 0} {
        lappend open_nets $name
    }
}
puts "nets_rerouted $rerouted"
if {[llength $unrouted]} {
    lappend failures "[llength $unrouted] listed nets left unrouted: [lrange $unrouted 0 9]"
}
if {[llength $open_nets]} {
    lappend failures "[llength $open_nets] listed nets open: [lrange $open_nets 0 9]"
}

# Router markers
set markers 0
if {![file exists $drc_report]} {
    lappend failures "the router wrote no marker report"
} else {
    set channel [open $drc_report]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $channel
}
puts "router_markers $markers"
# ECO_ROUND_MARKERS set: a round of eco/route_eco.sh, whose rule check
# reads the markers and routes the held nets they name in the next round
if {$markers > 0 && ![info exists ::env(ECO_ROUND_MARKERS)]} {
    lappend failures "$markers router markers, see $drc_report"
}

# Antennas. The ASAP7 technology LEF has no antenna rules and the library
# no diode, so the check must find nothing and nothing can be repaired.
set antenna_nets [check_antennas -report_file $work_dir/antennas.rpt]
if {$antenna_nets > 0} {
    lappend failures "$antenna_nets nets break antenna rules, see $work_dir/antennas.rpt"
}

# -----------------------------------------------------------------------------
# Routed database and DEF
# -----------------------------------------------------------------------------
write_db $odb_out
write_def $def_out

# -----------------------------------------------------------------------------
# Held nets, read back from the written database
# -----------------------------------------------------------------------------
set ::env(ECO_DB)         $odb_out
set ::env(ECO_SIGNATURES) $work_dir/signatures_after.txt
if {[catch {exec >@ stdout 2>@ stderr openroad -no_init -exit $eco_dir/wire_signatures.tcl} message]} {
    error "route_changed: signature session failed: $message"
}
set after [read_signatures $work_dir/signatures_after.txt]
set changed 0
set held_changed {}
set kept_changed {}
dict for {name signature} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
        incr changed
        if {![dict exists $role $name]} {
            lappend held_changed $name
        } elseif {[dict get $role $name] eq "kept"} {
            lappend kept_changed $name
        }
    }
}
dict for {name signature} $before {
    if {![dict exists $after $name]} {
        incr changed
        lappend held_changed $name
    }
}
puts "nets_changed $changed"
puts "kept_nets_changed [llength $kept_changed]"
puts "held_nets_changed [llength $held_changed]"
# Nets whose wires this round changed, for the stage's list of routed nets
if {[info exists ::env(ECO_CHANGED)]} {
    set channel [open $::env(ECO_CHANGED) w]
    dict for {name signature} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
            puts $channel $name
        }
    }
    close $channel
}
if {[llength $held_changed]} {
    lappend failures "[llength $held_changed] held nets changed: [lrange $held_changed 0 9]"
}
# A routed net may come back with the wires it had, so fewer may change,
# never more.
if {$changed > $rerouted} {
    lappend failures "$changed nets changed against $rerouted routed"
}

puts "route_changed: [expr {[clock seconds] - $start_time}] s in all"
if {[llength $failures]} {
    foreach failure $failures {
        puts "route_changed: FAIL $failure"
    }
    exit 1
}
puts "route_changed: PASS"
