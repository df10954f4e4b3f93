# =============================================================================
# cts.tcl : slice clock tree, SRAM clock taps and timing repair
# =============================================================================

source flow/common/libraries.tcl
set_thread_count $::env(THREADS)

set out_dir $::env(OUT_DIR)

# -----------------------------------------------------------------------------
# Design, corners and constraints
# -----------------------------------------------------------------------------
source flow/common/corners.tcl
source flow/common/clock_tree.tcl
read_db $out_dir/4_place.odb
read_sdc $::env(SDC)
source flow/common/rc.tcl
unset_case_analysis [get_ports {scan_en test_mode}]

set_dont_use [get_lib_cells $dont_use_cells]
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------
# Each SRAM's clock comes through a clock gate of its own, which the tree
# builder would hang on a macro tree clocked well ahead of the registers.
# The gates' clock inputs are cut from the root net here and fed from the
# register tree once it is built.
set sram_gates [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set gate [[driver_of [[$inst findITerm clk] getNet]] getInst]
    if {![is_gate $gate]} {
        error "cts: the clock of [$inst getName] does not come from a clock gate"
    }
    [$gate findITerm CLK] disconnect
    dict set sram_gates [$inst getName] $gate
}

# -----------------------------------------------------------------------------
# Clock gate clones
# -----------------------------------------------------------------------------
# Below a gate with hundreds of flops the tree builder stacks three buffer
# levels and those flops arrive 40 to 50 ps after the rest. Such a gate is
# cloned, one clone for each group of at most 40 flops by location, so that
# every gated branch has the depth of the 33 flops of a tracker entry.
set clone_limit 40

set cloned 0
foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]]} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set flops {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend flops [list $iterm [$box xMin] [$box yMin]]
        }
    }
    if {[llength $flops] <= $clone_limit} {
        continue
    }

    set groups [split_by_location $flops $clone_limit]
    set gate_name [$gate getName]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set clone [odb::dbInst_create $block $master ${gate_name}_clone$index]
        set clone_net [odb::dbNet_create $block [$gated_net getName]_clone$index]
        $clone_net setSigType CLOCK
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$clone findITerm GCLK] connect $clone_net

        set x_sum 0
        set y_sum 0
        foreach flop $group {
            set iterm [lindex $flop 0]
            $iterm disconnect
            $iterm connect $clone_net
            incr x_sum [lindex $flop 1]
            incr y_sum [lindex $flop 2]
        }
        $clone setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
        $clone setPlacementStatus PLACED
        incr cloned
    }

    # The original gate moves to the centre of the group that it keeps
    set x_sum 0
    set y_sum 0
    foreach flop [lindex $groups 0] {
        incr x_sum [lindex $flop 1]
        incr y_sum [lindex $flop 2]
    }
    set count [llength [lindex $groups 0]]
    $gate setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
    puts "clock gate [$gate getName]: [llength $flops] flops in [llength $groups] groups"
}
puts "clock gates: $cloned clones"
detailed_placement

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
set clock_buffers [list \
    BUFx4_ASAP7_75t_$primary_vt \
    BUFx8_ASAP7_75t_$primary_vt \
    BUFx12_ASAP7_75t_$primary_vt]

clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_$primary_vt \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -balance_levels \
    -repair_clock_nets

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------
# The tree builder left the slice's registers 46 ps apart at nominal SS
# delays on extracted parasitics (flat clock dump on r09), against the
# plan's 20 ps, and with 5% OCV on some 450 ps of insertion the block's
# flat skew then missed its 100 ps. The register tree is balanced on
# nominal delays as at the top (flow/common/clock_tree.tcl), but the tree
# builder's delay chains stay: taking six of them out left some subtrees
# 130 ps early. The SDC, read again after the tree, brings the derates back.
set balance_tolerance 6.0
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_propagated_clock [all_clocks]
balance_registers [[$block findBTerm clk] getNet] $balance_tolerance $primary_vt clock_balance 0
detailed_placement

