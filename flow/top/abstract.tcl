# =============================================================================
# abstract.tcl : slice LEF and Liberty views for the top
# =============================================================================

source flow/common/libraries.tcl
set_thread_count $::env(THREADS)
suppress_message STA 1212
suppress_message STA 1111

set slice_db $::env(SLICE_DB)
set corner   $::env(CORNER)
set out_dir  $::env(OUT_DIR)
file mkdir $out_dir

set corner_liberty [dict get {slow SS typical TT fast FF} $corner]

# -----------------------------------------------------------------------------
# Slice database
# -----------------------------------------------------------------------------
# One corner per session. With several corners loaded, every view gets the
# slow corner's clock-to-output, which hides hold at the top.
define_corners $corner
foreach file [concat [dict get $liberty $corner_liberty] $macro_liberty] {
    read_liberty -corner $corner $file
}
read_db $slice_db
set block [ord::get_db_block]

# A slice with signal wiring is taken as routed, with its clock tree built.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
puts "abstract: [$block getName] from $slice_db, corner $corner, routed $routed"

# -----------------------------------------------------------------------------
# Parasitics of a routed slice
# -----------------------------------------------------------------------------
# They come ahead of the constraints, because the port budgets are measured
# from the clock arrivals when the SDC is read.
source flow/common/rc.tcl
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/sf_slice_$corner.spef
    read_spef $out_dir/sf_slice_$corner.spef
}

# -----------------------------------------------------------------------------
# Constraints without drivers and loads
# -----------------------------------------------------------------------------
# write_timing_model counts the clock port's driving cell into every arc,
# and the SDC's output load on top of the load index of each output arc, so
# each set_driving_cell and set_load is dropped from a copy of the slice's
# SDC. The top times the arcs at the loads that it sees.
set channel [open $::env(SLICE_SDC)]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set kept {}
foreach line [split $text "\n"] {
    if {![regexp {^\s*(set_driving_cell|set_load)\M} $line]} {
        lappend kept $line
    }
}
set view_sdc $out_dir/sf_slice_views_$corner.sdc
set channel [open $view_sdc w]
puts $channel [join $kept "\n"]
close $channel

set ::clock_tree_built $routed
read_sdc $view_sdc

# A placed slice has no clock tree, and its clock stays ideal only if the
# wire estimate comes after the clocks are defined. Otherwise the model gets
# the unbuffered clock net as its internal clock latency.
if {$routed} {
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}

# The top derates and adds uncertainty to the slice's arcs itself, so the
# views are written without either to avoid counting them twice.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_clock_uncertainty 0 [all_clocks]
set_clock_latency -source 0 [all_clocks]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
write_timing_model -library_name sf_slice_$corner -cell_name sf_slice \
    $out_dir/sf_slice_$corner.lib

# The slice routes on M2 to M6, so each layer that it uses is blocked whole.
# The LEF is written in the slow session only.
if {[info exists ::env(LEF_OUT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}
