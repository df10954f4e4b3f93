# =============================================================================
# spacing_check.tcl : design rules around the ECO's routed nets
# =============================================================================
# The scratch router takes held nets as special wires and does not keep
# corner spacing to them, so the routed database is checked again by the
# router's own rule check around the routed nets. ECO_DB is the routed
# database, ECO_NETS the routed nets, ECO_MARKERS the report. ECO_NEAR, if
# set, receives the regular nets with a wire within ECO_NEAR_UM (default
# 1 um) of a counted marker, the nets that the marker names among them,
# leaving out clock nets that no marker names.

source eco/wire_shapes.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Neighbourhood
# -----------------------------------------------------------------------------
# The routed nets' shapes mark squares of 5 um and the squares around
# them. The check loads the whole design, which takes about 16 GB on the
# top, so everything outside the marked squares is dropped from the
# session first; the database is not written.
set cell [expr {5 * [$block getDbUnitsPerMicron]}]
set marked [dict create]
proc mark {x0 y0 x1 y1} {
    global cell marked
    for {set i [expr {$x0 / $cell - 1}]} {$i <= $x1 / $cell + 1} {incr i} {
        for {set j [expr {$y0 / $cell - 1}]} {$j <= $y1 / $cell + 1} {incr j} {
            dict set marked $i,$j 1
        }
    }
}
proc touches {x0 y0 x1 y1} {
    global cell marked
    for {set i [expr {$x0 / $cell}]} {$i <= $x1 / $cell} {incr i} {
        for {set j [expr {$y0 / $cell}]} {$j <= $y1 / $cell} {incr j} {
            if {[dict exists $marked $i,$j]} {
                return 1
            }
        }
    }
    return 0
}

set routed [read_names $::env(ECO_NETS)]
dict for {name -} $routed {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [wire_shapes $wire] {
        mark {*}[shape_box $shape]
    }
}
puts "spacing_check: [dict size $marked] squares of 5 um around [dict size $routed] nets"

foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![touches [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![touches [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                    odb::dbSBox_destroy $box
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $routed [$net getName]]} {
        continue
    }
    set near 0
    foreach shape [wire_shapes $wire] {
        if {[touches {*}[shape_box $shape]]} {
            set near 1
            break
        }
    }
    if {!$near} {
        odb::dbWire_destroy $wire
    }
}

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
set die [$block getDieArea]
drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    -output_file $::env(ECO_MARKERS).all -marker_name eco_check

# Only markers on a routed net count. The dropped surroundings leave
# markers between held nets alone, which the 1.0 top does not have. The
# held nets that a counted marker names are written to ECO_NEIGHBOURS, and
# all its nets to ECO_MARKED.
set channel [open $::env(ECO_MARKERS).all]
set text [read $channel]
close $channel
set markers 0
set marker_boxes {}
set counted [open $::env(ECO_MARKERS) w]
set neighbours [dict create]
set marker_nets [dict create]
foreach {all type sources x0 y0 x1 y1 layer} [regexp -all -inline \
        {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    set ours 0
    foreach source $sources {
        set name [string range $source 4 end]
        if {[string match net:* $source] && ([dict exists $routed $name]
                || [dict exists $routed [string map {[ \\[ ] \\]} $name]])} {
            set ours 1
        }
    }
    if {!$ours} {
        continue
    }
    incr markers
    lappend marker_boxes [list $x0 $y0 $x1 $y1]
    puts $counted $all
    foreach source $sources {
        if {![string match net:* $source]} {
            continue
        }
        set name [string range $source 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        }
        if {$net eq "NULL"} {
            error "spacing_check: marker names $name, which is not in the design"
        }
        dict set marker_nets [$net getName] 1
        if {![dict exists $routed [$net getName]]} {
            dict set neighbours [$net getName] 1
        }
    }
}
close $counted

# -----------------------------------------------------------------------------
# Nets near the counted markers
# -----------------------------------------------------------------------------
set near [dict merge {} $marker_nets]
if {[info exists ::env(ECO_NEAR)]} {
    set units [$block getDbUnitsPerMicron]
    set near_um 1.0
    if {[info exists ::env(ECO_NEAR_UM)]} {
        set near_um $::env(ECO_NEAR_UM)
    }
    set reach [expr {round($near_um * $units)}]
    set windows {}
    foreach box $marker_boxes {
        lassign $box x0 y0 x1 y1
        lappend windows [list [expr {round($x0 * $units) - $reach}] [expr {round($y0 * $units) - $reach}] \
            [expr {round($x1 * $units) + $reach}] [expr {round($y1 * $units) + $reach}]]
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || [dict exists $near $name] || [$net getWire] eq "NULL"} {
            continue
        }
        if {[$net getSigType] eq "CLOCK" || [string match clknet_* $name]} {
            continue
        }
        set hit 0
        foreach shape [wire_shapes [$net getWire]] {
            lassign [shape_box $shape] x0 y0 x1 y1
            foreach window $windows {
                lassign $window wx0 wy0 wx1 wy1
                if {$x0 <= $wx1 && $x1 >= $wx0 && $y0 <= $wy1 && $y1 >= $wy0} {
                    set hit 1
                    break
                }
            }
            if {$hit} {
                break
            }
        }
        if {$hit} {
            dict set near $name 1
        }
    }
    puts "spacing_near [dict size $near] nets within [expr {double($reach) / $units}] um of $markers markers"
}
foreach {variable names} [list ECO_NEIGHBOURS $neighbours ECO_MARKED $marker_nets ECO_NEAR $near] {
    if {[info exists ::env($variable)]} {
        set channel [open $::env($variable) w]
        puts -nonewline $channel [join [lsort [dict keys $names]] "\n"]
        close $channel
    }
}
puts "spacing_markers $markers"
