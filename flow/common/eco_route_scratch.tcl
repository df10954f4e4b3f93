# =============================================================================
# eco_route_scratch.tcl : routes listed nets around held special wires
# =============================================================================
# Started by eco_route_nets.tcl, which passes ECO_SCRATCH_DEF, ECO_WIRES
# and ECO_DRC beside ECO_NETS, THREADS and the level's layers and views.
# The listed nets' wires are gone from the DEF.

source flow/common/libraries.tcl
source [file join [file dirname [info script]] wire_shapes.tcl]
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Design from the DEF
# -----------------------------------------------------------------------------
# The DEF is read rather than the database: held nets made special in a
# session read from the .odb crash it.
read_lef $tech_lef
foreach lef [concat $cell_lef $macro_lef] {
    read_lef $lef
}
if {[info exists ::env(SLICE_LEF)]} {
    read_lef $::env(SLICE_LEF)
}
read_def $::env(ECO_SCRATCH_DEF)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# Clock nets are found by the timer, and only then does the global router
# keep inner clock nets on the clock layers.
source flow/common/corners.tcl
if {[info exists ::env(SLICE_LIB_SS)]} {
    read_liberty -corner slow $::env(SLICE_LIB_SS)
    read_liberty -corner fast $::env(SLICE_LIB_FF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Listed nets
# -----------------------------------------------------------------------------
set listed [read_names $::env(ECO_NETS)]
puts "eco_route_scratch: [dict size $listed] nets to route"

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
    if {[$net isSpecial] || [dict exists $listed [$net getName]]} {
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
puts "eco_route_scratch: $held nets held as special wires, $held_shapes shapes"

# -----------------------------------------------------------------------------
# Global and detailed route
# -----------------------------------------------------------------------------
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25
global_route -verbose

# A marker against a held wire cannot be cleared by more passes, and the
# next round routes that wire too, so the passes stop at 24.
detailed_route \
    -output_drc $::env(ECO_DRC) \
    -drc_report_iter_step 5 \
    -droute_end_iter 24 \
    -verbose 1

# -----------------------------------------------------------------------------
# Routed wires
# -----------------------------------------------------------------------------
# One line an operation, by layer, via and rule name, so that the wires
# can be rebuilt in the repaired database. Junction values are the
# decoder's ids of earlier points and vias.
set channel [open $::env(ECO_WIRES) w]
dict for {name -} $listed {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        continue
    }
    puts $channel [list net $name]
    foreach operation [wire_operations $net] {
        puts $channel $operation
    }
}
close $channel

# Shapes of the routed nets, which the repaired database must match
set signatures [dict create]
dict for {name -} $listed {
    dict set signatures $name [net_signature [$block findNet $name]]
}
write_signatures $signatures $::env(ECO_WIRES).sig
