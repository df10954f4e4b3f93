# =============================================================================
# eco.tcl : slew and hold repair on extracted parasitics of a routed level
# =============================================================================
# It reads the routed database ROUTED_IN.odb of OUT_DIR (5_route by
# default, and at the top 5_clock, the clock-balance stage's) and repairs
# on the parasitics of ROUTED_IN.spef, which flow/common/extract.tcl writes
# in a session of its own. SIGNAL_LAYERS and CLOCK_LAYERS give the level's
# routing layers, and SLICE_LIB_SS and SLICE_LIB_FF the slice's views at
# the top. When a net changed, it writes the repaired database
# 5_eco_repair.odb and the changed nets to eco_changed_nets.txt, and
# flow/common/eco_route.sh routes them into 5_eco.odb with every other wire
# held. Otherwise it writes 5_eco.odb with the routed wires as they stand.

source flow/common/libraries.tcl
set_thread_count $::env(THREADS)

set out_dir $::env(OUT_DIR)
set routed_in [expr {[info exists ::env(ROUTED_IN)] ? $::env(ROUTED_IN) : "5_route"}]
set changed_file $out_dir/eco_changed_nets.txt
file delete -force $out_dir/5_eco.odb $out_dir/5_eco_repair.odb $changed_file
source flow/common/corners.tcl

# -----------------------------------------------------------------------------
# Design, constraints and parasitics
# -----------------------------------------------------------------------------
# The SPEF is read before the SDC, whose port delays need the clock
# arrivals, and again after it, because a load set later is timed wrongly
# until the parasitics are read anew. The kit has one set of extraction
# rules, read at both corners.
if {[info exists ::env(SLICE_LIB_SS)]} {
    read_liberty -corner slow $::env(SLICE_LIB_SS)
    read_liberty -corner fast $::env(SLICE_LIB_FF)
}
read_db $out_dir/$routed_in.odb
source flow/common/net_names.tcl
rename_instance_nets [ord::get_db_block]
set spef $out_dir/$routed_in.spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/common/rc.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# scan_en and test_mode are free only for buffering and hold repair, as in
# the earlier stages.
set_false_path -setup -from [get_ports {scan_en test_mode}]

set_dont_use [get_lib_cells $dont_use_cells]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

source flow/common/summary.tcl
write_slack_summary $out_dir/eco_summary_before.rpt eco
set report_file $out_dir/eco_before.rpt
report_worst_slack -max > $report_file
report_worst_slack -min >> $report_file
report_check_types -max_slew -max_capacitance -violators >> $report_file

# -----------------------------------------------------------------------------
# Net snapshot
# -----------------------------------------------------------------------------
# A net is routed again when one of its pins changed or moved. The
# threshold-voltage flavours of a cell share its layout but for the
# implant, so a cell swapped between them keeps its footprint.
set block [ord::get_db_block]
proc footprint {master_name} {
    return [regsub {_ASAP7_75t_(L|R|SL)$} $master_name {}]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
            [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list [$bterm getName]]
    }
    return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [net_pins $net]
    }
}
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [[$inst getMaster] getName]
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# A slew is mended first by swapping the net's driver to its SLVT flavour,
# which moves no wire, and only what that leaves is buffered, because
# every net that a buffer touches must be routed again. Slews are held 10%
# under the limit.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set pins {}
    foreach line [split [sta::redirect_string_end] "\n"] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

set swapped 0
foreach pin [slew_violators] {
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set name [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> base]} {
            continue
        }
        set fast [[ord::get_db] findMaster ${base}SL]
        if {$fast ne "NULL" && [$fast getWidth] == [[$inst getMaster] getWidth]} {
            $inst swapMaster $fast
            incr swapped
        }
    }
}
set slews_left [llength [slew_violators]]
puts "eco: $swapped drivers swapped to SLVT, $slews_left pins over the slew limit"

