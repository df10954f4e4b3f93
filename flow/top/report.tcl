# =============================================================================
# report.tcl : top timing in one mode on extracted parasitics
# =============================================================================

source flow/common/libraries.tcl
set_thread_count $::env(THREADS)

set out_dir $::env(OUT_DIR)
set mode    $::env(MODE)

# -----------------------------------------------------------------------------
# Design, parasitics and constraints
# -----------------------------------------------------------------------------
# The slices are timed by their abstract views. The SPEF is read before the
# SDC, whose port delays need the clock arrivals, and again after it,
# because a load set later is timed wrongly until the parasitics are read
# anew.
source flow/common/corners.tcl
read_liberty -corner slow $::env(SLICE_LIB_SS)
read_liberty -corner fast $::env(SLICE_LIB_FF)
read_db $out_dir/6_final.odb
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/6_final.spef
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
source flow/common/summary.tcl
write_slack_summary $out_dir/final_summary_$mode.rpt $mode

# The latency with the slices' internal clock tree paths is the top's view
# of insertion into the slice registers.
set report_file $out_dir/final_timing_$mode.rpt
report_worst_slack -max > $report_file
report_worst_slack -min >> $report_file
report_tns -max >> $report_file
report_clock_latency -scenes slow >> $report_file
report_clock_latency -scenes slow -include_internal_latency >> $report_file
report_clock_skew -setup -scenes slow >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -scenes slow -format full_clock_expanded >> $report_file
report_checks -path_delay min -scenes fast -format full_clock_expanded >> $report_file
