# =============================================================================
# eco/insert.tcl : slice fence cones into the routed 1.0 top
# =============================================================================
# START is 1.0's final top, PATCH the cone list of eco/cone_patch.py, SINKS
# the flat clock arrivals of the 1.0 clock-balance stage. Writes OUT_DIR/
# 5_1_insert.odb with the new cells placed and connected but not routed,
# and the list of nets to route.

source flow/common/libraries.tcl
set_thread_count $::env(THREADS)
set out_dir $::env(OUT_DIR)

read_db $::env(START)
source $::env(PATCH)
set db    [ord::get_db]
set block [ord::get_db_block]
set tech_dbu [$block getDefUnits]

# -----------------------------------------------------------------------------
# Snapshot
# -----------------------------------------------------------------------------
# Pins of every signal net before the change, so that the nets to route are
# exactly those whose pins changed, and the instances that existed.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}
set start_insts [dict create]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [$inst getPlacementStatus]
}

# -----------------------------------------------------------------------------
# References
# -----------------------------------------------------------------------------
# Registers keep their synthesized names up to the '$_' suffix of the
# cell type, which differs between the two netlists.
# The database keeps brackets in instance names escaped.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

set register_by_base [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first {$_} $name] > 0} {
        dict set register_by_base [lindex [split $name "\$"] 0] $inst
    }
}

proc find_register {name} {
    global register_by_base block
    if {[dict exists $register_by_base $name]} {
        return [dict get $register_by_base $name]
    }
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: register $name is not in the start database"
    }
    return $inst
}

proc net_of {reference} {
    global block
    lassign $reference kind first second
    switch -- $kind {
        n {
            set net [$block findNet [db_name $first]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [db_name $first]]
            }
        }
        q {
            set net [[[find_register $first] findITerm $second] getNet]
        }
        p {
            set net [[$block findBTerm $first] getNet]
        }
        b - g {
            set inst [$block findInst [db_name $first]]
            if {$inst eq "NULL"} {
                error "eco: $first is not in the start database"
            }
            set net [[$inst findITerm $second] getNet]
        }
        default {
            error "eco: no rule for the reference $reference"
        }
    }
    if {$net eq "NULL"} {
        error "eco: $reference has no net in the start database"
    }
    return $net
}

proc connect {inst pin reference} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        lappend ::orphan_nets [[$iterm getNet] getName]
        $iterm disconnect
    }
    $iterm connect [net_of $reference]
}

# -----------------------------------------------------------------------------
# New cells
# -----------------------------------------------------------------------------
# Gates take the patched netlist's cell types. The new registers become the
# scan flop that every register of the top is, stitched further down.
set orphan_nets {}
set new_insts {}
foreach gate $eco_gates {
    lassign $gate name master_name pins
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    foreach {pin reference} $pins {
        connect $inst $pin $reference
    }
    lappend new_insts $inst
}

set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set new_registers {}
foreach register $eco_registers {
    lassign $register name master_name pins
    set inst [odb::dbInst_create $block $scan_master [db_name $name]]
    foreach {pin reference} $pins {
        if {$pin ne "CLK"} {
            connect $inst $pin $reference
        }
    }
    lappend new_insts $inst
    lappend new_registers $inst
}

foreach endpoint $eco_endpoints {
    lassign $endpoint kind name pin reference
    switch -- $kind {
        register { connect [find_register $name] $pin $reference }
        block    { connect [$block findInst [db_name $name]] $pin $reference }
        default  { error "eco: the change reaches $kind $name, which this script does not patch" }
    }
}
puts "eco: [llength $eco_gates] gates and [llength $new_registers] registers added, [llength $eco_endpoints] endpoints reconnected"

# -----------------------------------------------------------------------------
# Gates left without a load
# -----------------------------------------------------------------------------
# Only start cells whose every output lost its last load are removed, again
# until none is left; registers, macros, tree buffers and cells without an
# output stay.
proc unloaded {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            return 0
        }
    }
    return [expr {$outputs > 0}]
}

set removed {}
set work $orphan_nets
while {[llength $work] > 0} {
    set work [lassign $work net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![dict exists $start_insts [$inst getName]] || [$master isBlock]
            || [regexp {^(SDF|DFF|ICG|TAP|FILLER|DECAP)} [$master getName]] || ![unloaded $inst]} {
            continue
        }
        lappend removed [list [$inst getName] [$master getName]]
        foreach input [$inst getITerms] {
            set input_net [$input getNet]
            if {$input_net ne "NULL" && ![$input_net isSpecial]} {
                lappend work [$input_net getName]
                $input disconnect
            }
        }
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $removed] start cells removed, left without a load"
set handle [open $out_dir/eco_removed.txt w]
foreach item $removed {
    puts $handle [join $item "  "]
}
close $handle

