# =============================================================================
# cts.tcl : top clock trunk, slice taps and register tree
# =============================================================================

source flow/common/libraries.tcl
set_thread_count $::env(THREADS)

set out_dir $::env(OUT_DIR)

# -----------------------------------------------------------------------------
# Design, corners and constraints
# -----------------------------------------------------------------------------
source flow/common/corners.tcl
source flow/common/clock_tree.tcl
read_liberty -corner slow $::env(SLICE_LIB_SS)
read_liberty -corner fast $::env(SLICE_LIB_FF)
read_db $out_dir/4_place.odb
read_sdc $::env(SDC)
source flow/common/rc.tcl
# The tree is balanced on placement estimates. The router takes the tree's
# inner nets (trunk, H-tree and register tree above the leaves) on M6 and
# M7 alone, and they are estimated on those layers. With M4 to M7 open,
# the spine's west branch went on M4 and its east branch on M6, and the
# west slices' pins came 44 to 56 ps after the east ones (r13).
set_wire_rc -clock -layers {M6 M7}
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
unset_case_analysis [get_ports {scan_en test_mode}]

set_dont_use [get_lib_cells $dont_use_cells]
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]

# -----------------------------------------------------------------------------
# Slice clock pins
# -----------------------------------------------------------------------------
# The tree builder would put the slices on a macro tree of their own, well
# ahead of the top's registers. Their clock pins are cut from the port net
# here and fed from a hand-placed H-tree once the register tree is built.
set port_net [[$block findBTerm clk] getNet]
set slices {}
set south_top    {}
set north_bottom {}
set south_bottom {}
set north_top    {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sf_slice"} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    set box [$clock_pin getBBox]
    lappend slices [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    $clock_pin disconnect
    set outline [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        lappend south_bottom [$outline yMin]
        lappend south_top    [$outline yMax]
    } else {
        lappend north_bottom [$outline yMin]
        lappend north_top    [$outline yMax]
    }
}
if {[llength $slices] != 8} {
    error "cts: found [llength $slices] slices, expected 8"
}
set south_bottom [tcl::mathfunc::min {*}$south_bottom]
set north_top    [tcl::mathfunc::max {*}$north_top]
set spine_y [expr {([tcl::mathfunc::max {*}$south_top] + [tcl::mathfunc::min {*}$north_bottom]) / 2}]

# -----------------------------------------------------------------------------
# Pin registers in the edge strips
# -----------------------------------------------------------------------------
# The tree builder reaches the edge strips through 80 um leaf wires, which
# made the pin registers 40 ps late. They are taken off the port net and
# get leaves of their own, fed up the centre channels from the spine.
set strips [dict create south {} north {}]
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![is_register $inst]} {
        continue
    }
    set y [lindex [$inst getLocation] 1]
    if {$y < $south_bottom} {
        dict lappend strips south $iterm
    } elseif {$y > $north_top} {
        dict lappend strips north $iterm
    }
}
dict for {strip pins} $strips {
    foreach iterm $pins {
        $iterm disconnect
    }
    puts "cts: [llength $pins] pin registers in the $strip strip"
}

# -----------------------------------------------------------------------------
# Register trees
# -----------------------------------------------------------------------------
# Both clocks get an ordinary tree over the top's own registers and clock
# gates. Leaf clusters of 10 within 30 um gave the least spread.
set clock_buffers [list \
    BUFx4_ASAP7_75t_$primary_vt \
    BUFx8_ASAP7_75t_$primary_vt \
    BUFx12_ASAP7_75t_$primary_vt]

clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_$primary_vt \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size 10 \
    -sink_clustering_max_diameter 30 \
    -repair_clock_nets

# The tree builder drives its root from the clock pin at the south edge
# through repeaters. Those are removed, and the net below them becomes the
# root that the register branch drives.
set root_net $port_net
while {1} {
    set loads [loads_of $root_net]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
        break
    }
    set repeater [[lindex $loads 0] getInst]
    set next [[$repeater findITerm Y] getNet]
    if {$root_net ne $port_net} {
        odb::dbNet_destroy $root_net
    }
    odb::dbInst_destroy $repeater
    set root_net $next
}
set root_loads [loads_of $root_net]
foreach iterm $root_loads {
    $iterm disconnect
}
odb::dbNet_destroy $root_net
puts "cts: [llength $root_loads] roots of the register tree"

# -----------------------------------------------------------------------------
# Trunk and H-tree
# -----------------------------------------------------------------------------
# The trunk runs from the clock pin at the south centre up the centre
# channel to the spine tap. The tap drives the two halves of the H-tree
# along the spine, which split once more to a leaf above each column of
# slices, and each leaf drives the clock pins of its two slices.
# BUFx16f on the trunk and the halves of the H-tree brought the slice pins
# 18 ps earlier than BUFx12, and stronger cells gained nothing more.
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$primary_vt]
set leaf_master  [[ord::get_db] findMaster BUFx12_ASAP7_75t_$primary_vt]

