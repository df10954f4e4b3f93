# =============================================================================
# floorplan.tcl : slice outline, macros, scan flops, taps and pins
# =============================================================================

source flow/common/libraries.tcl
set_thread_count $::env(THREADS)

set out_dir $::env(OUT_DIR)

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
suppress_message STA 1212
read_lef $tech_lef
foreach lef [concat $cell_lef $macro_lef] {
    read_lef $lef
}
foreach file [concat [dict get $liberty SS] $macro_liberty] {
    read_liberty $file
}
read_verilog $out_dir/1_synth.v
link_design sf_slice

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------
# Synthesis leaves one tie cell of each kind, and each load gets its own.
repair_tie_fanout -separation 1.0 */$tie_low_cell/L
repair_tie_fanout -separation 1.0 */$tie_high_cell/H

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
# Every DFFHQN becomes the SDFH of the same drive, with SE on scan_en and SI
# held low until the chains are stitched. Synchronizer stages stay plain
# flops, so that no chain runs through a first stage. One tie cell serves
# 16 flops in name order, which are mostly bits of one register and are
# placed together.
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
    if {[string match *u_sync* $name] || [string match *u_reset_sync* $name]} {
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
puts "Scan flops: $swapped swapped, $kept synchronizer flops kept"

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The outline is the one fixed at RTL freeze (Specification, section 5.3):
# a core of 2,227 sites by 344 rows, near 1.3:1, which the first netlist's
# cells, scan flops included, and macros filled to 53%. A later netlist
# keeps it, so the top's floorplan and the locked outline stand. Row height
# and the M4 pitch meet every 2.16 um, so margins and macro rows on that
# step keep the SRAM pins on M4 tracks.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set row_height   0.270
set site_width   0.054
set margin_y     2.160
set margin_x     1.080
set core_sites   2227
set core_rows    344

set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "Cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um, utilization %.3f" \
    $core_width $core_height $die_width $die_height $utilization]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y \
                    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set core_left   $margin_x
set core_bottom $margin_y
set core_right  [expr {$margin_x + $core_width}]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# The four table SRAMs stand in two columns of two, flush with the left and
# right core edges and with their pin edges toward the centre, so the left
# column is mirrored about the y axis. The LRU SRAM sits at the middle of
# the far (bottom) edge.
set table_srams {}
set lru_srams   {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64  { lappend table_srams [$inst getName] }
        fakeram7_256x32 { lappend lru_srams   [$inst getName] }
    }
}
set table_srams [lsort -dictionary $table_srams]

set table_master [[ord::get_db] findMaster fakeram_256x64]
set table_width  [expr {double([$table_master getWidth]) / $dbu}]
set table_height [expr {double([$table_master getHeight]) / $dbu}]
set right_column [expr {$core_right - $table_width}]

# The upper SRAM of a column stands 2.16 um above the lower one. Abutted,
# its lowest pin (rd_out[0], 48 nm above its edge) can only be reached on
# M4 against the lower macro's obstruction, which the router reports as a
# spacing violation that it never clears.
set column_gap 2.160

foreach name $table_srams index {0 1 2 3} {
    set row [expr {$index % 2}]
    set y [expr {$core_bottom + $row * ($table_height + $column_gap)}]
    if {$index < 2} {
        place_macro -macro_name $name -location [list $core_left $y] -orientation MY -exact
    } else {
        place_macro -macro_name $name -location [list $right_column $y] -orientation R0 -exact
    }
}

set lru_master [[ord::get_db] findMaster fakeram7_256x32]
set lru_width  [expr {double([$lru_master getWidth]) / $dbu}]
set lru_x [expr {floor(($core_left + $core_right - $lru_width) / 2 / $site_width) * $site_width}]
foreach name $lru_srams {
    place_macro -macro_name $name -location [list $lru_x $core_bottom] -orientation R0 -exact
}

# Every macro must lie inside the core and clear of the others.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        lappend macros $inst
    }
}
set core [$block getCoreArea]
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$macro getName] lies outside the core"
    }
    foreach other $macros {
        if {$other eq $macro} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "[$macro getName] overlaps [$other getName]"
        }
    }
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
# Rows keep 1.08 um from every macro. Each row end gets a tap, including the
# ends beside the macros, and taps repeat every 25 um.
set halo 1.08
tapcell \
    -distance 25 \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $halo \
    -halo_width_y   $halo

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Every signal pin is on the top edge between the macro columns, on M5.
# From the centre-channel side (right) come the south bus, the north bus,
# then reset, control, status and scan. The clock pin is at the centre of
# the edge.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

set pin_groups [list \
    [port_names {s_*}] \
    [port_names {n_*}] \
    [port_names {rst_n cfg_* stat_* test_mode scan_*}]]

set pin_layer  M5
set pin_pitch  0.048
set pin_offset 0.012
set pin_size   {0.024 0.240}
set pin_y      [expr {$die_height - [lindex $pin_size 1] / 2}]
set group_gap  8

set region_left  [expr {$core_left + $table_width + 2 * $halo}]
set region_right [expr {$right_column - 2 * $halo}]
set pin_count 0
foreach group $pin_groups {
    incr pin_count [llength $group]
}

# Pins are spread evenly over the region, with empty slots between groups,
# and the clock track at the centre is kept for the clock pin alone.
set slots [expr {$pin_count + 2 * $group_gap + 1}]
set step  [expr {floor(($region_right - $region_left) / $slots / $pin_pitch) * $pin_pitch}]
set clock_x [expr {round(($die_width / 2 - $pin_offset) / $pin_pitch) * $pin_pitch + $pin_offset}]
set x [expr {round(($region_right - $pin_offset) / $pin_pitch) * $pin_pitch + $pin_offset}]

foreach group $pin_groups {
    foreach name $group {
        if {abs($x - $clock_x) < $step / 2} {
            set x [expr {$x - $step}]
        }
        place_pin -pin_name $name -layer $pin_layer -location [list $x $pin_y] \
            -pin_size $pin_size -force_to_die_boundary
        set x [expr {$x - $step}]
    }
    set x [expr {$x - $group_gap * $step}]
}
place_pin -pin_name clk -layer $pin_layer -location [list $clock_x $pin_y] \
    -pin_size $pin_size -force_to_die_boundary

# -----------------------------------------------------------------------------
# Checkpoint
# -----------------------------------------------------------------------------
report_design_area
write_db $out_dir/2_floorplan.odb
