# =============================================================================
# flat_timing.tcl : flat timing of the top and its slices in sta
# =============================================================================

source flow/common/libraries.tcl
sta::set_thread_count $::env(THREADS)

set design  $::env(DESIGN)
set mode    $::env(MODE)
set corner  $::env(CORNER)
set sdc     $::env(SDC)
set summary $::env(OUT)

set problems {}
set lines {}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# SPEF holds FILE for the top itself and INSTANCE=FILE for each slice copy
# (g_slice[0].u_slice=slice.spef). A missing file stops the run here.
if {$corner ni {SS FF}} {
    puts "flat_timing: FAIL, corner $corner is neither SS nor FF"
    exit 1
}
set parasitics {}
foreach entry $::env(SPEF) {
    if {![regexp {^([^=]+)=(.+)$} $entry -> instance file]} {
        set instance ""
        set file $entry
    }
    lappend parasitics $instance $file
}
set missing {}
foreach file [concat [dict get $liberty $corner] $macro_liberty $::env(NETLISTS) $sdc \
                  [lmap {instance file} $parasitics {set file}]] {
    if {![file readable $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    puts "flat_timing: FAIL, missing [join $missing {, }]"
    exit 1
}

# The messages of each step are kept and shown. Physical-only cells have no
# timing view and become empty black boxes, and the two core clocks have no
# common period, which the crossing constraints cover. Any other warning
# fails the run.
set expected {
    {Warning 198: .* module (TAPCELL|FILLER|DECAP)\S* not found}
    {Warning 1010: No common period was found between clocks clk and w_ring_clk}
}
proc step {label script} {
    puts stderr "flat_timing: $label"
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    set unknown {}
    foreach line [split $text \n] {
        if {![regexp {^(Warning|Error)} $line]} {
            continue
        }
        puts $line
        set known 0
        foreach pattern $::expected {
            set known [expr {$known || [regexp $pattern $line]}]
        }
        if {!$known} {
            lappend unknown $line
        }
    }
    foreach line [lrange $unknown 0 4] {
        lappend ::problems "$label: $line"
    }
    if {[llength $unknown] > 5} {
        lappend ::problems "$label: [expr {[llength $unknown] - 5}] more unexpected messages"
    }
    if {$failed} {
        puts "flat_timing: FAIL, $label: $message"
        exit 1
    }
    return $text
}

# -----------------------------------------------------------------------------
# Libraries and netlists
# -----------------------------------------------------------------------------
# The kit's Liberty files carry unused arcs from output pins.
suppress_msg 1212
step liberty {
    foreach file [concat [dict get $liberty $corner] $macro_liberty] {
        read_liberty $file
    }
}
lappend lines "liberty     $corner standard cells ([llength [dict get $liberty $corner]] files),\
    fakeram typical views ([llength $macro_liberty] files)"

step netlist {
    foreach netlist $::env(NETLISTS) {
        read_verilog $netlist
    }
    link_design $design
}
foreach netlist $::env(NETLISTS) {
    lappend lines "netlist     $netlist"
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# Brackets in an instance name are escaped for the path search, where they
# would otherwise read as a bus index.
step parasitics {
    foreach {instance file} $parasitics {
        if {$instance eq ""} {
            read_spef $file
        } else {
            read_spef -path [string map {[ \\[ ] \\]} $instance] $file
        }
    }
}
foreach {instance file} $parasitics {
    lappend lines [format "parasitics  %s at %s" $file [expr {$instance eq "" ? $design : $instance}]]
}

# Parasitics read for the wrong copy give no message, so the nets are
# counted. A driver without parasitics counts only if its net has loads,
# because spare outputs and unused ports have no net in the SPEF. The
# report lists unannotated drivers first and partly annotated ones after.
set copies {}
set levels [dict create $design 0]
foreach cell [get_cells *] {
    if {![$cell is_leaf]} {
        lappend copies $cell
        dict set levels [get_full_name $cell] 0
    }
}
lappend lines "design      $design, [sta::network_leaf_instance_count] leaf instances with\
    fillers, [llength $copies] slice copies"

set report [step annotation {report_parasitic_annotation -report_unannotated}]
set section ""
set unloaded 0
set partial 0
foreach line [split $report \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} {
        set section full
        continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
        set section partial
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq "partial"} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$section eq "" || $pin eq "NULL"} {
        lappend problems "annotation: unparsed line '$line'"
        continue
    }
    set net [$pin net]
    if {$net eq "NULL" || ![llength [sta::net_load_pins $net]]} {
        incr unloaded
        continue
    }
    set level [lindex [split [get_full_name $pin] /] 0]
    if {![dict exists $levels $level]} {
        set level $design
    }
    dict incr levels $level
}
if {$section ne "partial"} {
    lappend problems "annotation: the report has no count of partly annotated nets"
}
lappend lines "unannotated drivers with loads, by level ($unloaded more drive nothing)"
dict for {level count} $levels {
    lappend lines [format "  %-20s %d" $level $count]
    if {$count} {
        lappend problems "$count nets in $level have no parasitics"
    }
}
if {$partial} {
    lappend problems "$partial nets are partly annotated"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The port delays count from the mean register clock arrival, which needs
# the parasitics, so the SDC comes after them.
set ::clock_tree_built 1
step constraints {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}
lappend lines "constraints $sdc, clocks propagated"

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
# Setup is judged at SS, hold at both corners. A crossing path passes a
# pin of a slice copy. The paths of a search are freed by the next one, so
# each is read at once.
if {![llength $copies]} {
    lappend problems "$design holds no block copy, so nothing crosses a boundary"
}
set boundary [expr {[llength $copies] ? [get_pins -of_objects $copies] : {}}]
set checks [expr {$corner eq "SS" ? {setup max hold min} : {hold min}}]
set table {}
set worst {}
step timing {
    foreach {check delay} $checks {
        set slack none
        set searches [list worst {}]
        if {[llength $boundary]} {
            lappend searches crossing [list -through $boundary]
        }
        foreach {kind through} $searches {
            foreach path [lrange [find_timing_paths -path_delay $delay -sort_by_slack {*}$through \
                                      -group_path_count 5 -endpoint_path_count 1] 0 4] {
                if {$slack eq "none"} {
                    set slack [get_property $path slack]
                }
                lappend worst $check $kind [get_property $path slack] \
                    [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]
            }
        }
        set crossing 0
        if {[llength $boundary]} {
            set crossing [llength [find_timing_paths -path_delay $delay -through $boundary \
                                       -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
        }
        set violators [sta::endpoint_violation_count $delay]
        lappend table $check $slack $violators $crossing
        if {$slack eq "none"} {
            lappend problems "no $check path is constrained"
        } elseif {$violators} {
            lappend problems "$violators endpoints fail $check, $crossing of them across the slice boundary"
        }
    }
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
set channel [open $summary w]
foreach output [list stdout $channel] {
    puts $output "Flat timing of $design, mode $mode, corner $corner, in ps"
    puts $output "read:"
    foreach line $lines {
        puts $output "  $line"
    }
    puts $output ""
    puts $output [format "%-6s %10s %11s %9s" check worst_slack violations crossing]
    foreach {check slack violators crossing} $table {
        if {$slack ne "none"} {
            set slack [format %.1f $slack]
        }
        puts $output [format "%-6s %10s %11d %9d" $check $slack $violators $crossing]
    }
    puts $output ""
    puts $output [format "%-6s %-8s %8s  %s" check paths slack "start -> end"]
    foreach {check kind slack start end} $worst {
        puts $output [format "%-6s %-8s %8.1f  %s -> %s" $check $kind $slack $start $end]
    }
    puts $output ""
    foreach problem $problems {
        puts $output "  $problem"
    }
    puts $output "flat_timing: [expr {[llength $problems] ? {FAIL} : {PASS}}]"
}
close $channel
exit [expr {[llength $problems] > 0}]