set pin_box [[$block findBTerm clk] getBBox]
set clock_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core_y  [[$block getCoreArea] yMin]

set root [place_buffer $trunk_master clock_trunk_root $clock_x [expr {$core_y + $row_h}]]
[$root findITerm A] connect $port_net
set trunk_net [clock_net clock_trunk]
[$root findITerm Y] connect $trunk_net

set tap [place_buffer $trunk_master clock_spine_tap $clock_x $spine_y]
[$tap findITerm A] connect $trunk_net
set spine_net [clock_net clock_spine]
[$tap findITerm Y] connect $spine_net

set columns [lsort -integer -unique [lmap slice $slices {lindex $slice 1}]]
if {[llength $columns] != 4} {
    error "cts: slices stand in [llength $columns] columns, expected 4"
}
set leaves [dict create]
foreach {side pair} [list west [lrange $columns 0 1] east [lrange $columns 2 3]] {
    set half [place_buffer $trunk_master clock_$side \
        [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}] $spine_y]
    [$half findITerm A] connect $spine_net
    set half_net [clock_net clock_$side]
    [$half findITerm Y] connect $half_net
    foreach x $pair index {0 1} {
        set leaf [place_buffer $leaf_master clock_${side}_$index $x $spine_y]
        [$leaf findITerm A] connect $half_net
        set leaf_net [clock_net clock_${side}_$index]
        [$leaf findITerm Y] connect $leaf_net
        dict set leaves $x $leaf_net
    }
}
foreach slice $slices {
    lassign $slice inst x
    [$inst findITerm clk] connect [dict get $leaves $x]
}

# -----------------------------------------------------------------------------
# Register branch
# -----------------------------------------------------------------------------
# Every top register hangs below the spine tap, so that the registers
# share the channel trunk with the slices.
set branch [place_buffer $leaf_master clock_register_branch $clock_x $spine_y]
[$branch findITerm A] connect $spine_net
set branch_net [clock_net clock_registers]
[$branch findITerm Y] connect $branch_net
foreach iterm $root_loads {
    $iterm connect $branch_net
}

# -----------------------------------------------------------------------------
# Heavy tree nodes
# -----------------------------------------------------------------------------
# In the dense spine centre the tree builder's last level drives up to 22
# leaf buffers, and those registers came 40 ps after the rest. A tree
# buffer with more than 8 buffer loads is split by location into copies of
# at most 8 loads each.
set split_limit 8

set copies 0
foreach buffer [tree_buffers $branch_net] {
    set output [output_of $buffer]
    set loads {}
    foreach iterm [loads_of $output] {
        if {[is_buffer [$iterm getInst]]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {[llength $loads] <= $split_limit} {
        continue
    }
    set input [[$buffer findITerm A] getNet]
    foreach group [lrange [split_by_location $loads $split_limit] 1 end] {
        set x_sum 0
        set y_sum 0
        foreach load $group {
            incr x_sum [lindex $load 1]
            incr y_sum [lindex $load 2]
        }
        set name [$buffer getName]_copy$copies
        set copy [place_buffer [$buffer getMaster] $name \
            [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]]
        [$copy findITerm A] connect $input
        set copy_net [clock_net $name]
        [$copy findITerm Y] connect $copy_net
        foreach load $group {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $copy_net
        }
        incr copies
    }
}
puts "cts: $copies copies of heavy tree buffers"

# -----------------------------------------------------------------------------
# Edge strip leaves
# -----------------------------------------------------------------------------
# Each strip gets leaves of at most 16 registers in order along the strip,
# a strip driver at the channel mouth and a repeater halfway up the
# channel. The repeater hangs on the register tree at the level whose
# arrival brings the strip closest to the registers' mean.
set strip_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_$primary_vt]
set leaf_size    16

# The tree is balanced on nominal delays. The SDC, read again after the
# tree, brings the derates back.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_pins [registers_below $branch_net]
set register_mean [mean_arrival $register_pins]

# Nets from a net up to the register branch through buffers only, or none
# when a clock gate lies between
proc nets_above {net stop} {
    set nets [list $net]
    while {$net ne $stop} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            return {}
        }
        set net [[[$driver getInst] findITerm A] getNet]
        lappend nets $net
    }
    return $nets
}

