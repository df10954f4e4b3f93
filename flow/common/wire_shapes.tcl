# =============================================================================
# wire_shapes.tcl : shapes, signatures and markers of routed nets
# =============================================================================

# -----------------------------------------------------------------------------
# Shapes of a wire
# -----------------------------------------------------------------------------
# Each shape is {layer x1 y1 x2 y2} for a segment or patch and {via x y} for
# a via. The path iterator leaves out RECT patches, and the decoder's
# getRect cannot be called from Tcl, so patches are read from the raw
# opcodes (14, then three operands) and placed at the decoder's last point.
proc wire_shapes {wire} {
    set shapes {}
    set iterator [odb::dbWirePathItr]
    set path     [odb::dbWirePath]
    set item     [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                set point [$item cget -point]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list [$via getName] [$point getX] [$point getY]]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }

    set patches [wire_patches $wire]
    if {[llength $patches]} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set x 0
        set y 0
        set index 0
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint] x y
            } elseif {$op == $odb::dbWireDecoder_RECT} {
                lassign [lindex $patches $index] dx1 dy1 dx2 dy2
                incr index
                lappend shapes [list [[$decoder getLayer] getName] \
                    [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
            }
        }
    }
    return $shapes
}

proc wire_patches {wire} {
    set patches {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        if {([$wire getOpcode $i] & 31) == 14} {
            lappend patches [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
        }
    }
    return $patches
}

# Bounding box {x0 y0 x1 y1} of a shape; a via counts as its point
proc shape_box {shape} {
    if {[llength $shape] == 3} {
        lassign $shape via x y
        return [list $x $y $x $y]
    }
    return [lrange $shape 1 4]
}

# Names in a file, one a line, as a dictionary
proc read_names {file_name} {
    set names [dict create]
    set channel [open $file_name]
    foreach name [split [read $channel] "\n"] {
        set name [string trim $name]
        if {$name ne ""} {
            dict set names $name 1
        }
    }
    close $channel
    return $names
}

# A net by the name that a router report gives, which may escape the
# brackets of a bus bit or not
proc find_net {block name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name] [string map {\\[ [ \\] ]} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return NULL
}

# Marker records {type sources x0 y0 x1 y1 layer} of a router report
proc read_markers {file_name} {
    set channel [open $file_name]
    set text [read $channel]
    close $channel
    set markers {}
    foreach {all type sources x0 y0 x1 y1 layer} [regexp -all -inline \
            {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(\s*([-0-9.]+), ([-0-9.]+)\s*\) - \(\s*([-0-9.]+), ([-0-9.]+)\s*\) on Layer (\S+)} $text] {
        lappend markers [list [string trim $type] $sources $x0 $y0 $x1 $y1 $layer]
    }
    set listed [regexp -all {violation type:} $text]
    if {$listed != [llength $markers]} {
        error "read_markers: $file_name lists $listed markers, of which [llength $markers] were read"
    }
    return $markers
}

# A technology via first, then one that the block generated
proc via_named {tech block name} {
    set via [$tech findVia $name]
    if {$via eq "NULL"} {
        set via [$block findVia $name]
    }
    return $via
}

# -----------------------------------------------------------------------------
# Signatures
# -----------------------------------------------------------------------------
# One line a net: name, rule, shape count and a CRC of the sorted shapes.
# A net without wire reads "none".
proc net_signature {net} {
    set rule [$net getNonDefaultRule]
    set rule [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return "$rule none"
    }
    set shapes [lsort [wire_shapes $wire]]
    return "$rule [llength $shapes] [format %08x [zlib crc32 [join $shapes \n]]]"
}

proc block_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set signatures [$net getName] [net_signature $net]
        }
    }
    return $signatures
}

proc write_signatures {signatures file_name} {
    set channel [open $file_name w]
    dict for {name signature} $signatures {
        puts $channel [list $name $signature]
    }
    close $channel
}

proc read_signatures {file_name} {
    set signatures [dict create]
    set channel [open $file_name]
    while {[gets $channel line] >= 0} {
        dict set signatures [lindex $line 0] [lindex $line 1]
    }
    close $channel
    return $signatures
}