# -----------------------------------------------------------------------------
# Places
# -----------------------------------------------------------------------------
# Each new cell starts at the mean of the cells it connects to, with the
# start cells fixed, in a few rounds so that the new cells settle among
# themselves.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core [$block getCoreArea]
set place [dict create]
foreach inst $new_insts {
    dict set place [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}

proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend found [$other getInst]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend found [list port $bterm]
        }
    }
    return $found
}

proc location_of {object} {
    global place
    if {[lindex $object 0] eq "port"} {
        set box [[lindex $object 1] getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    if {[dict exists $place [$object getName]]} {
        return [dict get $place [$object getName]]
    }
    if {[[$object getMaster] isBlock]} {
        return {}
    }
    return [center $object]
}

for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_insts {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach other [neighbours $inst] {
            set point [location_of $other]
            if {$point ne {}} {
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
                incr count
            }
        }
        if {$count > 0} {
            dict set place [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

# -----------------------------------------------------------------------------
# Repeaters
# -----------------------------------------------------------------------------
# A new net whose loads lie more than REACH from its driver gets a chain of
# buffers every REACH towards each group of far loads, the last buffer
# driving the group. The fence bits run up to 500 um to the slices' enable
# registers.
set reach [expr {150 * $tech_dbu}]
set repeater_master [$db findMaster BUFx4_ASAP7_75t_L]
set repeater_count 0

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc add_repeater {net_from point} {
    global block repeater_master repeater_count place new_insts
    set name eco1_repeater_$repeater_count
    incr repeater_count
    set inst [odb::dbInst_create $block $repeater_master $name]
    [$inst findITerm A] connect $net_from
    set net_to [odb::dbNet_create $block ${name}_net]
    [$inst findITerm Y] connect $net_to
    dict set place $name $point
    lappend new_insts $inst
    return $net_to
}

set new_nets {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [lsearch -exact $new_nets $net] < 0} {
            lappend new_nets $net
        }
    }
}
foreach net $new_nets {
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [location_of [$iterm getInst]]
        } else {
            lappend loads $iterm
        }
    }
    set far {}
    foreach iterm $loads {
        if {[distance $driver [location_of [$iterm getInst]]] > $reach} {
            lappend far $iterm
        }
    }
    while {[llength $far] > 0} {
        set seed [location_of [[lindex $far 0] getInst]]
        set group {}
        set rest {}
        foreach iterm $far {
            if {[distance $seed [location_of [$iterm getInst]]] <= $reach} {
                lappend group $iterm
            } else {
                lappend rest $iterm
            }
        }
        set far $rest
        set steps [expr {int(ceil(double([distance $driver $seed]) / $reach)) - 1}]
        set steps [expr {max($steps, 1)}]
        set source $net
        for {set step 1} {$step <= $steps} {incr step} {
            set fraction [expr {double($step) / ($steps + 1)}]
            set point [list [expr {int([lindex $driver 0] + $fraction * ([lindex $seed 0] - [lindex $driver 0]))}] \
                            [expr {int([lindex $driver 1] + $fraction * ([lindex $seed 1] - [lindex $driver 1]))}]]
            set source [add_repeater $source $point]
        }
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $source
        }
    }
}
puts "eco: $repeater_count repeaters added"

# -----------------------------------------------------------------------------
# Legal places
# -----------------------------------------------------------------------------
# Fillers give way only in a window around each new cell, and only on sites
# that no held wire on M1 or M2, nor a via onto them, crosses within 50 nm,
# because the router holds those wires fixed and cannot reach a pin under
# them. The window's gaps are filled again afterwards under a prefix of
# their own.
source eco/wire_shapes.tcl
set window_x [expr {6 * $tech_dbu}]
set row_height 270
set windows [dict create]
foreach inst $new_insts {
    lassign [dict get $place [$inst getName]] x y
    set row [expr {($y - [$core yMin]) / $row_height}]
    for {set near [expr {$row - 2}]} {$near <= $row + 2} {incr near} {
        dict lappend windows $near [list [expr {$x - $window_x}] [expr {$x + $window_x}]]
    }
}

