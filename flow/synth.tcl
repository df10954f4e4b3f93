# =============================================================================
# synth.tcl : Yosys synthesis of one level to ASAP7 cells
# =============================================================================

yosys -import
source flow/common/libraries.tcl

set design    $::env(DESIGN)
set out_dir   $::env(OUT_DIR)
set rtl_files $::env(RTL_FILES)

# -----------------------------------------------------------------------------
# Cells and macros as black boxes
# -----------------------------------------------------------------------------
foreach file [concat [dict get $liberty SS] $macro_liberty] {
    read_liberty -lib -overwrite -setattr liberty_cell $file
}

# -----------------------------------------------------------------------------
# Elaboration
# -----------------------------------------------------------------------------
# A hardened level below this one (sf_slice under sf_top) is kept as a
# black box, and its own netlist comes from its own run.
set slang_args [list --top $design -D SYNTHESIS --ignore-assertions]
foreach module $::env(BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files

# Flops power up unknown, so initial values in the RTL are dropped.
setattr -unset init
hierarchy -check -top $design

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------
# ABC runs once, after flop mapping, with the delay script. State machines
# keep their RTL encoding and register names, since extracting the lookup's
# entry registers as state machines ran for over half an hour.
synth -top $design -flatten -noabc -nofsm
opt -purge

# -----------------------------------------------------------------------------
# Register names
# -----------------------------------------------------------------------------
# Each flop takes the name of the register bit that it drives, so that
# equivalence and the scan swap find registers by their RTL names.
splitnets
yosys rename -wire t:*DFF*

# -----------------------------------------------------------------------------
# Flops
# -----------------------------------------------------------------------------
# Flops come from the primary flavour only, DFFHQN with a scan twin.
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
set primary_seq [lsearch -inline -glob [dict get $liberty SS] *SEQ_[lindex $vt_flavours 0]_SS*]
dfflibmap -liberty $primary_seq {*}$dont_use_args
opt
setundef -zero

# -----------------------------------------------------------------------------
# Logic mapping
# -----------------------------------------------------------------------------
set liberty_args {}
foreach file [dict get $liberty SS] {
    lappend liberty_args -liberty $file
}
# Each mapped gate is taken to drive four buffer inputs (3.9 fF).
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $buffer_cell"
puts $channel "set_load 3.898"
close $channel

abc -script $::env(FLOW_HOME)/scripts/abc_speed.script \
    {*}$liberty_args {*}$dont_use_args \
    -constr $constraint_file -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge

# -----------------------------------------------------------------------------
# Constants and feedthroughs
# -----------------------------------------------------------------------------
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y

# -----------------------------------------------------------------------------
# Reports and netlist
# -----------------------------------------------------------------------------
set stat_args {}
foreach file [concat [dict get $liberty SS] $macro_liberty] {
    lappend stat_args -liberty $file
}
tee -o $out_dir/synth_check.rpt check
tee -o $out_dir/synth_stat.rpt stat {*}$stat_args
check -assert -mapped

# Cell count, without macros and black boxes
set cell_pattern t:*_ASAP7_75t_*
set cells   [lindex [tee -q -s result.string select -count $cell_pattern] 0]
set flops   [lindex [tee -q -s result.string select -count t:DFF* t:SDF*] 0]
set buffers [lindex [tee -q -s result.string select -count t:BUF* t:TIE*] 0]
set stat_text [tee -q -s result.string stat {*}$stat_args $cell_pattern]
regexp {Chip area for (?:module|top module) '[^']*': ([0-9.]+)} $stat_text -> cell_area

set mix {}
foreach flavour $vt_flavours {
    set suffix [dict get $vt_suffix $flavour]
    set count [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_$suffix] 0]
    lappend mix [format "%s %.1f%%" $flavour [expr {100.0 * $count / $cells}]]
}
puts [format "Cell count %d, %d without buffers and ties, %d flops, area %.1f um2" \
    $cells [expr {$cells - $buffers}] $flops $cell_area]
puts "Threshold voltages [join $mix {, }]"

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