# A cell on a short path is swapped to its next slower flavour while the
# setup slack through it keeps 20 ps, which moves no wire either. Hold is
# taken to 12 ps this way: the sign-off run read the top's worst hold path
# 5.3 ps shorter than this timer did (r13). Buffers follow only where a
# path is still short by more than 6 ps.
proc slower_master {master} {
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} [$master getName] -> base flavour]} {
        return NULL
    }
    set slower [[ord::get_db] findMaster ${base}[expr {$flavour eq "SL" ? "L" : "R"}]]
    if {$slower eq "NULL" || [$slower getWidth] != [$master getWidth]} {
        return NULL
    }
    return $slower
}

proc hold_swaps {hold_margin setup_margin} {
    set swaps 0
    set tried {}
    for {set pass 0} {$pass < 8} {incr pass} {
        # Paths are read out before any swap, which rebuilds the timing graph
        set paths {}
        foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                         -slack_max $hold_margin -sort_by_slack] {
            set outputs {}
            foreach pin [[$end path] pins] {
                if {[$pin is_top_level_port] || [regexp {/(CLK|clk)$} [get_full_name $pin]]} {
                    break
                }
                if {[get_property $pin direction] eq "output"} {
                    lappend outputs [get_full_name $pin]
                }
            }
            lappend paths [list [get_full_name [$end pin]] $outputs]
        }
        set swapped 0
        foreach entry $paths {
            lassign $entry endpoint_name outputs
            set endpoint [get_pins $endpoint_name]
            foreach pin_name $outputs {
                if {[get_property $endpoint slack_min] >= $hold_margin} {
                    break
                }
                set pin [get_pins $pin_name]
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                if {[$inst getName] in $tried} {
                    continue
                }
                lappend tried [$inst getName]
                set master [$inst getMaster]
                set slower [slower_master $master]
                if {$slower eq "NULL"} {
                    continue
                }
                set hold_before [get_property $endpoint slack_min]
                $inst swapMaster $slower
                if {[get_property $pin slack_max] < $setup_margin ||
                    [get_property $endpoint slack_min] <= $hold_before} {
                    $inst swapMaster $master
                } else {
                    incr swapped
                }
            }
        }
        incr swaps $swapped
        if {!$swapped} {
            break
        }
    }
    return $swaps
}

set hold_swapped [hold_swaps 12 20]
puts "eco: $hold_swapped cells swapped to a slower flavour for hold"
report_worst_slack -min

global_route -start_incremental
if {$slews_left} {
    repair_design -slew_margin 10
}
repair_timing -hold -hold_margin 6 -max_buffer_percent 10

# Only new cells move in legalization, so that routed neighbours keep their
# pins under their wires.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" &&
        [footprint [dict get $before_cells [$inst getName]]] eq [footprint [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set report_file $out_dir/eco_after.rpt
report_worst_slack -max > $report_file
report_worst_slack -min >> $report_file
report_check_types -max_slew -max_capacitance -violators >> $report_file

set new_cells 0
set resized 0
dict for {name master} $before_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
        incr resized
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $before_cells [$inst getName]]} {
        incr new_cells
    }
}

set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend changed $name
    }
}
puts "eco: $new_cells cells added, $resized resized, [llength $changed] nets routed again"
global_route -end_incremental

# -----------------------------------------------------------------------------
# Checkpoint
# -----------------------------------------------------------------------------
# With no net changed, the routing stage's report stands for the wires,
# since the clock-balance stage changes none either.
set channel [open $changed_file w]
puts -nonewline $channel [join $changed "\n"]
close $channel
if {![llength $changed]} {
    puts "eco: no net changed, the routed wires stand"
    global_connect
    report_design_area
    write_db $out_dir/5_eco.odb

    source flow/common/route_check.tcl
    check_routing $out_dir/5_route_drc.rpt $out_dir/5_eco_antennas.rpt
} else {
    global_connect
    report_design_area
    write_db $out_dir/5_eco_repair.odb
}
