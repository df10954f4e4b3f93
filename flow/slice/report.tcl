# =============================================================================
# report.tcl : slice timing in one mode on extracted parasitics
# =============================================================================

source flow/common/libraries.tcl
set_thread_count $::env(THREADS)

set out_dir $::env(OUT_DIR)
set mode    $::env(MODE)

# -----------------------------------------------------------------------------
# Design, parasitics and constraints
# -----------------------------------------------------------------------------
# The SPEF is read before the SDC, whose port delays need the clock
# arrivals, and again after it, because a load set later is timed wrongly
# until the parasitics are read anew.
source flow/common/corners.tcl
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

set report_file $out_dir/final_timing_$mode.rpt
report_tns -max > $report_file
report_clock_latency -scenes slow >> $report_file
report_clock_skew -setup -scenes slow >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -scenes slow -format full_clock_expanded >> $report_file
report_checks -path_delay min -scenes fast -format full_clock_expanded >> $report_file
