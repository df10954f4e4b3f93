# =============================================================================
# sf_top_shift.sdc : top constraints in scan shift mode
# =============================================================================
# Times in ps, capacitance in fF.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk        -period 10000 [get_ports clk]
create_clock -name w_ring_clk -period 10000 [get_ports w_ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Scan shift with the test reset bypass on.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views exist at the typical corner only, so the macros take a
# derate of 10% at every corner.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Delays count from the mean clock arrival at the port registers. Every
# port has 40% of the shift period, and the ring ports keep half the ring
# period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival w_ring_clk]

# South edge: controller front end
set south_in  [get_ports -filter "direction == input"  s_*]
set south_out [get_ports -filter "direction == output" s_*]
set_input_delay  {*}$core -max 4000 $south_in
set_input_delay  {*}$core -min 0    $south_in
set_output_delay {*}$core -max 4000 $south_out
set_output_delay {*}$core -min 0    $south_out

# North edge: coherent link agent
set north_in  [get_ports -filter "direction == input"  n_*]
set north_out [get_ports -filter "direction == output" n_*]
set_input_delay  {*}$core -max 4000 $north_in
set_input_delay  {*}$core -min 0    $north_in
set_output_delay {*}$core -max 4000 $north_out
set_output_delay {*}$core -min 0    $north_out

# West edge: register ring, half its period
set ring_in  [get_ports {w_ring_in_valid w_ring_in_data[*] w_ring_out_credit}]
set ring_out [get_ports {w_ring_in_credit w_ring_out_valid w_ring_out_data[*]}]
set_input_delay  {*}$ring -max 5000 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 5000 $ring_out
set_output_delay {*}$ring -min 0    $ring_out

# Scan: chains 0 to 15 shift on the core clock and chain 16 on the ring
# clock.
set core_scan_in  [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
    scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
    scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]
    scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay  {*}$core -max 4000 $core_scan_in
set_input_delay  {*}$core -min 0    $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out
set_input_delay  {*}$ring -max 4000 [get_ports {scan_in[16]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[16]}]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# Both resets are asynchronous at the pins. In test mode they bypass the
# synchronizers and reach every flop, so the pin is bounded to 40% of the
# shift period, without a hold check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports w_ring_rst_n]
set resets [get_ports {rst_n w_ring_rst_n}]
set_max_delay 4000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# -----------------------------------------------------------------------------
# Ring crossing
# -----------------------------------------------------------------------------
# Control and read data cross between the clocks as held data with a
# synchronized toggle. The held word is bounded to one core period, so it is
# stable well before the toggle leaves its synchronizer, and its hold check
# is dropped because the clocks are asynchronous.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks w_ring_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks w_ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks w_ring_clk]
set_false_path -hold -from [get_clocks w_ring_clk] -to [get_clocks clk]
