# =============================================================================
# spacing_check.tcl : design rules around the ECO's routed nets
# =============================================================================
# The scratch router takes held nets as special wires and does not keep
# corner spacing to them, so the routed database is checked again by the
# router's own rule check around the routed nets. ECO_DB is the routed
# database, ECO_NETS the routed nets, ECO_MARKERS the report.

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

set routed [dict create]
set channel [open $::env(ECO_NETS)]
foreach name [split [read $channel] "\n"] {
    set name [string trim $name]
    if {$name ne ""} {
        dict set routed $name 1
    }
}
close $channel
dict for {name -} $routed {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [wire_shapes $wire] {
        if {[llength $shape] == 3} {
            lassign $shape via x y
            mark $x $y $x $y
        } else {
            lassign $shape layer x0 y0 x1 y1
            mark $x0 $y0 $x1 $y1
        }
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
        if {[llength $shape] == 3} {
            lassign $shape via x0 y0
            set x1 $x0
            set y1 $y0
        } else {
            lassign $shape layer x0 y0 x1 y1
        }
        if {[touches $x0 $y0 $x1 $y1]} {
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
foreach {variable names} [list ECO_NEIGHBOURS $neighbours ECO_MARKED $marker_nets] {
    if {[info exists ::env($variable)]} {
        set channel [open $::env($variable) w]
        puts -nonewline $channel [join [lsort [dict keys $names]] "\n"]
        close $channel
    }
}
puts "spacing_markers $markers"
