# =============================================================================
# summary.tcl : worst setup and hold slack by corner
# =============================================================================

proc write_slack_summary {file stage} {
    set channel [open $file w]
    puts $channel [format "%-8s %-6s %-6s %10s %12s" stage corner check slack_ps violations]
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -path_delay $delay -scenes $corner \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
            # One path a path group comes back, so they are sorted to find
            # the worst across groups.
            set worst [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
            set slack [expr {$worst eq "" ? "none" : [format %.1f [get_property $worst slack]]}]
            puts $channel [format "%-8s %-6s %-6s %10s %12d" $stage $corner $check $slack [llength $paths]]
        }
    }
    close $channel
}
