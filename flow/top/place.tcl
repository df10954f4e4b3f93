# =============================================================================
# place.tcl : timing-driven placement and repair of the top
# =============================================================================

source flow/common/libraries.tcl
set_thread_count $::env(THREADS)

set out_dir $::env(OUT_DIR)

# -----------------------------------------------------------------------------
# Design, corners and constraints
# -----------------------------------------------------------------------------
# The slices are timed by their abstract views, one for each corner.
source flow/common/corners.tcl
read_liberty -corner slow $::env(SLICE_LIB_SS)
read_liberty -corner fast $::env(SLICE_LIB_FF)
read_db $out_dir/3_pdn.odb
read_sdc $::env(SDC)
source flow/common/rc.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021) once the top's straps are there. Values are the extraction
# rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The scan enable and test mode are left free here, so that their nets are
# buffered and timed like any other. Sign-off holds them in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

set_dont_use [get_lib_cells $dont_use_cells]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# -----------------------------------------------------------------------------
# Buffers
# -----------------------------------------------------------------------------
remove_buffers
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
# The slices block M1 to M6, so the placer's congestion estimate counts
# every net whose box spans a slice as overflow. Routability mode is
# therefore off, and a trial global route judges congestion instead.
global_placement -timing_driven -density 0.50

# -----------------------------------------------------------------------------
# Pin registers
# -----------------------------------------------------------------------------
# Global placement pulls the registers of the south and north pins toward
# the spine, where their loads are. Each is moved back under its pin, to the
# middle of its edge strip, and legalized there. A pin register is a flop
# reached from the port through buffers and inverters only, and those
# buffers and inverters move with it.
proc pin_registers {pattern} {
    set registers [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set box [$bterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set nets [list [$bterm getNet]]
        set seen [dict create]
        while {[llength $nets] > 0} {
            set next {}
            foreach net $nets {
                dict set seen [$net getName] 1
                foreach iterm [$net getITerms] {
                    set inst   [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master isSequential]} {
                        dict set registers [$inst getName] $pin_x
                    } elseif {[regexp {^(INV|BUF)} [$master getName]]} {
                        dict set registers [$inst getName] $pin_x
                        foreach other [$inst getITerms] {
                            set other_net [$other getNet]
                            if {[[$other getMTerm] getSigType] eq "SIGNAL" && $other_net ne "NULL" &&
                                ![dict exists $seen [$other_net getName]]} {
                                lappend next $other_net
                            }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return $registers
}

set block  [ord::get_db_block]
set row_h  [[[lindex [$block getRows] 0] getSite] getHeight]
set halo_y [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set slice_y0 {}
set slice_y1 {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sf_slice"} {
        lappend slice_y0 [[$inst getBBox] yMin]
        lappend slice_y1 [[$inst getBBox] yMax]
    }
}
set core [$block getCoreArea]
set south_y [expr {([$core yMin] + [tcl::mathfunc::min {*}$slice_y0] - $halo_y) / 2}]
set north_y [expr {([$core yMax] + [tcl::mathfunc::max {*}$slice_y1] + $halo_y) / 2}]

foreach {pattern strip_y} [list s_* $south_y n_* $north_y] {
    set y [expr {[$core yMin] + ($strip_y - [$core yMin]) / $row_h * $row_h}]
    set registers [pin_registers $pattern]
    dict for {name pin_x} $registers {
        set inst [$block findInst $name]
        $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $y
    }
    puts "place: [dict size $registers] pin registers and drivers of $pattern moved under their pins"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Chains are stitched once the pin registers stand under their pins. The
# stitching drops the scan ties and puts every other tie beside its load.
source flow/top/scan_stitch.tcl
detailed_placement

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Unconstrained endpoints and unclocked registers stop the flow.
set setup_report $out_dir/place_check_setup.rpt
check_setup -verbose > $setup_report
if {[file size $setup_report] > 0} {
    error "check_setup reports problems, see $setup_report"
}

# -----------------------------------------------------------------------------
# Checkpoint
# -----------------------------------------------------------------------------
write_db $out_dir/4_place.odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_design_area

set report_file $out_dir/place_timing.rpt
report_worst_slack -max > $report_file
report_tns -max >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -corner slow -group_path_count 10 \
    -fields {slew cap fanout} -format full_clock_expanded >> $report_file

# Cell count by threshold voltage, without macros and taps
set cell_count 0
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cell_count
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> suffix]} {
        dict incr vt_count $suffix
    }
}
set channel [open $report_file a]
puts $channel [format "cells %d, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cell_count \
    [expr {100.0 * [dict get $vt_count L] / $cell_count}] \
    [expr {100.0 * [dict get $vt_count R] / $cell_count}] \
    [expr {100.0 * [dict get $vt_count SL] / $cell_count}]]
close $channel

# Worst endpoints, each with its start and the cells between. Path ends
# live only until the next search, so each list is written at once.
proc write_paths {channel path_ends} {
    foreach path_end $path_ends {
        set start [get_property $path_end startpoint]
        set start_cell ""
        if {![sta::Pin_is_top_level_port $start]} {
            set start_cell [get_full_name [get_cells -of_objects $start]]
        }
        set depth 0
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[sta::Pin_is_top_level_port $pin] || [get_property $pin direction] ne "output"} {
                continue
            }
            if {[get_full_name [get_cells -of_objects $pin]] ne $start_cell} {
                incr depth
            }
        }
        puts $channel [format "%-10.1f %-6d %-50s %s" [get_property $path_end slack] $depth \
            [get_full_name $start] [get_full_name [get_property $path_end endpoint]]]
    }
}

# The list is written twice, with scan_en and test_mode free as repaired,
# and in functional mode, where both are held at 0.
set channel [open $out_dir/place_paths.rpt w]
puts $channel "scan_en and test_mode free"
puts $channel [format "%-10s %-6s %-50s %s" slack depth startpoint endpoint]
write_paths $channel [find_timing_paths -path_delay max -corner slow \
    -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]

set_case_analysis 0 [get_ports {scan_en test_mode}]
puts $channel "\nfunctional mode"
puts $channel [format "%-10s %-6s %-50s %s" slack depth startpoint endpoint]
write_paths $channel [find_timing_paths -path_delay max -corner slow \
    -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
close $channel

set channel [open $report_file a]
puts $channel "functional mode:"
close $channel
report_worst_slack -max >> $report_file
report_tns -max >> $report_file

# -----------------------------------------------------------------------------
# Congestion
# -----------------------------------------------------------------------------
# A trial global route, after the checkpoint and the timing reports, shows
# overflow in the channels and along the spine before any routing stage.
global_route -congestion_report_file $out_dir/place_congestion.rpt \
    -allow_congestion -verbose
