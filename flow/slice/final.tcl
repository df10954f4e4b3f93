# =============================================================================
# final.tcl : slice fill, final database, netlist and parasitics
# =============================================================================

source flow/common/libraries.tcl
set_thread_count $::env(THREADS)

set out_dir $::env(OUT_DIR)
source flow/common/corners.tcl
read_db $out_dir/$::env(ROUTED_DB)

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Plain fillers only, because decap cells placed after routing can break
# the spacing to wires already on M1. Each flavour brings its own, so that
# a gap takes the implant of its neighbours.
set fill_cells {}
foreach flavour $vt_flavours {
    set tag [dict get $vt_suffix $flavour]
    lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Net names
# -----------------------------------------------------------------------------
source flow/common/net_names.tcl
set block [ord::get_db_block]
puts "final: [rename_instance_nets $block] nets renamed"

# -----------------------------------------------------------------------------
# Final database, DEF and netlist
# -----------------------------------------------------------------------------
# These are written before extraction, which drops the router's patches.
write_db      $out_dir/6_final.odb
write_def     $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The kit has one set of extraction rules, used at both corners.
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
