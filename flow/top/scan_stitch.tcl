# =============================================================================
# scan_stitch.tcl : top scan chains through the slice chains
# =============================================================================

# Sourced by the top placement stage after global placement, with out_dir,
# buffer_cell and tie_low_cell set.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Slice chains
# -----------------------------------------------------------------------------
# Lengths and inversions as the slice's own stitching reported them
set slice_report [file join [file dirname $out_dir] sf_slice scan_chains.txt]
set channel [open $slice_report]
gets $channel header
if {![regexp {^chain +length +inversions +parity } $header]} {
    error "scan: $slice_report has an unknown header: $header"
}
set slice_chains [dict create]
while {[gets $channel line] >= 0} {
    if {![regexp {^(\d+) +(\d+) +(\d+) } $line -> chain length inversions]} {
        error "scan: $slice_report line not understood: $line"
    }
    dict set slice_chains $chain [list $length $inversions]
}
close $channel

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        lappend slices [list $index $inst]
    }
}
set slices [lsort -integer -index 0 $slices]
set slice_master [[lindex $slices 0 1] getMaster]
set slice_chain_count 0
while {[$slice_master findMTerm "scan_in\[$slice_chain_count\]"] ne "NULL"} {
    incr slice_chain_count
}
if {[dict size $slice_chains] != $slice_chain_count} {
    error "scan: $slice_report lists [dict size $slice_chains] chains, sf_slice has $slice_chain_count"
}

# -----------------------------------------------------------------------------
# Flops by clock
# -----------------------------------------------------------------------------
# A flop's clock is the port reached by tracing its clock net back through
# buffers, inverters and clock gates.
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Synchronizer stages were left plain flops by the floorplan stage. Any
# other plain flop would be a flop without scan, and stops the stage.
source flow/top/synchronizers.tcl
set synchronizers [synchronizer_flops $block]
set core_flops {}
set ring_flops {}
set excluded   {}
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    set name  [$inst getName]
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![string match SDFH* [$master getName]]} {
        if {[dict exists $synchronizers $name]} {
            lappend excluded [list $name $clock [dict get $synchronizers $name]]
        } else {
            error "scan: $name ([$master getName]) is neither a scan flop nor a synchronizer stage"
        }
        continue
    }
    set box [$inst getBBox]
    set element [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch -- $clock {
        clk        { lappend core_flops $element }
        w_ring_clk { lappend ring_flops $element }
        default    { error "scan: clock of $name not traced to clk or w_ring_clk" }
    }
    incr flop_count
}
puts "scan: [llength $core_flops] flops on clk, [llength $ring_flops] on w_ring_clk,\
    [llength $excluded] synchronizer flops left out"

# -----------------------------------------------------------------------------
# Chains and their slice segments
# -----------------------------------------------------------------------------
# A slice's scan pins lie within 3 um of each other, so each core chain
# takes two chains of one slice and the hop between them stays short.
# Core chain 2s+p runs through chains 2p and 2p+1 of slice s, and the last
# chain is the ring chain.
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
set core_chain_count [expr {[llength $slices] * $slice_chain_count / 2}]
set ring_chain $core_chain_count
if {$chain_count != $core_chain_count + 1} {
    error "scan: $chain_count scan ports for $core_chain_count core chains and one ring chain"
}

set segments [dict create]
set segment_length [dict create]
set total_length [llength $core_flops]
foreach entry $slices {
    lassign $entry index slice
    for {set first 0} {$first < $slice_chain_count} {incr first 2} {
        set chain [expr {$index * $slice_chain_count / 2 + $first / 2}]
        set second [expr {$first + 1}]
        set box [[$slice findITerm "scan_in\[$first\]"] getBBox]
        dict set segments $chain [list [list $slice $first $second] \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set length [expr {[lindex [dict get $slice_chains $first] 0] + [lindex [dict get $slice_chains $second] 0]}]
        dict set segment_length $chain $length
        incr total_length $length
    }
}

# Equal lengths, slice segments included, set each chain's share of top
# flops.
set shares [dict create]
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    set target [expr {$total_length / $core_chain_count + ($chain < $total_length % $core_chain_count)}]
    set share  [expr {$target - [dict get $segment_length $chain]}]
    if {$share < 2} {
        error "scan: core chain $chain would hold $share top flops"
    }
    dict set shares $chain $share
}

