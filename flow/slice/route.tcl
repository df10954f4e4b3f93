# =============================================================================
# route.tcl : slice global route, repair and detailed route
# =============================================================================

source flow/common/libraries.tcl
set_thread_count $::env(THREADS)

set out_dir $::env(OUT_DIR)

# -----------------------------------------------------------------------------
# Design, corners and constraints
# -----------------------------------------------------------------------------
source flow/common/corners.tcl
read_db $out_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/common/rc.tcl
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

set_dont_use [get_lib_cells $dont_use_cells]

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# The slice keeps M7 free for the top, so every net stays on M2 to M6.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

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
write_db $out_dir/5_1_grt.odb

write_slack_summary $out_dir/route_summary.rpt grt

set report_file $out_dir/grt_timing.rpt
report_tns -max > $report_file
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