proc rows_of {y1 y2} {
    global core row_height
    set first [expr {($y1 - [$core yMin]) / $row_height}]
    set last  [expr {($y2 - [$core yMin] - 1) / $row_height}]
    set rows {}
    for {set row $first} {$row <= $last} {incr row} {
        lappend rows $row
    }
    return $rows
}

set clearance 50
set blocked [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    foreach shape [wire_shapes $wire] {
        if {[llength $shape] == 3} {
            lassign $shape name x y
            if {![regexp {^VIA(12|23)} $name]} {
                continue
            }
            set box [list [expr {$x - 40}] [expr {$y - 40}] [expr {$x + 40}] [expr {$y + 40}]]
        } else {
            lassign $shape layer x1 y1 x2 y2
            if {$layer ni {M1 M2}} {
                continue
            }
            set box [list $x1 $y1 $x2 $y2]
        }
        lassign $box x1 y1 x2 y2
        foreach row [rows_of [expr {$y1 - $clearance}] [expr {$y2 + $clearance}]] {
            if {[dict exists $windows $row]} {
                dict lappend blocked $row [list [expr {$x1 - $clearance}] [expr {$x2 + $clearance}]]
            }
        }
    }
}

proc inside_any {intervals x1 x2} {
    foreach interval $intervals {
        lassign $interval low high
        if {$x2 > $low && $x1 < $high} {
            return 1
        }
    }
    return 0
}

set fillers_removed {}
set free [dict create]
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set row [expr {([$box yMin] - [$core yMin]) / $row_height}]
    if {![dict exists $windows $row] || ![inside_any [dict get $windows $row] [$box xMin] [$box xMax]]} {
        continue
    }
    if {[dict exists $blocked $row] && [inside_any [dict get $blocked $row] [$box xMin] [$box xMax]]} {
        continue
    }
    lappend fillers_removed [$inst getName]
    dict lappend free $row [list [$box xMin] [$box xMax]]
    odb::dbInst_destroy $inst
}
puts "eco: [llength $fillers_removed] fillers removed under the new cells' windows"

# Each new cell, largest first, takes the free run of sites nearest to its
# place; the start cells never move.
set runs [dict create]
dict for {row intervals} $free {
    set merged {}
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval low high
        if {[llength $merged] && [lindex $merged end 1] >= $low} {
            lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
        } else {
            lappend merged [list $low $high]
        }
    }
    dict set runs $row $merged
}
set row_objects [dict create]
foreach row_object [$block getRows] {
    dict set row_objects [expr {([[$row_object getBBox] yMin] - [$core yMin]) / $row_height}] $row_object
}

set order [lsort -integer -decreasing -index 1 [lmap inst $new_insts {list $inst [[$inst getMaster] getWidth]}]]
foreach item $order {
    set inst [lindex $item 0]
    set width [lindex $item 1]
    lassign [dict get $place [$inst getName]] target_x target_y
    set best {}
    dict for {row intervals} $runs {
        set row_y [expr {[$core yMin] + $row * $row_height}]
        set index 0
        foreach interval $intervals {
            lassign $interval low high
            if {$high - $low >= $width} {
                set x [expr {min(max($target_x - $width / 2, $low), $high - $width)}]
                set x [expr {$low + (($x - $low) / 54) * 54}]
                set cost [expr {abs($x + $width / 2 - $target_x) + abs($row_y + $row_height / 2 - $target_y)}]
                if {$best eq {} || $cost < [lindex $best 0]} {
                    set best [list $cost $row $index $x]
                }
            }
            incr index
        }
    }
    if {$best eq {}} {
        error "eco: no free run of sites for [$inst getName]"
    }
    lassign $best cost row index x
    set row_object [dict get $row_objects $row]
    $inst setOrient [$row_object getOrient]
    $inst setLocation $x [[$row_object getBBox] yMin]
    $inst setPlacementStatus PLACED
    lassign [lindex [dict get $runs $row] $index] low high
    set pieces {}
    if {$x - $low > 0} {
        lappend pieces [list $low $x]
    }
    if {$high - ($x + $width) > 0} {
        lappend pieces [list [expr {$x + $width}] $high]
    }
    dict set runs $row [lreplace [dict get $runs $row] $index $index {*}$pieces]
}

foreach inst $new_insts {
    set box [$inst getBBox]
    set row [expr {([$box yMin] - [$core yMin]) / $row_height}]
    if {[dict exists $blocked $row] && [inside_any [dict get $blocked $row] [$box xMin] [$box xMax]]} {
        error "eco: [$inst getName] was placed under a held wire"
    }
}