# -----------------------------------------------------------------------------
# Top flops to chains
# -----------------------------------------------------------------------------
# Slices in one column share the x of their scan pins. Columns take the top
# flops in vertical strips from west to east, so that the chains of the
# far columns take the far flops. Within a column, chains take horizontal
# bands from south to north in the order of their slice pins.
set columns [dict create]
dict for {chain segment} $segments {
    dict lappend columns [expr {round(double([lindex $segment 1]) / $dbu)}] [list $chain [lindex $segment 2]]
}

set by_x   [lsort -integer -index 1 $core_flops]
set groups [dict create]
set start  0
foreach column [lsort -integer [dict keys $columns]] {
    set members [lsort -integer -index 0 [dict get $columns $column]]
    set members [lsort -integer -index 1 $members]
    set count 0
    foreach member $members {
        incr count [dict get $shares [lindex $member 0]]
    }
    set strip [lsort -integer -index 2 [lrange $by_x $start [expr {$start + $count - 1}]]]
    incr start $count
    set offset 0
    foreach member $members {
        set chain [lindex $member 0]
        set share [dict get $shares $chain]
        dict set groups $chain [lrange $strip $offset [expr {$offset + $share - 1}]]
        incr offset $share
    }
}
dict set groups $ring_chain $ring_flops

# -----------------------------------------------------------------------------
# Order within a chain
# -----------------------------------------------------------------------------
# Elements are {item x y}. A serpentine runs across bands of 2.5 um along
# one axis, alternating direction in each band.
proc serpentine {elements band axis forward} {
    set across [expr {3 - $axis}]
    set bands [dict create]
    foreach element $elements {
        dict lappend bands [expr {[lindex $element $axis] / $band}] $element
    }
    set order [lsort -integer [dict keys $bands]]
    if {!$forward} {
        set order [lreverse $order]
    }
    set path {}
    set reverse 0
    foreach key $order {
        set run [lsort -integer -index $across [dict get $bands $key]]
        if {$reverse} {
            set run [lreverse $run]
        }
        lappend path {*}$run
        set reverse [expr {!$reverse}]
    }
    return $path
}

proc distance {a b} {
    return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}

# Both ends of a chain are at the west ports, so a chain goes out through
# one half of its flops and comes back through the other. The halves are
# split across x or across y, whichever order is shorter, and the slice
# segment goes where it adds the least wire.
proc chain_path {start end flops segment band} {
    set best {}
    set best_length 0
    foreach axis {1 2} {
        set sorted [lsort -integer -index [expr {3 - $axis}] $flops]
        set half [expr {[llength $sorted] / 2}]
        set low  [lrange $sorted 0 [expr {$half - 1}]]
        set high [lrange $sorted $half end]
        foreach {out back} [list $low $high $high $low] {
            foreach forward {1 0} {
                set path [concat [serpentine $out $band $axis $forward] \
                                 [serpentine $back $band $axis [expr {!$forward}]]]
                set points [concat [list $start] $path [list $end]]
                if {$segment ne ""} {
                    set position 0
                    set added -1
                    for {set i 0} {$i < [llength $points] - 1} {incr i} {
                        set a [lindex $points $i]
                        set b [lindex $points [expr {$i + 1}]]
                        set cost [expr {[distance $a $segment] + [distance $segment $b] - [distance $a $b]}]
                        if {$added < 0 || $cost < $added} {
                            set added $cost
                            set position $i
                        }
                    }
                    set path   [linsert $path $position $segment]
                    set points [linsert $points [expr {$position + 1}] $segment]
                }
                set length 0
                for {set i 0} {$i < [llength $points] - 1} {incr i} {
                    incr length [distance [lindex $points $i] [lindex $points [expr {$i + 1}]]]
                }
                if {$best eq "" || $length < $best_length} {
                    set best $path
                    set best_length $length
                }
            }
        }
    }
    return [list $best $best_length]
}

