# =============================================================================
# route_scratch.tcl : routes listed nets around held special wires
# =============================================================================
# Started by eco/route_changed.tcl, which passes ECO_SCRATCH_DEF, ECO_NETS,
# ECO_KEEP, ECO_WIRES, ECO_DRC, THREADS and the layer and view settings.
# ECO_NETS names the nets to route, whose wires are gone from the DEF.
# ECO_KEEP names routed nets that stay regular with their wires, so that
# the router keeps every rule to them, corner spacing among them, and may
# move them where a rule needs it.

source flow/common/libraries.tcl
source [file join [file dirname [info script]] wire_shapes.tcl]
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Design from the DEF
# -----------------------------------------------------------------------------
# The DEF is read rather than the database: held nets made special in a
# session read from the .odb crash it.
read_lef $tech_lef
foreach lef $cell_lef {
    read_lef $lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(ECO_SCRATCH_DEF)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# Clock nets are found by the timer, and only then does the global router
# keep inner clock nets on the clock layers.
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
    source flow/common/corners.tcl
    read_liberty -corner slow $::env(SLICE_LIB_SS)
    read_liberty -corner fast $::env(SLICE_LIB_FF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
} else {
    puts "route_scratch: no SDC, clock nets take the signal layers"
}

# -----------------------------------------------------------------------------
# Listed nets
# -----------------------------------------------------------------------------
set listed [dict create]
set channel [open $::env(ECO_NETS)]
foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if {$name ne "" && ![string match "#*" $name]} {
        dict set listed $name 1
    }
}
close $channel
set kept [dict create]
if {[info exists ::env(ECO_KEEP)] && $::env(ECO_KEEP) ne ""} {
    set channel [open $::env(ECO_KEEP)]
    foreach line [split [read $channel] "\n"] {
        set name [string trim $line]
        if {$name ne "" && ![string match "#*" $name] && ![dict exists $listed $name]} {
            dict set kept $name 1
        }
    }
    close $channel
}
puts "route_scratch: [dict size $listed] nets to route, [dict size $kept] routed nets kept regular"

# -----------------------------------------------------------------------------
# Held nets as special wires
# -----------------------------------------------------------------------------
# Every other signal net becomes special with its shapes as special boxes,
# which both routers take as fixed. The wire type is ROUTED: FIXED regular
# wires stall the detailed router.
set held 0
set held_shapes 0
set layers [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $listed [$net getName]] ||
            [dict exists $kept [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape [wire_shapes $wire] {
            if {[llength $shape] == 3} {
                lassign $shape via_name x y
                set via [via_named $tech $block $via_name]
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                lassign $shape layer_name x1 y1 x2 y2
                if {![dict exists $layers $layer_name]} {
                    dict set layers $layer_name [$tech findLayer $layer_name]
                }
                odb::dbSBox_create $swire [dict get $layers $layer_name] $x1 $y1 $x2 $y2 NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "route_scratch: $held nets held as special wires, $held_shapes shapes"

# -----------------------------------------------------------------------------
# Global and detailed route
# -----------------------------------------------------------------------------
# The global router skips a net that has a wire, and the detailed router
# needs a guide for each regular net, so the kept nets' wires are saved,
# taken off for the global route and put back exactly before the detailed
# route.
set saved [dict create]
set kept_before [dict create]
dict for {name -} $kept {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        error "route_scratch: kept net $name is not a regular net of the DEF"
    }
    dict set kept_before $name [net_signature $net]
    if {[$net getWire] ne "NULL"} {
        dict set saved $name [wire_operations $net]
        odb::dbWire_destroy [$net getWire]
    }
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25
global_route -verbose
dict for {name operations} $saved {
    encode_wire $tech $block [$block findNet $name] $operations
}
dict for {name signature} $kept_before {
    if {[net_signature [$block findNet $name]] ne $signature} {
        error "route_scratch: kept net $name was not put back as it was"
    }
}

# A marker against a held wire cannot be cleared by more passes, and the
# rule check's next round routes that wire too, so the passes stop at 24.
detailed_route \
    -output_drc $::env(ECO_DRC) \
    -drc_report_iter_step 5 \
    -droute_end_iter 24 \
    -verbose 1

# -----------------------------------------------------------------------------
# Routed wires
# -----------------------------------------------------------------------------
# One line an operation, by layer, via and rule name, so that the wires
# can be rebuilt in the patched database. Junction values are the
# decoder's ids of earlier points and vias.
set channel [open $::env(ECO_WIRES) w]
foreach name [concat [dict keys $listed] [dict keys $kept]] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        continue
    }
    # A kept net that the router left as it was is not written.
    if {[dict exists $kept_before $name] && [net_signature $net] eq [dict get $kept_before $name]} {
        continue
    }
    puts $channel [list net $name]
    foreach operation [wire_operations $net] {
        puts $channel $operation
    }
}
close $channel

# Shapes of the routed nets, which the patched database must match
set signatures [dict create]
foreach name [concat [dict keys $listed] [dict keys $kept]] {
    dict set signatures $name [net_signature [$block findNet $name]]
}
write_signatures $signatures $::env(ECO_WIRES).sig
