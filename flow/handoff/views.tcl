# =============================================================================
# views.tcl : constraint set-up for Liberty timing models
# =============================================================================

# write_timing_model counts an input's driving cell and an output's set_load
# into every arc on top of the table's own slew and load, so the model is
# timed from a copy of the SDC without either.
proc write_view_sdc {sdc out} {
    set channel [open $sdc]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set kept {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(set_driving_cell|set_load)\M} $line]} {
            lappend kept $line
        }
    }
    set channel [open $out w]
    puts $channel [join $kept "\n"]
    close $channel
}

# The level above derates and adds uncertainty to the model's arcs itself.
# The macros' own derate of the SDC stays, because it stands for their
# missing corners.
proc clear_view_margins {} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set_clock_uncertainty 0 [all_clocks]
    set_clock_latency -source 0 [all_clocks]
}
