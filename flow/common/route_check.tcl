# =============================================================================
# route_check.tcl : router and antenna results of a routing run
# =============================================================================

# Fails unless the router's own report exists and lists no marker, and the
# antenna check finds nothing. The ASAP7 technology LEF has no antenna
# rules, so that check is run for the record.
proc check_routing {drc_report antenna_report} {
    set antenna_nets [check_antennas -report_file $antenna_report]
    if {$antenna_nets > 0} {
        error "$antenna_nets nets break antenna rules, see $antenna_report"
    }
    if {![file exists $drc_report]} {
        error "the router wrote no violation report"
    }
    set violations 0
    set channel [open $drc_report]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $channel
    puts "router violations: $violations"
    if {$violations > 0} {
        error "$violations routing violations, see $drc_report"
    }
}