proc port_point {block name} {
    set box [[$block findBTerm $name] getBBox]
    return [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set band [expr {round(2.5 * $dbu)}]
set chains [dict create]
set wire 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set segment ""
    if {[dict exists $segments $chain]} {
        set segment [dict get $segments $chain]
    }
    lassign [chain_path [port_point $block "scan_in\[$chain\]"] [port_point $block "scan_out\[$chain\]"] \
        [dict get $groups $chain] $segment $band] path length
    if {$segment ne ""} {
        lassign $segment item x y
        lassign $item slice first second
        set position [lsearch -exact $path $segment]
        set path [lreplace $path $position $position \
            [list [list $slice $first] $x $y] [list [list $slice $second] $x $y]]
    }
    dict set chains $chain $path
    incr wire $length
}
puts [format "scan: %.0f um of chain wire estimated" [expr {double($wire) / $dbu}]]

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# The scan ports are unconnected or tied in the netlist, so buffer_ports
# passed them over. Each gets its buffer at the nearest core point, for
# detailed placement to legalize.
set buffer_master [[ord::get_db] findMaster $buffer_cell]
proc port_buffer {block master port name core} {
    set box [$port getBBox]
    set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - [$master getHeight]))}]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
# A slice chain is {slice chain} in a path. Its scan input leaves its tie
# and its scan output gets a net of its own.
set stitched 0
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

    foreach element $path {
        set item [lindex $element 0]
        if {[llength $item] == 2} {
            lassign $item slice slice_chain
            set scan_input [$slice findITerm "scan_in\[$slice_chain\]"]
            $scan_input disconnect
            $scan_input connect $previous
            set scan_output [$slice findITerm "scan_out\[$slice_chain\]"]
            set previous [$scan_output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block scan_segment${chain}_$slice_chain]
                $scan_output connect $previous
            }
        } else {
            set scan_input [$item findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$item findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block scan_flop$stitched]
                [$item findITerm QN] connect $previous
            }
            incr stitched
        }
    }

    # The port leaves its tie for the last element, through the buffer.
    set out_buffer [port_buffer $block $buffer_master $out_port scan_output$chain $core]
    set out_net [odb::dbNet_create $block scan_out_buffered$chain]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net
    $out_port connect $out_net
}
if {$stitched != $flop_count} {
    error "scan: $stitched of $flop_count scan flops stitched"
}

# -----------------------------------------------------------------------------
# Ties
# -----------------------------------------------------------------------------
# The SI, slice scan input and scan output ties now drive nothing. Placing
# the ties again beside their loads drops them. Destroying them through the
# database instead leaves the resizer with stale drivers from timing-driven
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
# Names as the netlist writes them, without the database's escapes. A slice
# chain is named by its slice and its scan input, and counts the flops and
# inversions that the slice reported for it.
proc element_name {item} {
    if {[llength $item] == 2} {
        lassign $item slice slice_chain
        return "[string map {\\ ""} [$slice getName]]/scan_in\[$slice_chain\]"
    }
    return [string map {\\ ""} [$item getName]]
}

set report [open $out_dir/scan_chains_placed.txt w]
puts $report [format "%-6s %-7s %-11s %-7s %-48s %s" \
    chain length inversions parity first_flop last_flop]
set order [open $out_dir/scan_order_placed.txt w]
puts $order [format "%-6s %-9s %s" chain position element]
foreach chain [lsort -integer [dict keys $chains]] {
    set path [dict get $chains $chain]
    set length 0
    set inversions 0
    set position 0
    foreach element $path {
        set item [lindex $element 0]
        if {[llength $item] == 2} {
            lassign [dict get $slice_chains [lindex $item 1]] flops inverted
            incr length $flops
            incr inversions $inverted
        } else {
            incr length
            incr inversions
        }
        puts $order [format "%-6d %-9d %s" $chain $position [element_name $item]]
        incr position
    }
    puts $report [format "%-6d %-7d %-11d %-7s %-48s %s" $chain $length $inversions \
        [expr {$inversions % 2 ? "odd" : "even"}] \
        [element_name [lindex $path 0 0]] [element_name [lindex $path end 0]]]
}
close $report
close $order

# Flops left out, with their reason
set channel [open $out_dir/scan_excluded.txt w]
puts $channel [format "%-48s %-11s %s" flop clock reason]
foreach entry [lsort -index 0 $excluded] {
    lassign $entry name clock reason
    puts $channel [format "%-48s %-11s %s" [string map {\\ ""} $name] $clock $reason]
    puts "scan: [string map {\\ ""} $name] left out, $reason"
}
close $channel
puts "scan: chains written to $out_dir/scan_chains_placed.txt"
