# =============================================================================
# route.tcl : top global route, repair and detailed route
# =============================================================================

source flow/common/libraries.tcl
set_thread_count $::env(THREADS)

set out_dir $::env(OUT_DIR)

# -----------------------------------------------------------------------------
# Design, corners and constraints
# -----------------------------------------------------------------------------
source flow/common/corners.tcl
read_liberty -corner slow $::env(SLICE_LIB_SS)
read_liberty -corner fast $::env(SLICE_LIB_FF)
read_db $out_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/common/rc.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# scan_en and test_mode are free only for buffering and hold repair, and
# setup repair leaves their paths alone, as in the clock tree stage.
set_false_path -setup -from [get_ports {scan_en test_mode}]

set_dont_use [get_lib_cells $dont_use_cells]

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# Signals take M2 to M7. The slices block M1 to M6 over their whole area
# and leave M7 to the buses that cross the rows, and the supplies are on
# M7 straps, M8 and M9.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

pin_access
global_route -congestion_report_file $out_dir/5_congestion.rpt -verbose
estimate_parasitics -global_routing

source flow/common/summary.tcl
write_slack_summary $out_dir/route_summary_before_repair.rpt grt

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/5_congestion_repair.rpt
estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# The ASAP7 technology LEF has no antenna rules and the library no diode,
# so the check is run for the record and must find nothing.
set antenna_nets [check_antennas -report_file $out_dir/5_1_antennas.rpt]
if {$antenna_nets > 0} {
    error "$antenna_nets nets break antenna rules after global route"
}

check_placement -verbose
global_connect
write_db $out_dir/5_1_grt.odb

write_slack_summary $out_dir/route_summary.rpt grt

set report_file $out_dir/grt_timing.rpt
report_worst_slack -max > $report_file
report_worst_slack -min >> $report_file
report_tns -max >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -scenes slow -format full_clock_expanded >> $report_file
report_checks -path_delay min -scenes fast -format full_clock_expanded >> $report_file

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
detailed_route \
    -output_drc $out_dir/5_route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

set antenna_nets [check_antennas -report_file $out_dir/5_2_antennas.rpt]
if {$antenna_nets > 0} {
    error "$antenna_nets nets break antenna rules after detailed route"
}

# -----------------------------------------------------------------------------
# Checkpoint
# -----------------------------------------------------------------------------
report_design_area
write_db $out_dir/5_route.odb

# The router's own report lists every marker that it left
set violations 0
if {![file exists $out_dir/5_route_drc.rpt]} {
    error "the router wrote no violation report"
}
set channel [open $out_dir/5_route_drc.rpt]
foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $channel
puts "router violations: $violations"
if {$violations > 0} {
    error "$violations routing violations, see $out_dir/5_route_drc.rpt"
}
