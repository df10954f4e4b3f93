# =============================================================================
# physical.tcl : abstract LEF and power-pin netlist of one level
# =============================================================================

set_thread_count $::env(THREADS)

set lef_out $::env(LEF)
file mkdir [file dirname $lef_out] [file dirname $::env(NETLIST)]

read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

# -----------------------------------------------------------------------------
# Power-pin netlist
# -----------------------------------------------------------------------------
write_verilog -include_pwr_gnd $::env(NETLIST)

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# Every layer that the level uses is blocked whole, as in the top's view of
# the slice.
write_abstract_lef -bloat_occupied_layers $lef_out

# -----------------------------------------------------------------------------
# Supply layers of the top
# -----------------------------------------------------------------------------
# The supply straps on the layers named in SUPPLY_LAYERS carry no signal, so
# their whole-layer blockages are dropped, and straps that are not pins of
# the grid already become ports of VDD and VSS. The blockages of the other
# layers are clipped to the outline, because the clock pin's shape reaches
# below it.
set supply_layers [expr {[info exists ::env(SUPPLY_LAYERS)] ? $::env(SUPPLY_LAYERS) : {}}]
if {[llength $supply_layers]} {
    proc micron {value} {
        return [format %.3f [expr {double($value) / $::dbu}]]
    }

    set ports [dict create]
    foreach net {VDD VSS} {
        set pin_layers {}
        foreach bpin [[$block findBTerm $net] getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
        set lines {}
        set added {}
        foreach layer $supply_layers {
            if {$layer in $pin_layers} continue
            lappend added $layer
            set rects {}
            foreach swire [[$block findNet $net] getSWires] {
                foreach wire [$swire getWires] {
                    if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
                    lappend rects "        RECT  [micron [$wire xMin]] [micron [$wire yMin]]\
                        [micron [$wire xMax]] [micron [$wire yMax]] ;"
                }
            }
            if {![llength $rects]} {
                error "physical: no $net strap on $layer"
            }
            lappend lines "    PORT" "      LAYER $layer ;" {*}[lsort -unique $rects] "    END"
        }
        dict set ports $net $lines
        puts "physical: $net pins on [lsort -unique $pin_layers], straps added on $added"
    }

    set die_x0 [micron [$die xMin]]
    set die_y0 [micron [$die yMin]]
    set die_x1 [micron [$die xMax]]
    set die_y1 [micron [$die yMax]]

    set channel [open $lef_out]
    set lines [split [read $channel] "\n"]
    close $channel

    set kept {}
    set in_obs 0
    set skip_layer 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
        } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            set skip_layer [expr {$layer in $supply_layers}]
            if {$skip_layer} continue
        } elseif {$in_obs && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            if {$skip_layer} continue
            set line [format "     RECT  %.3f %.3f %.3f %.3f ;" \
                [expr {max($x0, $die_x0)}] [expr {max($y0, $die_y0)}] \
                [expr {min($x1, $die_x1)}] [expr {min($y1, $die_y1)}]]
        } elseif {[regexp {^\s*END\s+(VDD|VSS)\s*$} $line -> net]} {
            lappend kept {*}[dict get $ports $net]
            dict unset ports $net
        }
        lappend kept $line
    }
    if {[dict size $ports]} {
        error "physical: no PIN [dict keys $ports] in the abstract"
    }

    set channel [open $lef_out w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
}
puts "physical: [$block getName] abstract $lef_out, netlist $::env(NETLIST)"
