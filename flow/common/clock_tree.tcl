# =============================================================================
# clock_tree.tcl : clock net helpers and register tree balancing
# =============================================================================
# Shared by the slice and the top clock tree stages. The procedures work on
# the database and on the timer's arrivals, which the caller brings up to
# date with estimate_parasitics.

proc place_buffer {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] \
        [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc sta_pin {iterm} {
    return [get_pins "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![is_gate $inst]}]
}

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [get_property [sta_pin $iterm] arrival_max_rise]}]
    }
    return [expr {$total / [llength $iterms]}]
}

proc latest_arrival {iterms} {
    return [tcl::mathfunc::max {*}[lmap iterm $iterms {
        get_property [sta_pin $iterm] arrival_max_rise
    }]]
}

proc arrival_range {iterms} {
    set arrivals [lmap iterm $iterms {get_property [sta_pin $iterm] arrival_max_rise}]
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Register clock pins below a net, through buffers and clock gates. The tree
# builder's dummy loads, buffers that drive nothing, do not count.
proc registers_below {net} {
    set found {}
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend found $iterm
        } elseif {([is_buffer $inst] || [is_gate $inst]) && [output_of $inst] ne "NULL"} {
            lappend found {*}[registers_below [output_of $inst]]
        }
    }
    return $found
}

# Buffers below a net, through buffers only
proc tree_buffers {net} {
    set found {}
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst] && [output_of $inst] ne "NULL"} {
            lappend found $inst {*}[tree_buffers [output_of $inst]]
        }
    }
    return $found
}

# A buffer between a net and some of its loads
proc insert_delay {loads master name} {
    set net [[lindex $loads 0] getNet]
    set x_sum 0
    set y_sum 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        incr x_sum $x
        incr y_sum $y
    }
    set count [llength $loads]
    set buffer [place_buffer $master $name [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
    [$buffer findITerm A] connect $net
    set delayed [clock_net $name]
    [$buffer findITerm Y] connect $delayed
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $delayed
    }
    return $buffer
}

proc remove_delay {buffer} {
    set input  [[$buffer findITerm A] getNet]
    set output [output_of $buffer]
    foreach iterm [loads_of $output] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# Halves a list of {item x y} across its longer side until each part holds
# at most the limit
proc split_by_location {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat \
        [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_by_location [lrange $sorted $half end] $limit]]
}

# Subtrees below a net: {inputs registers subnet}, where subnet is the
# buffer's or clock gate's output, below which the subtree splits further.
# The registers on the net itself count as one subtree.
proc subtrees_of {net} {
    set subtrees {}
    set direct {}
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        set output [output_of $inst]
        if {[is_register $inst]} {
            lappend direct $iterm
        } elseif {$output eq "NULL"} {
            continue
        } elseif {[is_gate $inst] || [is_buffer $inst]} {
            set registers [registers_below $output]
            if {[llength $registers]} {
                lappend subtrees [list [list $iterm] $registers $output]
            }
        }
    }
    if {[llength $direct]} {
        lappend subtrees [list $direct $direct ""]
    }
    return $subtrees
}

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------
# The tree builder matches its register tree to the clock gates' tree with
# chains of delay buffers, and balances gated against free branches
# coarsely. Registers straight on a tree net beside buffers are a level
# short, and came 35 ps early at the top: each such group first gets a leaf
# buffer of its own. With remove_chains set, the chains come out next,
# wherever a buffer drives a single buffer close by. The tree is then balanced level by level from
# the root on delays alone: each subtree gets delay buffers ahead of it
# until its latest register is within the tolerance of the latest in the
# tree.
#
# A delay buffer that pushes its subtree more than half the tolerance past
# the latest register would raise the whole tree's insertion. It is taken
# out again, the subtree stays early, and its own parts are delayed on the
# next level instead. Trying larger buffers there shifted other subtrees
# and raised the latest register by 20 ps.
#
# The caller sets nominal derates and propagated clocks first. The delay
# buffers are named prefix_N. Returns the register arrivals before and
# after, in ps, and the numbers of cells added and removed.
proc balance_registers {root_net tolerance vt prefix remove_chains} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set delay_small [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt]
    set delay_group [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt]

    estimate_parasitics -placement
    set register_pins [registers_below $root_net]
    set before [arrival_range $register_pins]

    set leaves_added 0
    foreach buffer [tree_buffers $root_net] {
        set output [output_of $buffer]
        set registers {}
        set buffers 0
        foreach iterm [loads_of $output] {
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                lappend registers $iterm
            } elseif {([is_buffer $inst] || [is_gate $inst]) && [output_of $inst] ne "NULL"} {
                incr buffers
            }
        }
        if {[llength $registers] && $buffers} {
            insert_delay $registers $delay_group [$buffer getName]_leaf
            incr leaves_added
        }
    }
    puts "cts: $leaves_added register groups beside buffers get a leaf buffer"

    set chained 0
    foreach buffer [expr {$remove_chains ? [tree_buffers $root_net] : {}}] {
        set output [output_of $buffer]
        set loads  [loads_of $output]
        if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
            continue
        }
        lassign [$buffer getLocation] x y
        lassign [[[lindex $loads 0] getInst] getLocation] load_x load_y
        if {abs($x - $load_x) + abs($y - $load_y) < 30 * $dbu} {
            remove_delay $buffer
            incr chained
        }
    }
    puts "cts: $chained chained delay buffers removed"
    estimate_parasitics -placement

    set latest [latest_arrival $register_pins]
    puts [format "cts: %d registers from %.1f to %.1f ps before balancing" \
        [llength $register_pins] {*}[arrival_range $register_pins]]

    set delays 0
    set refused [dict create]
    set level 0
    set nets [list $root_net]
    while {[llength $nets]} {
        set subtrees {}
        foreach net $nets {
            lappend subtrees {*}[subtrees_of $net]
        }
        for {set pass 1} {$pass <= 4} {incr pass} {
            set added {}
            foreach subtree $subtrees {
                lassign $subtree inputs registers
                set key [lindex $inputs 0]
                set need [expr {$latest - [latest_arrival $registers]}]
                if {$need > $tolerance && ![dict exists $refused $key]} {
                    set master [expr {[llength $inputs] > 2 ? $delay_group : $delay_small}]
                    set buffer [insert_delay $inputs $master ${prefix}_$delays]
                    lappend added [list $buffer $key $registers]
                    incr delays
                }
            }
            if {![llength $added]} {
                break
            }
            estimate_parasitics -placement

            set removed 0
            foreach entry $added {
                lassign $entry buffer key registers
                if {[latest_arrival $registers] - $latest > $tolerance / 2} {
                    remove_delay $buffer
                    dict set refused $key 1
                    incr removed
                }
            }
            if {$removed} {
                estimate_parasitics -placement
            }
            puts "cts: level $level pass $pass, [llength $added] delay buffers, $removed taken out"
        }
        set nets {}
        foreach subtree $subtrees {
            if {[lindex $subtree 2] ne ""} {
                lappend nets [lindex $subtree 2]
            }
        }
        incr level
    }
    set after [arrival_range $register_pins]
    puts [format "cts: %d delay buffers, registers from %.1f to %.1f ps" $delays {*}$after]
    return [list $before $after [expr {$leaves_added + $delays}] $chained]
}