set fill_cells {}
foreach flavour $vt_flavours {
    set tag [dict get $vt_suffix $flavour]
    lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement -prefix ECO1_FILLER_ $fill_cells
global_connect
check_placement -verbose

set handle [open $out_dir/eco_fillers_removed.txt w]
puts $handle [join $fillers_removed "\n"]
close $handle

# -----------------------------------------------------------------------------
# Clock leaves
# -----------------------------------------------------------------------------
# Each new register hangs on the nearest leaf of the core register tree
# whose latest flat arrival at SS leaves CLOCK_ROOM ps below the latest sink
# of the whole block, at most two new registers on a leaf, because every
# added sink arrives the leaf's others later.
set clock_room 20.0
set leaf_latest [dict create]
set block_latest 0.0
set handle [open $::env(SINKS)]
while {[gets $handle line] >= 0} {
    lassign $line pin early late chain
    set block_latest [expr {max($block_latest, $late)}]
    set leaf [lindex [split $chain ","] 0]
    if {[string match clkbuf_leaf_*_clk_regs $leaf]} {
        dict set leaf_latest $leaf [expr {max($late, [expr {[dict exists $leaf_latest $leaf] ? [dict get $leaf_latest $leaf] : 0.0}])}]
    }
}
close $handle

set leaf_use [dict create]
set clock_choice {}
foreach inst $new_registers {
    set here [center $inst]
    set best {}
    set best_distance 0
    dict for {leaf latest} $leaf_latest {
        if {$latest > $block_latest - $clock_room} {
            continue
        }
        if {[dict exists $leaf_use $leaf] && [dict get $leaf_use $leaf] >= 2} {
            continue
        }
        set buffer [$block findInst $leaf]
        set sinks {}
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend sinks [center [$iterm getInst]]
            }
        }
        if {[llength $sinks] == 0} {
            continue
        }
        set gap [tcl::mathfunc::min {*}[lmap point $sinks {distance $point $here}]]
        if {$best eq {} || $gap < $best_distance} {
            set best $leaf
            set best_distance $gap
        }
    }
    if {$best eq {}} {
        error "eco: no clock leaf with room for [$inst getName]"
    }
    dict incr leaf_use $best
    [$inst findITerm CLK] connect [[[$block findInst $best] findITerm Y] getNet]
    lappend clock_choice [list [$inst getName] $best [dict get $leaf_latest $best] [expr {$best_distance / double($tech_dbu)}]]
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# A new register enters the core chain just ahead of the nearest chained
# register of the top, taking its scan input and enable, so that a chain
# grows by one for each register that it takes.
set chained {}
set handle [open $::env(SCAN_ORDER)]
gets $handle
while {[gets $handle line] >= 0} {
    lassign $line chain position element
    if {$chain < 16 && [string first / $element] < 0} {
        lappend chained [list $element $chain]
    }
}
close $handle

set scan_choice {}
foreach inst $new_registers {
    set here [center $inst]
    set best {}
    foreach item $chained {
        set other [$block findInst [lindex $item 0]]
        if {$other eq "NULL"} {
            continue
        }
        set gap [distance [center $other] $here]
        if {$best eq {} || $gap < [lindex $best 1]} {
            set best [list $other $gap [lindex $item 1]]
        }
    }
    lassign $best next gap chain
    set scan_in [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$inst findITerm SI] connect $scan_in
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    [$next findITerm SI] connect [[$inst findITerm QN] getNet]
    lappend scan_choice [list [$inst getName] $chain [$next getName] [expr {$gap / double($tech_dbu)}]]
}

set handle [open $out_dir/eco_sinks.txt w]
puts $handle "register  leaf  leaf_latest_late_ps  distance_um"
foreach item $clock_choice {
    puts $handle [join $item "  "]
}
puts $handle "register  chain  ahead_of  distance_um"
foreach item $scan_choice {
    puts $handle [join $item "  "]
}
close $handle

# -----------------------------------------------------------------------------
# Nets to route
# -----------------------------------------------------------------------------
set route_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        lappend route_nets $name
    }
}
set handle [open $out_dir/eco_route_nets.txt w]
puts $handle [join [lsort $route_nets] "\n"]
close $handle

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]] && ![string match ECO1_FILLER_* [$inst getName]]} {
        incr added
    }
}
puts "eco: $added cells added, [llength $removed] removed, [llength $route_nets] nets to route"
write_db $out_dir/5_1_insert.odb
