# =============================================================================
# extract.tcl : parasitics of a routed database
# =============================================================================
# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own: DB names the database and SPEF the file to
# write. The kit has one set of extraction rules, used at both corners.

source flow/common/libraries.tcl
set_thread_count $::env(THREADS)
source flow/common/corners.tcl

read_db $::env(DB)
source flow/common/net_names.tcl
rename_instance_nets [ord::get_db_block]
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
