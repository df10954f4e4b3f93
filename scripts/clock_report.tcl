# =============================================================================
# clock_report.tcl : core clock insertion delay and skew at SS
# =============================================================================

source flow/common/libraries.tcl
if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
}

# The specification's limits in ps. Lower ones may be given, never higher.
set limits [dict create insertion 590.0 skew 100.0]
foreach {name variable} {insertion INSERTION_LIMIT_PS skew SKEW_LIMIT_PS} {
    if {[info exists ::env($variable)]} {
        if {$::env($variable) > [dict get $limits $name]} {
            puts "clock_report: FAIL, $variable $::env($variable) is above the specification's [dict get $limits $name] ps"
            exit 1
        }
        dict set limits $name $::env($variable)
    }
}

# -----------------------------------------------------------------------------
# Design at SS
# -----------------------------------------------------------------------------
# A level comes from its database (ODB) in openroad. The flat block comes
# from netlists (NETLISTS, top module DESIGN) in sta, which keeps the
# hierarchy that read_spef -path needs, where openroad flattens it.
foreach file [concat [dict get $liberty SS] $macro_liberty] {
    read_liberty $file
}
if {[info exists ::env(ODB)]} {
    read_db $::env(ODB)
} else {
    foreach netlist $::env(NETLISTS) {
        read_verilog $netlist
    }
    link_design $::env(DESIGN)
}

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# SPEF holds one entry a file: FILE for the level itself, or INSTANCE=FILE
# for a block instance in the flat netlist (g_slice[0].u_slice=slice.spef).
# Brackets in an instance name are escaped for the path search, where they
# would otherwise read as a bus index. Without SPEF, wires are estimated
# from placement.
set unannotated {}
set unparsed 0
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    foreach entry $::env(SPEF) {
        if {[regexp {^([^=]+)=(.+)$} $entry -> instance file]} {
            read_spef -path [string map {[ \\[ ] \\]} $instance] $file
        } else {
            read_spef $entry
        }
    }

    # A copy read under another copy's path, or a net named like an
    # instance, loses its parasitics without an error. Every net with loads
    # that is listed as unannotated or partly annotated is counted once,
    # though the report lists a partly annotated net's loads under its
    # driver.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    foreach line [split [sta::redirect_string_end] \n] {
        set name [string trim $line]
        if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers} $name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            incr unparsed
        } elseif {[$pin net] ne "NULL" && [llength [sta::net_load_pins [$pin net]]]} {
            dict set unannotated [get_full_name [[$pin net] highest_connected_net]] 1
        }
    }
} else {
    source flow/common/rc.tcl
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Sinks of clk
# -----------------------------------------------------------------------------
# Flop and SRAM clock pins, and the clock pins of the clock gates, at every
# level of the hierarchy.
set clock_name clk
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} {
        dict set sinks $pin sram
    } else {
        dict set sinks $pin flop
    }
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
            dict set sinks $pin gate
        }
    }
}

# Arrivals are found by a full timing update first.
sta::worst_slack_cmd max

proc arrival {pin side} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL"} {
        return {}
    }
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        return {}
    }
    return [list $clock [expr {[$path arrival] * 1e12}]]
}

set source_pin [lindex [sta::get_port_pins_error pin [get_ports $clock_name]] 0]
lassign [arrival $source_pin max] -> source_late
lassign [arrival $source_pin min] -> source_early
if {$source_late eq "" || $source_early eq ""} {
    puts "clock_report: FAIL, no propagated arrival of $clock_name at its port"
    exit 1
}

# -----------------------------------------------------------------------------
# Latest late and earliest early arrival
# -----------------------------------------------------------------------------
set kinds [dict create flop {} sram {} gate {}]
set latest  {-1e9 {}}
set earliest {1e9 {}}
set unclocked 0
dict for {pin kind} $sinks {
    lassign [arrival $pin max] late_clock late
    lassign [arrival $pin min] early_clock early
    if {$late_clock eq "" || $early_clock eq ""} {
        incr unclocked
        continue
    }
    if {$late_clock ne $clock_name} {
        continue
    }
    set late  [expr {$late - $source_late}]
    set early [expr {$early - $source_early}]
    dict lappend kinds $kind [list $early $late]
    if {$kind eq "gate"} {
        continue
    }
    if {$late > [lindex $latest 0]} {
        set latest [list $late [get_full_name $pin]]
    }
    if {$early < [lindex $earliest 0]} {
        set earliest [list $early [get_full_name $pin]]
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
puts "Clock $clock_name at SS with the derates of $::env(SDC), in ps"
puts [format "%-6s %-7s %-14s %-14s" sinks count earliest_early latest_late]
dict for {kind pairs} $kinds {
    if {![llength $pairs]} {
        puts [format "%-6s %-7d %-14s %-14s" $kind 0 - -]
        continue
    }
    set early [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 0}]]
    set late  [tcl::mathfunc::max {*}[lmap pair $pairs {lindex $pair 1}]]
    puts [format "%-6s %-7d %-14.1f %-14.1f" $kind [llength $pairs] $early $late]
}

# The limits bind flops and SRAMs. Clock gate pins lie ahead of their own
# flops by the gate and its subtree, so they are listed but not judged.
set count [expr {[llength [dict get $kinds flop]] + [llength [dict get $kinds sram]]}]

set problems {}
if {$count == 0} {
    lappend problems "no sink of $clock_name has a propagated arrival"
    set insertion 0
    set skew 0
} else {
    set insertion [lindex $latest 0]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    puts "latest late arrival    [format %.1f [lindex $latest 0]] at [lindex $latest 1]"
    puts "earliest early arrival [format %.1f [lindex $earliest 0]] at [lindex $earliest 1]"
}
if {$unclocked} {
    lappend problems "$unclocked sinks have no clock arrival"
}
if {[dict size $unannotated] || $unparsed} {
    lappend problems "[dict size $unannotated] nets with loads lack parasitics,\
        $unparsed report lines unparsed"
}
if {[llength [dict get $kinds flop]] == 0} {
    lappend problems "no flop is clocked by $clock_name"
}

puts [format "%-10s %-9s %s" figure ps limit]
foreach {name value} [list insertion $insertion skew $skew] {
    puts [format "%-10s %-9.1f %.1f" $name $value [dict get $limits $name]]
    if {$value > [dict get $limits $name]} {
        lappend problems [format "%s %.1f ps is above %.1f ps" $name $value [dict get $limits $name]]
    }
}

if {[llength $problems]} {
    foreach problem $problems {
        puts "  $problem"
    }
    puts "clock_report: FAIL"
    exit 1
}
puts "clock_report: PASS"
