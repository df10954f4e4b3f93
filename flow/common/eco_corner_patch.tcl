# =============================================================================
# eco_corner_patch.tcl : corner spacing markers cleared by line-end patches
# =============================================================================
# The rule check's corner-spacing markers lie between two line ends on
# neighbouring tracks, 0.018 um apart across the tracks and staggered by
# 0.002 to 0.008 um along them, nearer than the 0.02 um of the M2 and M3
# corner rule. The routed net's end is lengthened along its track by a
# patch, past the held end by 0.002 um, so that the two ends run side by
# side at the layer's 0.018 um spacing and no longer face corner to corner.
# Only wires of nets that the ECO routed get a patch, and a held wire is
# never changed. ECO_DB is the routed database, ECO_NETS the routed nets,
# ECO_MARKERS the rule check's report, ECO_ODB_OUT the patched database.
# Other markers, and corner markers with no routed line end on them, are
# listed and left to the next routing round, and the stage's rule check
# runs again on the result.

source [file join [file dirname [info script]] wire_shapes.tcl]
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set past  [expr {round(0.002 * $units)}]

set routed [read_names $::env(ECO_NETS)]

# Boxes of a net's wire on one layer, vias' enclosures among them
proc layer_boxes {tech block net layer_name} {
    set boxes {}
    foreach shape [wire_shapes [$net getWire]] {
        if {[llength $shape] == 3} {
            lassign $shape via_name x y
            foreach box [[via_named $tech $block $via_name] getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
                    lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
        } else {
            lassign $shape name x0 y0 x1 y1
            if {$name eq $layer_name} {
                lappend boxes [list $x0 $y0 $x1 $y1]
            }
        }
    }
    return $boxes
}

set patches [dict create]
set patched 0
set skipped {}
foreach marker [read_markers $::env(ECO_MARKERS)] {
    lassign $marker type sources x0 y0 x1 y1 layer_name
    if {$type ne "Corner Spacing"} {
        lappend skipped "$type on $layer_name at ($x0, $y0)"
        continue
    }
    set bx0 [expr {round($x0 * $units)}]
    set by0 [expr {round($y0 * $units)}]
    set bx1 [expr {round($x1 * $units)}]
    set by1 [expr {round($y1 * $units)}]
    set layer [$tech findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]

    # The routed net whose box has a corner on the marker's box and lies
    # outside it
    set done 0
    foreach source [regexp -all -inline {\S+} $sources] {
        if {$done || ![string match net:* $source]} {
            continue
        }
        set net [find_net $block [string range $source 4 end]]
        if {$net eq "NULL" || ![dict exists $routed [$net getName]]} {
            continue
        }
        foreach box [layer_boxes $tech $block $net $layer_name] {
            lassign $box sx0 sy0 sx1 sy1
            # Corner of the routed box on a corner of the marker, the box
            # beyond it on both axes
            set side_x [expr {$sx1 == $bx0 ? -1 : ($sx0 == $bx1 ? 1 : 0)}]
            set side_y [expr {$sy1 == $by0 ? -1 : ($sy0 == $by1 ? 1 : 0)}]
            if {$side_x == 0 || $side_y == 0} {
                continue
            }
            # Lengthen along the track, across the marker and 0.002 um on
            if {$vertical} {
                set patch [expr {$side_y < 0 ? [list $sx0 $sy1 $sx1 [expr {$by1 + $past}]]
                                               : [list $sx0 [expr {$by0 - $past}] $sx1 $sy0]}]
            } else {
                set patch [expr {$side_x < 0 ? [list $sx1 $sy0 [expr {$bx1 + $past}] $sy1]
                                               : [list [expr {$bx0 - $past}] $sy0 $sx0 $sy1]}]
            }
            dict lappend patches [$net getName] [list $layer_name {*}$patch]
            incr patched
            set done 1
            break
        }
    }
    if {!$done} {
        lappend skipped "$type on $layer_name at ($x0, $y0): no routed line end on the marker"
    }
}

# Each patch goes on the net's wire as a path of its own: one point at the
# patch's lower left corner and the patch as a rectangle from it.
dict for {name net_patches} $patches {
    set net [$block findNet $name]
    set operations [wire_operations $net]
    set id 1000000
    foreach patch $net_patches {
        lassign $patch layer_name px0 py0 px1 py1
        lappend operations [list path $layer_name ROUTED $layer_name] \
            [list point $px0 $py0 [incr id]] \
            [list rect 0 0 [expr {$px1 - $px0}] [expr {$py1 - $py0}]]
        puts "eco_corner_patch: $name $layer_name ([expr {double($px0) / $units}], [expr {double($py0) / $units}])\
            - ([expr {double($px1) / $units}], [expr {double($py1) / $units}])"
    }
    odb::dbWire_destroy [$net getWire]
    encode_wire $tech $block $net $operations
}
write_db $::env(ECO_ODB_OUT)
puts "corner_patches $patched on [dict size $patches] nets"
foreach line $skipped {
    puts "eco_corner_patch: left, $line"
}
