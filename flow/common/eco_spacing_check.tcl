# =============================================================================
# eco_spacing_check.tcl : design rules around the ECO's routed nets
# =============================================================================
# The scratch router takes held nets as special wires and does not keep
# corner spacing to them, so the routed database is checked again by the
# router's own rule check around the routed nets. ECO_DB is the routed
# database, ECO_NETS the routed nets, ECO_MARKERS the report of counted
# markers and ECO_MARKED the nets that they name.

source [file join [file dirname [info script]] wire_shapes.tcl]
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
# markers between held nets alone, which the routed level does not have.
set markers 0
set counted [open $::env(ECO_MARKERS) w]
set marker_nets [dict create]
foreach marker [read_markers $::env(ECO_MARKERS).all] {
    lassign $marker type sources x0 y0 x1 y1 layer
    set nets {}
    set ours 0
    foreach source [regexp -all -inline {\S+} $sources] {
        if {![string match net:* $source]} {
            continue
        }
        set net [find_net $block [string range $source 4 end]]
        if {$net eq "NULL"} {
            error "eco_spacing_check: marker names $source, which is not in the design"
        }
        lappend nets [$net getName]
        if {[dict exists $routed [$net getName]]} {
            set ours 1
        }
    }
    if {!$ours} {
        continue
    }
    incr markers
    puts $counted "violation type: $type\n    srcs: $sources\n    bbox = ($x0, $y0) - ($x1, $y1) on Layer $layer"
    foreach name $nets {
        if {![[$block findNet $name] isSpecial]} {
            dict set marker_nets $name 1
        }
    }
}
close $counted

set channel [open $::env(ECO_MARKED) w]
puts -nonewline $channel [join [lsort [dict keys $marker_nets]] "\n"]
close $channel
puts "spacing_markers $markers"
