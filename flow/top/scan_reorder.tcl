# =============================================================================
# scan_reorder.tcl : top chains ordered again by clock leaf
# =============================================================================

# Sourced by the top clock tree stage once the tree is built, with out_dir
# set. The placement stage stitched each chain along a serpentine, before
# any clock leaf existed, so most hops crossed between leaves and the tree
# stage held nearly every hop with a hold buffer (4,447 of 5,124 hold
# buffers sat on scan hops, r13). Each run of top flops between the chain's
# ends and its slice segments is ordered again here: the flops of one leaf
# net follow each other, leaves in the order in which the run first
# reached them, and flops in their placement order within a leaf. Chain
# membership, lengths and inversions stay as stitched.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Flops by the names that the chain reports use
set flop_by_name [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flop_by_name [string map {\\ ""} [$inst getName]] $inst
    }
}

# Chains as stitched. The placement stage's files are only read, so that
# the stage reads the same order when it runs again.
set channel [open $out_dir/scan_order_placed.txt]
gets $channel order_header
set chains [dict create]
while {[gets $channel line] >= 0} {
    if {![regexp {^(\d+) +(\d+) +(\S+) *$} $line -> chain position element]} {
        error "scan reorder: $out_dir/scan_order_placed.txt line not understood: $line"
    }
    dict lappend chains $chain $element
}
close $channel

proc hop_length {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc leaf_of {flop} {
    return [[[$flop findITerm CLK] getNet] getName]
}

# Leaf groups in order of first reach. A hop between leaves is counted
# before and after, with its length.
proc leaf_order {run} {
    set groups [dict create]
    foreach flop $run {
        dict lappend groups [leaf_of $flop] $flop
    }
    set sorted {}
    dict for {leaf members} $groups {
        lappend sorted {*}$members
    }
    return $sorted
}

proc count_hops {run key_crossings key_wire} {
    global stats
    for {set index 1} {$index < [llength $run]} {incr index} {
        set previous [lindex $run [expr {$index - 1}]]
        set current  [lindex $run $index]
        dict incr stats $key_wire [hop_length $previous $current]
        dict incr stats $key_crossings [expr {[leaf_of $previous] ne [leaf_of $current]}]
    }
}

# Each run is stitched again from the net that fed it, and the pin that
# followed it takes its new last flop.
set stats [dict create crossings_before 0 crossings_after 0 wire_before 0 wire_after 0 hops 0]
set new_chains [dict create]
dict for {chain elements} $chains {
    set rebuilt {}
    set run {}
    foreach element [concat $elements [list END]] {
        if {[dict exists $flop_by_name $element]} {
            lappend run [dict get $flop_by_name $element]
            continue
        }
        if {[llength $run]} {
            if {$element eq "END"} {
                set next [[$block findInst scan_output$chain] findITerm A]
            } elseif {[regexp {^(.*)/(scan_in\[\d+\])$} $element -> slice_name pin]} {
                set slice [$block findInst $slice_name]
                if {$slice eq "NULL"} {
                    set slice [$block findInst [string map {[ \\[ ] \\]} $slice_name]]
                }
                set next [$slice findITerm $pin]
            } else {
                error "scan reorder: chain $chain element $element is neither a flop nor a slice chain"
            }
            set sorted [leaf_order $run]
            count_hops $run crossings_before wire_before
            count_hops $sorted crossings_after wire_after
            dict incr stats hops [expr {[llength $run] - 1}]

            set input [[[lindex $run 0] findITerm SI] getNet]
            foreach flop $sorted {
                set scan_input [$flop findITerm SI]
                $scan_input disconnect
                $scan_input connect $input
                set input [[$flop findITerm QN] getNet]
            }
            $next disconnect
            $next connect $input

            foreach flop $sorted {
                lappend rebuilt [string map {\\ ""} [$flop getName]]
            }
            set run {}
        }
        if {$element ne "END"} {
            lappend rebuilt $element
        }
    }
    if {[llength $rebuilt] != [llength $elements]} {
        error "scan reorder: chain $chain has [llength $rebuilt] elements after, [llength $elements] before"
    }
    dict set new_chains $chain $rebuilt
}
puts [format "scan reorder: %d hops, %d between leaves before and %d after, %.0f um of hops before and %.0f um after" \
    [dict get $stats hops] [dict get $stats crossings_before] [dict get $stats crossings_after] \
    [expr {double([dict get $stats wire_before]) / $dbu}] [expr {double([dict get $stats wire_after]) / $dbu}]]

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
# The order is written anew, and each chain's row keeps its length and
# inversions with its new end flops.
set channel [open $out_dir/scan_order.txt w]
puts $channel $order_header
dict for {chain elements} $new_chains {
    set position 0
    foreach element $elements {
        puts $channel [format "%-6d %-9d %s" $chain $position $element]
        incr position
    }
}
close $channel

set channel [open $out_dir/scan_chains_placed.txt]
set rows [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set channel [open $out_dir/scan_chains.txt w]
puts $channel [lindex $rows 0]
foreach row [lrange $rows 1 end] {
    if {![regexp {^(\d+) +(\d+) +(\d+) +(even|odd) } $row -> chain length inversions parity]} {
        error "scan reorder: $out_dir/scan_chains_placed.txt line not understood: $row"
    }
    set elements [dict get $new_chains $chain]
    puts $channel [format "%-6d %-7d %-11d %-7s %-48s %s" $chain $length $inversions $parity \
        [lindex $elements 0] [lindex $elements end]]
}
close $channel
