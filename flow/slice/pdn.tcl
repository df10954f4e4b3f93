# =============================================================================
# pdn.tcl : slice power grid from M1 rails to M6 straps
# =============================================================================

source flow/common/libraries.tcl
set_thread_count $::env(THREADS)

set out_dir $::env(OUT_DIR)
read_db $out_dir/2_floorplan.odb

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# The M6 straps are the slice's supply pins, which the top joins from M7.
# The M1 rails are doubled on M2, where the vias from the M5 straps land.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------
# The core's M5 straps run over the SRAMs, which block only M1 to M4, and
# drop vias onto the macros' M4 supply bars.
define_pdn_grid -name sram -macro -cells $macro_names -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# Only macros and taps are placed yet, so placement checks the rest.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $out_dir/3_pdn.odb
