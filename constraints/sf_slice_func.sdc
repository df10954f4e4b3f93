# =============================================================================
# sf_slice_func.sdc : slice constraints in functional mode
# =============================================================================
# Times in ps, capacitance in fF.

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Scan shift and the test reset bypass are off in functional use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# Delays count from the mean clock arrival at the slice registers. A station
# register of the top drives each input over up to 250 um of buffered wire,
# and each output feeds the top's merge logic ahead of the merge station.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set input_budget  400
set output_budget 450

# South bus: local requests, completions, decisions
set south_in  [get_ports -filter "direction == input"  s_*]
set south_out [get_ports -filter "direction == output" s_*]
set_input_delay  {*}$core -max $input_budget  $south_in
set_input_delay  {*}$core -min 0              $south_in
set_output_delay {*}$core -max $output_budget $south_out
set_output_delay {*}$core -min 0              $south_out

# North bus: remote requests, probe responses, probes, grants
set north_in  [get_ports -filter "direction == input"  n_*]
set north_out [get_ports -filter "direction == output" n_*]
set_input_delay  {*}$core -max $input_budget  $north_in
set_input_delay  {*}$core -min 0              $north_in
set_output_delay {*}$core -max $output_budget $north_out
set_output_delay {*}$core -min 0              $north_out

# Registered reset, control and status
set control_in [get_ports {rst_n cfg_*}]
set status_out [get_ports stat_*]
set_input_delay  {*}$core -max $input_budget  $control_in
set_input_delay  {*}$core -min 0              $control_in
set_output_delay {*}$core -max $output_budget $status_out
set_output_delay {*}$core -min 0              $status_out

# Scan: 40% of the period
set scan_in  [get_ports {scan_en test_mode scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay  {*}$core -max 444 $scan_in
set_input_delay  {*}$core -min 0   $scan_in
set_output_delay {*}$core -max 444 $scan_out
set_output_delay {*}$core -min 0   $scan_out
