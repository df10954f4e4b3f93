# =============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# =============================================================================

# Sourced by a placement stage after global placement, with out_dir and
# buffer_cell set. Every SDFH flop joins a chain, because the floorplan
# stage left synchronizer stages as plain flops.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Chains and their ports
# -----------------------------------------------------------------------------
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count == 0} {
    error "no scan_in ports"
}

# Chains take the strips from left to right in the order of their pins.
set chain_x {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_box  [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set out_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    lappend chain_x [list $chain [expr {([$in_box xMin] + [$out_box xMin]) / 2}]]
}
set strip_chains {}
foreach entry [lsort -integer -index 1 $chain_x] {
    lappend strip_chains [lindex $entry 0]
}

# -----------------------------------------------------------------------------
# Scan flops by location
# -----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst \
            [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flop_count [llength $flops]
puts "scan: $flop_count flops in $chain_count chains"

# Runs flops through bands of 8 rows, alternating direction in each band.
# Downward runs start at the top band, upward runs at the bottom one.
set band_height [expr {round(2.16 * $dbu)}]
proc serpentine {flops band_height downward} {
    set bands [dict create]
    foreach flop $flops {
        dict lappend bands [expr {[lindex $flop 2] / $band_height}] $flop
    }
    set order [lsort -integer [dict keys $bands]]
    if {$downward} {
        set order [lreverse $order]
    }
    set path {}
    set leftward 0
    foreach band $order {
        set row [lsort -integer -index 1 [dict get $bands $band]]
        if {$leftward} {
            set row [lreverse $row]
        }
        lappend path {*}$row
        set leftward [expr {!$leftward}]
    }
    return $path
}

# Equal vertical strips by count, one a chain. Each chain runs down the left
# half of its strip and back up the right half, so both of its ends are
# near the top edge, where the ports are.
set by_x [lsort -integer -index 1 $flops]
set chains [dict create]
set start 0
for {set strip 0} {$strip < $chain_count} {incr strip} {
    set end [expr {($strip + 1) * $flop_count / $chain_count}]
    set members [lrange $by_x $start [expr {$end - 1}]]
    set half [expr {[llength $members] / 2}]
    set down [serpentine [lrange $members 0 [expr {$half - 1}]] $band_height 1]
    set up   [serpentine [lrange $members $half end] $band_height 0]
    set path {}
    foreach flop [concat $down $up] {
        lappend path [lindex $flop 0]
    }
    dict set chains [lindex $strip_chains $strip] $path
    set start $end
}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# The scan ports are unconnected or tied in the netlist, so buffer_ports
# passed them over. Each gets its buffer here, at the port, for detailed
# placement to legalize.
set buffer_master [[ord::get_db] findMaster $buffer_cell]
proc port_buffer {block master port name core} {
    set box  [$port getBBox]
    set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - [$master getWidth]))}]
    set y [expr {[$core yMax] - [$master getHeight]}]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
# SDFH has only QN, so each flop inverts the shifted data and a chain of N
# flops inverts it N times.
dict for {chain path} $chains {
    set in_port  [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]

    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $in_net
    }
    set in_buffer [port_buffer $block $buffer_master $in_port scan_input$chain $core]
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block scan_in_buffered$chain]
    [$in_buffer findITerm Y] connect $previous

    foreach flop $path {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # The port leaves its tie for the last flop, through the buffer.
    set out_buffer [port_buffer $block $buffer_master $out_port scan_output$chain $core]
    set out_net [odb::dbNet_create $block scan_out_buffered$chain]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net
    $out_port connect $out_net
}

# -----------------------------------------------------------------------------
# Ties
# -----------------------------------------------------------------------------
# The SI and scan output ties now drive nothing. Placing the ties again
# beside their loads drops them. Destroying them through the database
# instead leaves the resizer with stale drivers from timing-driven
# placement, and repair_design then crashes.
repair_tie_fanout -separation 1.0 */$tie_low_cell/L

# Output nets take their port's name again, as buffer_ports leaves them.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[$block findNet "scan_out\[$chain\]"] eq "NULL"} {
        [$block findNet scan_out_buffered$chain] rename "scan_out\[$chain\]"
    }
}

foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        set net [[lindex [$inst getITerms] 0] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            error "tie [$inst getName] drives nothing"
        }
    }
}

# -----------------------------------------------------------------------------
# Chain report
# -----------------------------------------------------------------------------
# Names as the netlist writes them, without the database's escapes
proc flop_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

set report [open $out_dir/scan_chains.txt w]
puts $report [format "%-6s %-7s %-11s %-7s %-48s %s" \
    chain length inversions parity first_flop last_flop]
set order [open $out_dir/scan_order.txt w]
puts $order [format "%-6s %-9s %s" chain position flop]
foreach chain [lsort -integer [dict keys $chains]] {
    set path [dict get $chains $chain]
    set length [llength $path]
    puts $report [format "%-6d %-7d %-11d %-7s %-48s %s" $chain $length $length \
        [expr {$length % 2 ? "odd" : "even"}] \
        [flop_name [lindex $path 0]] [flop_name [lindex $path end]]]
    set position 0
    foreach flop $path {
        puts $order [format "%-6d %-9d %s" $chain $position [flop_name $flop]]
        incr position
    }
}
close $report
close $order
puts "scan: chains written to $out_dir/scan_chains.txt"
