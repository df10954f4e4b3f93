# =============================================================================
# liberty.tcl : Liberty timing model of one level at one corner
# =============================================================================

source flow/common/libraries.tcl
source flow/handoff/views.tcl
set_thread_count $::env(THREADS)
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111

set design $::env(DESIGN)
set corner $::env(CORNER)
set out    $::env(OUT)
file mkdir [file dirname $out]

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# One corner per session. With several corners loaded, every view gets the
# slow corner's delays. The top reads its slices from their own model at
# the same corner.
define_corners $corner
foreach file [concat [dict get $liberty $corner] $macro_liberty] {
    read_liberty -corner $corner $file
}
if {[info exists ::env(BLOCK_LIB)]} {
    read_liberty -corner $corner $::env(BLOCK_LIB)
}

# -----------------------------------------------------------------------------
# Design, parasitics and constraints
# -----------------------------------------------------------------------------
# The SPEF comes ahead of the SDC, whose port delays need the clock
# arrivals, and again after it, because a load set later is timed wrongly
# until the parasitics are read anew.
read_db $::env(DB)
read_spef -corner $corner $::env(SPEF)

set view_sdc [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] view_[pid].sdc]
write_view_sdc $::env(SDC) $view_sdc
set ::clock_tree_built 1
read_sdc $view_sdc
file delete $view_sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SPEF)
clear_view_margins

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------
set library [file rootname [file tail $out]]
write_timing_model -library_name $library -cell_name $design $out

# The SRAM views are typical only, so a model at another corner is marked
# in its own text as an estimate.
if {$corner ne "TT"} {
    set note "estimate: the fakeram SRAM views exist at TT (0.70 V, 25 C) only\
        and are used at $corner with a 10% derate"
    set channel [open $out]
    set text [read $channel]
    close $channel
    if {![regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text]} {
        error "liberty: no comment attribute in $out to mark the estimate"
    }
    set channel [open $out w]
    puts -nonewline $channel $text
    close $channel
}
puts "liberty: $design at $corner written to $out"
