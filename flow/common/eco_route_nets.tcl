# =============================================================================
# eco_route_nets.tcl : routes listed nets, holding every other wire
# =============================================================================

source flow/common/libraries.tcl
set script_dir [file dirname [info script]]
source $script_dir/wire_shapes.tcl
set_thread_count $::env(THREADS)

foreach name {SIGNAL_LAYERS CLOCK_LAYERS ECO_DB ECO_NETS ECO_ODB_OUT ECO_WORK ECO_ROUTER_MARKED} {
    if {![info exists ::env($name)]} {
        error "eco_route_nets: $name is not set"
    }
}
set odb_out  $::env(ECO_ODB_OUT)
set work_dir $::env(ECO_WORK)
file mkdir $work_dir
set start_time [clock seconds]

# -----------------------------------------------------------------------------
# Repaired database and net list
# -----------------------------------------------------------------------------
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set listed {}
set listed_names [dict create]
set channel [open $::env(ECO_NETS)]
foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "#*" $name]} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_route_nets: listed net $name is not in the design"
    }
    if {[$net isSpecial]} {
        error "eco_route_nets: listed net $name is a special net"
    }
    if {![dict exists $listed_names $name]} {
        lappend listed $name
        dict set listed_names $name 1
    }
}
close $channel
puts "eco_route_nets: [llength $listed] nets listed"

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

# A count above 0 usually means that a changed net was left off the list.
set held_unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $listed_names [$net getName]] &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr held_unrouted
    }
}
puts "eco_route_nets: $held_unrouted held nets with two or more pins have no wire"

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
if {[catch {exec >@ stdout 2>@ stderr openroad -no_init -exit $script_dir/eco_route_scratch.tcl} message]} {
    error "eco_route_nets: scratch routing session failed: $message"
}
puts "eco_route_nets: scratch session took [expr {[clock seconds] - $route_start}] s"

# -----------------------------------------------------------------------------
# Routed wires into the repaired database
# -----------------------------------------------------------------------------
set operations [dict create]
set channel [open $wires_file]
while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "net"} {
        set name [lindex $line 1]
        if {![dict exists $listed_names $name]} {
            close $channel
            error "eco_route_nets: the scratch session wrote net $name, which is not listed"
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
foreach name $listed {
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

# Router markers. They do not fail the round: the regular nets that they
# name go to ECO_ROUTER_MARKED, and eco_route.sh routes them again in the
# next round or fails on them.
if {![file exists $drc_report]} {
    lappend failures "the router wrote no marker report"
    set router_markers {}
} else {
    set router_markers [read_markers $drc_report]
}
set router_marked [dict create]
foreach marker $router_markers {
    foreach source [regexp -all -inline {\S+} [lindex $marker 1]] {
        if {![string match net:* $source]} {
            continue
        }
        set net [find_net $block [string range $source 4 end]]
        if {$net eq "NULL"} {
            lappend failures "a router marker names $source, which is not in the design"
        } elseif {![$net isSpecial]} {
            dict set router_marked [$net getName] 1
        }
    }
}
set channel [open $::env(ECO_ROUTER_MARKED) w]
puts -nonewline $channel [join [lsort [dict keys $router_marked]] "\n"]
close $channel
puts "router_markers [llength $router_markers] on [dict size $router_marked] regular nets"

# The ASAP7 technology LEF has no antenna rules and the library no diode,
# so the check must find nothing and nothing can be repaired.
set antenna_nets [check_antennas -report_file $work_dir/antennas.rpt]
if {$antenna_nets > 0} {
    lappend failures "$antenna_nets nets break antenna rules, see $work_dir/antennas.rpt"
}

write_db $odb_out

# -----------------------------------------------------------------------------
# Held nets, read back from the written database
# -----------------------------------------------------------------------------
set ::env(ECO_DB)         $odb_out
set ::env(ECO_SIGNATURES) $work_dir/signatures_after.txt
if {[catch {exec >@ stdout 2>@ stderr openroad -no_init -exit $script_dir/wire_signatures.tcl} message]} {
    error "eco_route_nets: signature session failed: $message"
}
set after [read_signatures $work_dir/signatures_after.txt]
set changed 0
set held_changed {}
dict for {name signature} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
        incr changed
        if {![dict exists $listed_names $name]} {
            lappend held_changed $name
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
puts "held_nets_changed [llength $held_changed]"
if {[llength $held_changed]} {
    lappend failures "[llength $held_changed] held nets changed: [lrange $held_changed 0 9]"
}
# A routed net may come back with the wires it had, so fewer may change,
# never more.
if {$changed > $rerouted} {
    lappend failures "$changed nets changed against $rerouted routed"
}

puts "eco_route_nets: [expr {[clock seconds] - $start_time}] s in all"
if {[llength $failures]} {
    foreach failure $failures {
        puts "eco_route_nets: FAIL $failure"
    }
    exit 1
}
puts "eco_route_nets: PASS"