# -----------------------------------------------------------------------------
# Opens
# -----------------------------------------------------------------------------
# Wire shapes and pins are joined where boxes on one layer touch. Returns
# the number of pins (instance pins and ports) outside the group that holds
# the first pin, so 0 for a connected net.
proc net_open_pins {net} {
    set tech [[ord::get_db] getTech]
    set block [$net getBlock]
    set nodes {}
    foreach iterm [$net getITerms] {
        set boxes {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        lappend nodes $boxes
    }
    foreach bterm [$net getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend nodes $boxes
    }
    set pin_count [llength $nodes]
    if {$pin_count < 2} {
        return 0
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [expr {$pin_count - 1}]
    }
    foreach shape [wire_shapes $wire] {
        if {[llength $shape] == 3} {
            lassign $shape via_name x y
            set via [via_named $tech $block $via_name]
            set boxes {}
            foreach box [$via getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] \
                    [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
            lappend nodes $boxes
        } else {
            lappend nodes [list $shape]
        }
    }

    # Flood from the first pin
    set count [llength $nodes]
    set reached [lrepeat $count 0]
    lset reached 0 1
    set queue {0}
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach box_a [lindex $nodes $current] {
            lassign $box_a layer_a ax1 ay1 ax2 ay2
            for {set other 0} {$other < $count} {incr other} {
                if {[lindex $reached $other]} {
                    continue
                }
                foreach box_b [lindex $nodes $other] {
                    lassign $box_b layer_b bx1 by1 bx2 by2
                    if {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
                        lset reached $other 1
                        lappend queue $other
                        break
                    }
                }
            }
        }
    }
    set open 0
    for {set i 0} {$i < $pin_count} {incr i} {
        if {![lindex $reached $i]} {
            incr open
        }
    }
    return $open
}

# -----------------------------------------------------------------------------
# Wire operations
# -----------------------------------------------------------------------------
# One list an operation, by layer, via and rule name, so that a wire can be
# rebuilt in another session or database. Junction values are the
# decoder's ids of earlier points and vias.
proc wire_operations {net} {
    set wire [$net getWire]
    set operations {}
    set patches [wire_patches $wire]
    set patch 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $op {
            0 {
                set layer_name [[$decoder getLayer] getName]
                set line [list path $layer_name [$decoder getWireType] $layer_name]
                if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
                    $decoder next
                    lappend line [[[$decoder getRule] getNonDefaultRule] getName]
                }
                lappend operations $line
            }
            1 {
                set line [list junction [$decoder getJunctionValue] [$decoder getWireType] \
                    [[$decoder getLayer] getName]]
                if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
                    $decoder next
                    lappend line [[[$decoder getRule] getNonDefaultRule] getName]
                }
                lappend operations $line
            }
            4 {
                lappend operations [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
            }
            5 {
                lappend operations [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
            }
            6 {
                lappend operations [list via [[$decoder getVia] getName] [$decoder getJunctionId]]
            }
            7 {
                lappend operations [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
            }
            8 {
                lappend operations [list rect {*}[lindex $patches $patch]]
                incr patch
            }
            9 - 10 {}
            default {
                error "wire_operations: net [$net getName] has wire operation $op, which is not copied"
            }
        }
    }
    return $operations
}

# Builds the net's wire from wire_operations' lists. The net has no wire.
proc encode_wire {tech block net operations} {
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set ids [dict create]
    foreach line $operations {
        set fields [lassign $line op]
        switch -- $op {
            path - junction {
                lassign $fields start type layer_name rule_name
                set layer [$tech findLayer $layer_name]
                set start [expr {$op eq "path" ? $layer : [dict get $ids $start]}]
                if {$rule_name eq ""} {
                    $encoder newPath $start $type
                } else {
                    set rule [[$block findNonDefaultRule $rule_name] getLayerRule $layer]
                    $encoder newPath $start $type $rule
                }
            }
            point {
                lassign $fields x y id
                dict set ids $id [$encoder addPoint $x $y]
            }
            point_ext {
                lassign $fields x y ext id
                # With three integers the binding takes the extension
                # overload, since its unsigned property argument never
                # matches from Tcl.
                dict set ids $id [$encoder addPoint $x $y $ext]
            }
            tech_via {
                lassign $fields via_name id
                dict set ids $id [$encoder addTechVia [$tech findVia $via_name]]
            }
            via {
                lassign $fields via_name id
                set via [$block findVia $via_name]
                if {$via eq "NULL"} {
                    error "encode_wire: via $via_name is not in this database"
                }
                dict set ids $id [$encoder addVia $via]
            }
            rect {
                $encoder addRect {*}$fields
            }
            default {
                error "encode_wire: unknown operation $op"
            }
        }
    }
    $encoder end
}
