# =============================================================================
# route.tcl : global route, repair and detailed route of either level
# =============================================================================
# SIGNAL_LAYERS and CLOCK_LAYERS give the level's routing layers. At the
# top, SLICE_LIB_SS and SLICE_LIB_FF give the slice's timing views.

source flow/common/libraries.tcl
set_thread_count $::env(THREADS)

set out_dir $::env(OUT_DIR)

# -----------------------------------------------------------------------------
# Design, corners and constraints
# -----------------------------------------------------------------------------
source flow/common/corners.tcl
if {[info exists ::env(SLICE_LIB_SS)]} {
    read_liberty -corner slow $::env(SLICE_LIB_SS)
    read_liberty -corner fast $::env(SLICE_LIB_FF)
}
read_db $out_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/common/rc.tcl
# The platform gives M8 and M9 no resistance; the top's supplies are there.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# scan_en and test_mode are free only for buffering and hold repair, and
# setup repair leaves their paths alone, as in the clock tree stage. Both
# modes hold them at sign-off, and shift runs at 10 ns.
set_false_path -setup -from [get_ports {scan_en test_mode}]

set_dont_use [get_lib_cells $dont_use_cells]

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# The slice keeps M7 free for the top and routes on M2 to M6. The top
# routes on M2 to M7: the slices block M1 to M6 over their whole area and
# leave M7 to the buses that cross the rows, and the supplies are on M7
# straps, M8 and M9.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25

pin_access
global_route -congestion_report_file $out_dir/5_congestion.rpt -verbose
estimate_parasitics -global_routing

source flow/common/summary.tcl
write_slack_summary $out_dir/route_summary_before_repair.rpt grt

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------
# Slews are held 20% under their limit: extraction read the slice's
# scan-enable pins 2% over the limit after a repair to the limit on this
# estimate (r08), and 6% over after a repair with 10% to spare, on a 77-pin
# net (r11). A fanout limit of 40 as well made the repair split 83 nets
# with BUFx2 drivers, and extraction read 417 pins over the slew limit, up
# to 440 ps (r11), so fanout is left free.
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 10 -repair_tns 100
# Hold keeps 15 ps: the routed slice held by +3.9 ps at FF on extraction
# after 10 ps here (r11), and flat timing reads hold inside a block a few
# ps worse than the block alone.
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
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

# -----------------------------------------------------------------------------
# Checkpoint
# -----------------------------------------------------------------------------
# The database is written first, so that a failed check leaves it to read.
report_design_area
write_db $out_dir/5_route.odb

source flow/common/route_check.tcl
check_routing $out_dir/5_route_drc.rpt $out_dir/5_2_antennas.rpt