dict for {strip pins} $strips {
    if {![llength $pins]} {
        continue
    }
    set sorted [lsort -integer -command {apply {{a b} {
        expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} $pins]
    set strip_y [lindex [[[lindex $sorted 0] getInst] getLocation] 1]
    set mouth_y [expr {$strip == "south" ? $south_bottom : $north_top}]

    set driver [place_buffer $leaf_master clock_${strip}_strip $clock_x $strip_y]
    set strip_net [clock_net clock_${strip}_strip]
    [$driver findITerm Y] connect $strip_net
    set repeater [place_buffer $leaf_master clock_${strip}_channel $clock_x \
        [expr {($mouth_y + $spine_y) / 2}]]
    set channel_net [clock_net clock_${strip}_channel]
    [$repeater findITerm Y] connect $channel_net
    [$driver findITerm A] connect $channel_net

    set count [expr {([llength $sorted] + $leaf_size - 1) / $leaf_size}]
    for {set index 0} {$index < $count} {incr index} {
        set group [lrange $sorted [expr {$index * [llength $sorted] / $count}] \
            [expr {($index + 1) * [llength $sorted] / $count - 1}]]
        set x_sum 0
        foreach iterm $group {
            incr x_sum [lindex [[$iterm getInst] getLocation] 0]
        }
        set leaf [place_buffer $strip_master clock_${strip}_leaf$index \
            [expr {$x_sum / [llength $group]}] $strip_y]
        [$leaf findITerm A] connect $strip_net
        set leaf_net [clock_net clock_${strip}_leaf$index]
        [$leaf findITerm Y] connect $leaf_net
        foreach iterm $group {
            $iterm connect $leaf_net
        }
    }

    # The ungated register nearest the channel mouth gives the candidate levels
    set by_distance {}
    foreach iterm $register_pins {
        lassign [[$iterm getInst] getLocation] x y
        lappend by_distance [list $iterm [expr {abs($x - $clock_x) + abs($y - $mouth_y)}]]
    }
    foreach entry [lsort -integer -index 1 $by_distance] {
        set candidates [nets_above [[lindex $entry 0] getNet] $branch_net]
        if {[llength $candidates]} {
            break
        }
    }
    set chosen ""
    foreach net $candidates {
        [$repeater findITerm A] connect $net
        estimate_parasitics -placement
        set offset [expr {[mean_arrival $pins] - $register_mean}]
        if {$chosen eq "" || abs($offset) < abs($chosen_offset)} {
            set chosen $net
            set chosen_offset $offset
        }
        [$repeater findITerm A] disconnect
    }
    [$repeater findITerm A] connect $chosen
    puts [format "cts: %s strip from %s, %+.1f ps from the register mean" \
        $strip [$chosen getName] $chosen_offset]
}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------
# Leaf buffers for registers beside buffers, the tree builder's delay
# chains out, then level by level on nominal delays
# (flow/common/clock_tree.tcl).
set tolerance   10.0
set delay_small [[ord::get_db] findMaster BUFx2_ASAP7_75t_$primary_vt]
balance_registers $branch_net $tolerance $primary_vt clock_delay 1
set register_pins [registers_below $branch_net]

# -----------------------------------------------------------------------------
# Register branch delay
# -----------------------------------------------------------------------------
# Inside a slice its own tree adds the latency that its Liberty states as
# minimum and maximum clock tree path. The top's registers are set to the
# slice pins' arrival plus the middle of that range, by delay buffers ahead
# of the register branch, or ahead of both halves of the H-tree when the
# registers are late, so that they stay inside the slices' own spread.
set channel [open $::env(SLICE_LIB_SS)]
set liberty_text [read $channel]
close $channel
set clock_pin_at [string first {pin("clk")} $liberty_text]
foreach kind {min max} {
    set pattern [string map [list KIND $kind] \
        {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {![regexp -start $clock_pin_at $pattern $liberty_text -> slice_$kind]} {
        error "cts: no $kind clock tree path on the slice clock pin in $::env(SLICE_LIB_SS)"
    }
}
set slice_middle [expr {($slice_min + $slice_max) / 2}]

# Extraction widened the registers' early tail more than their late one:
# in the flat dump of r13 they ran from 360.2 to 449.9 ps against the east
# slices' 367.8 to 460.7 ps (SS, 5% OCV). Their midrange is therefore set
# 6 ps after the slices' middle.
set register_shift 6.0

set slice_pins [lmap slice $slices {[lindex $slice 0] findITerm clk}]
set register_pins [registers_below $branch_net]
# The registers' spread has a long early tail, so their midrange rather
# than their mean is set to the middle of the slices' range.
proc branch_offset {} {
    global slice_pins register_pins slice_middle register_shift
    set arrivals [lmap iterm $register_pins {get_property [sta_pin $iterm] arrival_max_rise}]
    set midrange [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
    return [expr {$midrange - [mean_arrival $slice_pins] - $slice_middle - $register_shift}]
}

# Whole delay buffers come first, ahead of both halves of the H-tree while
# the registers are later than sizing can make up, and then ahead of the
# register branch while they are early.
set register_delays 0
set slice_delays    0
set offset [branch_offset]
while {$offset > 2 * $tolerance && $slice_delays < 4} {
    set halves [lmap side {west east} {[$block findInst clock_$side] findITerm A}]
    insert_delay $halves $trunk_master clock_slice_delay_$slice_delays
    incr slice_delays
    estimate_parasitics -placement
    set offset [branch_offset]
}
while {$offset < -$tolerance && $register_delays < 16} {
    insert_delay [list [$branch findITerm A]] $delay_small clock_register_delay_$register_delays
    incr register_delays
    estimate_parasitics -placement
    set offset [branch_offset]
}

# The sizes of the H-tree halves and of the branch buffer then set the
# rest. Of the pairs within half the tolerance, the fastest halves win,
# since every picosecond on the slice pins widens the derated skew.
set halves [lmap side {west east} {$block findInst clock_$side}]
set best ""
foreach half_size {16f 12 8} {
    foreach half $halves {
        $half swapMaster [[ord::get_db] findMaster BUFx${half_size}_ASAP7_75t_$primary_vt]
    }
    foreach size {4 6f 8 12 16f 24} {
        $branch swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$primary_vt]
        estimate_parasitics -placement
        set offset [branch_offset]
        if {$best eq "" || (abs($offset) < abs($best_offset) && abs($best_offset) > $tolerance / 2)} {
            set best [list $half_size $size]
            set best_offset $offset
        }
    }
}
lassign $best half_size size
foreach half $halves {
    $half swapMaster [[ord::get_db] findMaster BUFx${half_size}_ASAP7_75t_$primary_vt]
}
$branch swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$primary_vt]
estimate_parasitics -placement
puts [format "cts: %d delay buffers ahead of the register branch, %d ahead of the H-tree, halves BUFx%s, branch BUFx%s, register midrange %+.1f ps from the slices' middle" \
    $register_delays $slice_delays $half_size $size $best_offset]

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
estimate_parasitics -placement
set register_pins [registers_below $branch_net]

set channel [open $out_dir/cts_tree.rpt w]
puts $channel "Core clock at SS, nominal delays on placement parasitics, in ps"
puts $channel [format "%-32s %8s" sink arrival]
foreach iterm $slice_pins {
    set pin [sta_pin $iterm]
    puts $channel [format "%-32s %8.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
set arrivals [lmap iterm $register_pins {get_property [sta_pin $iterm] arrival_max_rise}]
set slice_mean [mean_arrival $slice_pins]
puts $channel [format "%-32s %8.1f to %.1f, mean %.1f" "top registers ([llength $arrivals])" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean_arrival $register_pins]]
puts $channel [format "%-32s %8.1f to %.1f" "slice registers (Liberty)" \
    [expr {$slice_mean + $slice_min}] [expr {$slice_mean + $slice_max}]]
close $channel
puts [exec cat $out_dir/cts_tree.rpt]

# -----------------------------------------------------------------------------
# Scan chains by leaf
# -----------------------------------------------------------------------------
source flow/top/scan_reorder.tcl

# -----------------------------------------------------------------------------
# Constraints with the built tree
# -----------------------------------------------------------------------------
# Port delays now count from the mean arrival at the registers, so the SDC
# is read again with the tree in place. It also brings the derates back.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Both modes hold scan_en and test_mode at sign-off, and shift runs at
# 10 ns. The ports are free here so that their nets are buffered and shift
# paths get hold repair, but setup repair leaves their paths alone: with
# the input delay now counted from the registers' mean arrival, the paths
# from test_mode into the reset and gate logic read 50 ps short at the
# functional period, and repair spent 2,500 passes on them.
set_false_path -setup -from [get_ports {scan_en test_mode}]

source flow/common/summary.tcl
write_slack_summary $out_dir/cts_summary_before_repair.rpt tree
puts [exec cat $out_dir/cts_summary_before_repair.rpt]

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
# Hold keeps the 15 ps that global route keeps. With 20 ps here, nearly
# every scan hop took a hold buffer (r13), though a hop within one leaf
# holds by 15 to 17 ps at FF on ideal clocks (r13's placement), and the
# ECO stage repairs what extraction reads short.
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# -----------------------------------------------------------------------------
# Checkpoint
# -----------------------------------------------------------------------------
write_db $out_dir/4_cts.odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_design_area
write_slack_summary $out_dir/cts_summary.rpt cts

set report_file $out_dir/cts_timing.rpt
report_clock_latency -scenes slow > $report_file
report_clock_latency -scenes slow -include_internal_latency >> $report_file
report_clock_skew -setup -scenes slow >> $report_file
report_tns -max >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -scenes slow -format full_clock_expanded >> $report_file
report_checks -path_delay min -scenes fast -format full_clock_expanded >> $report_file