# -----------------------------------------------------------------------------
# SRAM clock taps
# -----------------------------------------------------------------------------
# Each SRAM gets a buffer of its own beside its clock pin, because the pin's
# 25 fF is as much as a leaf buffer's whole load, and its clock gate goes
# beside that buffer. One branch buffer feeds the five gates. It hangs on
# the register tree above the register leaf nearest the SRAMs, at the level
# whose arrival brings the SRAMs closest to the registers' mean at the slow
# corner. Leaves behind clock gates are passed over, and taps straight on a
# shared net slowed its registers by 30 ps.
proc register_leaves {root_net} {
    set leaves {}
    set pending [list $root_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            # Dummy loads of the tree drive nothing
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} {
                continue
            }
            set buffers 0
            set flops   0
            foreach load [$output getITerms] {
                set load_master [[[$load getInst] getMaster] getName]
                if {[$load isOutputSignal]} {
                    continue
                } elseif {[string match BUF* $load_master]} {
                    incr buffers
                } elseif {[string match SDFH* $load_master]} {
                    incr flops
                }
            }
            if {$buffers} {
                lappend pending $output
            } elseif {$flops} {
                lappend leaves $inst
            }
        }
    }
    return $leaves
}

# Nets from a buffer's input up to the clock port
proc nets_above {inst} {
    set nets {}
    while {1} {
        set net [[$inst findITerm A] getNet]
        lappend nets $net
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $nets
        }
        set inst $driver
    }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set register_total 0.0
set register_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set pin [string map {\\ ""} [$inst getName]]/CLK
        set register_total [expr {$register_total + [get_property [get_pins $pin] arrival_max_rise]}]
        incr register_count
    }
}
set register_mean [expr {$register_total / $register_count}]

set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$primary_vt]
set halo       [expr {round(1.2 * $dbu)}]

set branch [odb::dbInst_create $block $tap_master sram_clock_branch]
set branch_net [odb::dbNet_create $block sram_clock_branch]
$branch_net setSigType CLOCK
[$branch findITerm Y] connect $branch_net

set x_sum 0
set y_sum 0
set sram_pins {}
dict for {name gate} $sram_gates {
    set sram [$block findInst $name]
    set clock_pin [$sram findITerm clk]
    set pin_box [$clock_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    incr x_sum $pin_x
    incr y_sum $pin_y
    lappend sram_pins [string map {\\ ""} $name]/clk

    regsub -all {[\\\[\]]+} $name _ plain_name
    set gated_net [$clock_pin getNet]
    $clock_pin disconnect
    set tap [odb::dbInst_create $block $tap_master ${plain_name}_clock_tap]
    set tap_net [odb::dbNet_create $block ${plain_name}_clock]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $gated_net
    [$tap findITerm Y] connect $tap_net
    $clock_pin connect $tap_net
    [$gate findITerm CLK] connect $branch_net

    set box [$sram getBBox]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - $halo - [$tap_master getWidth]}]
        set gate_x [expr {$x - [[$gate getMaster] getWidth]}]
    } else {
        set x [expr {[$box xMax] + $halo}]
        set gate_x [expr {$x + [$tap_master getWidth]}]
    }
    $tap setLocation $x $pin_y
    $tap setPlacementStatus PLACED
    $gate setLocation $gate_x $pin_y
    $gate setPlacementStatus PLACED
}
set centre_x [expr {$x_sum / [dict size $sram_gates]}]
set centre_y [expr {$y_sum / [dict size $sram_gates]}]
$branch setLocation $centre_x $centre_y
$branch setPlacementStatus PLACED

set nearest ""
set best 0
foreach leaf [register_leaves [[$block findBTerm clk] getNet]] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
    }
}

proc mean_pin_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

set chosen ""
foreach net [nets_above $nearest] {
    [$branch findITerm A] connect $net
    estimate_parasitics -placement
    set offset [expr {[mean_pin_arrival $sram_pins] - $register_mean}]
    if {$chosen eq "" || abs($offset) < abs($chosen_offset)} {
        set chosen $net
        set chosen_offset $offset
    }
    [$branch findITerm A] disconnect
}
[$branch findITerm A] connect $chosen
puts [format "SRAM clock branch from %s, %+.1f ps from the register mean of %.1f ps" \
    [$chosen getName] $chosen_offset $register_mean]

estimate_parasitics -placement
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Constraints with the built tree
# -----------------------------------------------------------------------------
# Port delays now count from the mean arrival at the registers, so the SDC
# is read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

source flow/common/summary.tcl
write_slack_summary $out_dir/cts_summary_before_repair.rpt tree
puts [exec cat $out_dir/cts_summary_before_repair.rpt]

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
# Hold keeps 10 ps for the difference between these estimates and
# extracted parasitics, and for flat timing at the top. A 20 ps margin put
# a buffer on nearly every scan hop (4,980 in all).
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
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
report_clock_skew -setup -scenes slow >> $report_file
report_tns -max >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -scenes slow -format full_clock_expanded >> $report_file
report_checks -path_delay min -scenes fast -format full_clock_expanded >> $report_file
