# =============================================================================
# floorplan.tcl : top outline, slice placement, pins and keep-outs
# =============================================================================

source flow/common/libraries.tcl
set_thread_count $::env(THREADS)

set out_dir $::env(OUT_DIR)

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
# The slice's Liberty groups its pin bits into the buses of the netlist.
suppress_message STA 1212
read_lef $tech_lef
foreach lef $cell_lef {
    read_lef $lef
}
read_lef $::env(SLICE_LEF)
foreach file [dict get $liberty SS] {
    read_liberty $file
}
read_liberty $::env(SLICE_LIB_SS)
read_verilog $out_dir/1_synth.v
link_design sf_top

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} {
        break
    }
}
set site_w [expr {double([$site getWidth]) / $dbu}]
set row_h  [expr {double([$site getHeight]) / $dbu}]

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sf_slice"} {
        if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
            error "floorplan: slice [$inst getName] has no index in its name"
        }
        lappend slices [list $index $inst]
    }
}
set slices [lsort -integer -index 0 $slices]
if {[llength $slices] != 8} {
    error "floorplan: found [llength $slices] sf_slice instances, expected 8"
}

set slice_master [[lindex $slices 0 1] getMaster]
set slice_w [expr {double([$slice_master getWidth]) / $dbu}]
set slice_h [expr {double([$slice_master getHeight]) / $dbu}]

# Slice origins stay on the sites and on the tracks of the slice's pin
# layer, so that its pins land on the top's tracks in both orientations.
set pin_layer {}
foreach mterm [$slice_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        set pin_layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        break
    }
}
set pin_pitch [expr {double([$pin_layer getPitch]) / $dbu}]
set x_grid $site_w
while {abs($x_grid / $pin_pitch - round($x_grid / $pin_pitch)) > 1e-6} {
    set x_grid [expr {$x_grid + $site_w}]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# Two rows of four slices about the spine, pin registers in the edge strips.
set channel     12.0
set edge_strip  10.0
set spine       40.0
set side_margin  6.0

set die_w [snap [expr {4 * $slice_w + 3 * $channel + 2 * $side_margin}] $x_grid]
set die_h [snap [expr {2 * $edge_strip + 2 * $slice_h + $spine}] $row_h]

# The core stands two rows in from the die edge, so that the outer rails
# keep their vias.
set core_margin [expr {2 * $row_h}]
initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]] \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# South-row copies keep their pin edge on top, facing the spine. North-row
# copies are mirrored about the x axis so that their pin edge faces it too.
set south_y [snap $edge_strip $row_h]
set north_y [snap [expr {$edge_strip + $slice_h + $spine}] $row_h]
# The pitch is rounded down, so that no channel is wider than planned.
set pitch_x [expr {floor(($slice_w + $channel) / $x_grid + 1e-6) * $x_grid}]
set first_x [snap [expr {($die_w - 3 * $pitch_x - $slice_w) / 2}] $x_grid]
foreach entry $slices {
    lassign $entry index inst
    set column [expr {$index % 4}]
    set x [expr {$first_x + $column * $pitch_x}]
    if {$index < 4} {
        place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %-20s %-2s (%8.3f %8.3f) (%8.3f %8.3f)" [$inst getName] \
        [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------
repair_tie_fanout -separation 1.0 */$tie_low_cell/L
repair_tie_fanout -separation 1.0 */$tie_high_cell/H

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
# Every DFFHQN of the top becomes the SDFH of the same drive, with SE on
# scan_en and SI held low until the chains are stitched. Synchronizer stages
# stay plain flops. One tie cell serves 16 flops in name order.
source flow/top/synchronizers.tcl
set synchronizers [synchronizer_flops $block]

set scan_enable     [$block findNet scan_en]
set scan_tie_master [[ord::get_db] findMaster $tie_low_cell]
set tie_fanout      16

set flops {}
set kept  0
foreach inst [$block getInsts] {
    if {![string match DFFHQNx* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $synchronizers $name]} {
        incr kept
        continue
    }
    lappend flops $name
}

set swapped 0
foreach name [lsort -dictionary $flops] {
    if {$swapped % $tie_fanout == 0} {
        set tie_index [expr {$swapped / $tie_fanout}]
        set tie     [odb::dbInst_create $block $scan_tie_master scan_tie_$tie_index]
        set tie_net [odb::dbNet_create $block scan_si_$tie_index]
        [$tie findITerm L] connect $tie_net
    }

    set inst [$block findInst $name]
    regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour
    set data  [[$inst findITerm D]   getNet]
    set clock [[$inst findITerm CLK] getNet]
    set qn    [[$inst findITerm QN]  getNet]
    odb::dbInst_destroy $inst

    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    [$scan_flop findITerm D]   connect $data
    [$scan_flop findITerm CLK] connect $clock
    [$scan_flop findITerm QN]  connect $qn
    [$scan_flop findITerm SE]  connect $scan_enable
    [$scan_flop findITerm SI]  connect $tie_net
    incr swapped
}
puts "floorplan: $swapped scan flops swapped, $kept synchronizer flops kept"

# -----------------------------------------------------------------------------
# Rows, halos and taps
# -----------------------------------------------------------------------------
# The halo is wider on the pin edges, to keep pin access to the slices clear.
set halo_x 1.0
set halo_y 2.0
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y

# -----------------------------------------------------------------------------
# Channel mouths
# -----------------------------------------------------------------------------
# The buses turn from the channels into the spine and the edge strips at the
# channel ends, where logic would take their tracks. Soft blockages keep
# global placement out of them, and leave them to repair buffers.
set mouth_depth 8.0
foreach row {south north} {
    if {$row eq "south"} {
        set y_low $south_y
    } else {
        set y_low $north_y
    }
    set y_high [expr {$y_low + $slice_h}]
    for {set column 0} {$column < 3} {incr column} {
        set x_low  [expr {$first_x + $column * $pitch_x + $slice_w}]
        set x_high [expr {$first_x + ($column + 1) * $pitch_x}]
        create_blockage -region [list $x_low $y_low $x_high [expr {$y_low + $mouth_depth}]] -soft
        create_blockage -region [list $x_low [expr {$y_high - $mouth_depth}] $x_high $y_high] -soft
    }
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# South bus, clock and reset at the south centre, north bus at the north
# centre, ring and test ports at the west end of the spine.
set centre   [expr {$die_w / 2}]
set bus_span 48.0
set south_pins [get_ports {s_* rst_n}]
set north_pins [get_ports {n_*}]
set west_pins  [get_ports {w_* scan_* test_mode}]

# The clock pin sits on the M5 track nearest the centre.
set m5_grid   [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
set clock_x [expr {(round(($centre * $dbu - $m5_origin) / $m5_step) * $m5_step + $m5_origin) / double($dbu)}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.6}

set bus_low  [expr {$centre - $bus_span / 2}]
set bus_high [expr {$centre + $bus_span / 2}]
set spine_low  [expr {$south_y + $slice_h}]
set spine_high $north_y
set_io_pin_constraint -pin_names $south_pins -region bottom:$bus_low-$bus_high
set_io_pin_constraint -pin_names $north_pins -region top:$bus_low-$bus_high
set_io_pin_constraint -pin_names $west_pins  -region left:$spine_low-$spine_high
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# -----------------------------------------------------------------------------
# Checkpoint
# -----------------------------------------------------------------------------
puts [format "floorplan: die %.3f x %.3f um, slice %.3f x %.3f um, %d slices" \
    $die_w $die_h $slice_w $slice_h [llength $slices]]
report_design_area
write_db $out_dir/2_floorplan.odb
