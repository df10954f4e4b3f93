# =============================================================================
# place.tcl : timing-driven placement and repair of the slice
# =============================================================================

source flow/common/libraries.tcl
set_thread_count $::env(THREADS)

set out_dir $::env(OUT_DIR)

# -----------------------------------------------------------------------------
# Design, corners and constraints
# -----------------------------------------------------------------------------
source flow/common/corners.tcl
read_db $out_dir/3_pdn.odb
read_sdc $::env(SDC)
source flow/common/rc.tcl

# The scan enable and test mode are left free here, so that their nets are
# buffered and timed like any other. Sign-off holds them in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

set_dont_use [get_lib_cells $dont_use_cells]
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# -----------------------------------------------------------------------------
# Buffers
# -----------------------------------------------------------------------------
# The mapper's buffers go, and repair puts back those that placement needs.
# Every port that switches gets a buffer of its own.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density 0.60

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
source flow/common/scan_stitch.tcl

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

# Worst endpoints, each with its start and the cells between. The logic
# depth leaves out the start register's own output. Path ends live only
# until the next search, so each list is written at once.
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

set channel [open $out_dir/place_paths.rpt w]
puts $channel [format "%-10s %-6s %-50s %s" slack depth startpoint endpoint]
write_paths $channel [find_timing_paths -path_delay max -corner slow \
    -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
puts $channel ""
write_paths $channel [find_timing_paths -path_delay max -corner slow -from [all_registers] \
    -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
close $channel

