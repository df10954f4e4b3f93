# =============================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed level
# =============================================================================

# Usage: openroad -no_init -exit scripts/check_floorplan.tcl
#   with LEVEL (sf_slice or sf_top), FLOORPLAN_ODB, PLACE_ODB in the
#   environment. Prints one line per rule and fails on any miss.

set level $::env(LEVEL)
set failures 0

proc rule {name passed detail} {
    global failures
    if {$passed} {
        puts [format "PASS  %-28s %s" $name $detail]
    } else {
        puts [format "FAIL  %-28s %s" $name $detail]
        incr failures
    }
}

proc um {value} {
    return [expr {double($value) / 1000}]
}

proc setting {file name} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line "^set\\s+$name\\s+(\\S+)" $text -> value]} {
        error "no setting $name in $file"
    }
    return $value
}

proc area_of {insts} {
    set total 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set total [expr {$total + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $total
}

proc instances_of {block kind} {
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {$kind eq "macro" && [$master isBlock]} {
            lappend found $inst
        } elseif {$kind eq "cell" && [$master getType] eq "CORE"} {
            lappend found $inst
        }
    }
    return $found
}

# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------
if {$level eq "sf_slice"} {
    set flow_dir flow/slice
    set top_layer M6
} else {
    set flow_dir flow/top
    set top_layer M7
}
set channel [open $flow_dir/place.tcl]
set place_text [read $channel]
close $channel
rule routing_layers [regexp "set_routing_layers -signal M2-$top_layer" $place_text] \
    "signal routing M2 to $top_layer"

# -----------------------------------------------------------------------------
# Floorplan database
# -----------------------------------------------------------------------------
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]

set macros [instances_of $block macro]
set cells  [instances_of $block cell]

if {$level eq "sf_slice"} {
    set start_util [expr {([area_of $cells] + [area_of $macros]) / ($core_width * $core_height)}]
    rule start_utilization [expr {abs($start_util - 0.53) <= 0.02}] \
        [format "%.3f at the floorplan, target 0.53" $start_util]
    set die_width  [um [$die dx]]
    set die_height [um [$die dy]]
    rule outline [expr {abs($die_width - 122.418) < 0.001 && abs($die_height - 97.200) < 0.001}] \
        [format "die %.3f x %.3f um, fixed at RTL freeze 122.418 x 97.200 um" $die_width $die_height]
    set aspect [expr {$core_width / $core_height}]
    rule aspect_ratio [expr {$aspect >= 1.2 && $aspect <= 1.4}] \
        [format "%.3f (%.1f x %.1f um)" $aspect $core_width $core_height]
}

# -----------------------------------------------------------------------------
# Placed database
# -----------------------------------------------------------------------------
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $::env(PLACE_ODB)
set block [[$placed_db getChip] getBlock]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# The top is judged on its scan rules only: its outline, utilization and
# keep-outs are the sign-off command's, and its macros are the slices.
if {$level eq "sf_slice"} {
    set macros [instances_of $block macro]
    set cells  [instances_of $block cell]
    set placed_util [expr {([area_of $cells] + [area_of $macros]) / ([um [$core dx]] * [um [$core dy]])}]
    rule placed_utilization [expr {$placed_util <= 0.70}] \
        [format "%.3f after placement, at most 0.70" $placed_util]

    # Macros and keep-outs
    set core_x0 [$core xMin]
    set core_x1 [$core xMax]
    set core_y0 [$core yMin]
    set core_mid [expr {([$core xMin] + [$core xMax]) / 2}]

    # Cells abut a macro's keep-out at most: the halo of the floorplan, less the
    # rounding of rows and sites
    set keepout [expr {round([setting $flow_dir/floorplan.tcl halo] * 1000) - 1}]
    foreach macro $macros {
        set name   [$macro getName]
        set master [[$macro getMaster] getName]
        set box    [$macro getBBox]
        set orient [$macro getOrient]
        rule "fixed $name" [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}] \
            [$macro getPlacementStatus]
        set intruders 0
        set x0 [expr {[$box xMin] - $keepout}]
        set y0 [expr {[$box yMin] - $keepout}]
        set x1 [expr {[$box xMax] + $keepout}]
        set y1 [expr {[$box yMax] + $keepout}]
        foreach cell $cells {
            set cell_box [$cell getBBox]
            if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 &&
                [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
                incr intruders
            }
        }
        rule "keep-out $name" [expr {$intruders == 0}] "$intruders cells within [um $keepout] um"
        switch -glob $master {
            fakeram_256x64 {
                set left  [expr {[$box xMin] == $core_x0 && $orient eq "MY"}]
                set right [expr {[$box xMax] == $core_x1 && $orient eq "R0"}]
                rule "column $name" [expr {$left || $right}] \
                    "$orient at x [um [$box xMin]]-[um [$box xMax]], pins toward the centre"
            }
            fakeram7_256x32 {
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                rule "far edge $name" [expr {[$box yMin] == $core_y0 && abs($centre - $core_mid) <= 2000}] \
                    "x centre [um $centre], core centre [um $core_mid]"
            }
            sf_slice {
                set south [expr {[$box yMax] < ([$die yMax] / 2)}]
                set wanted [expr {$south ? "R0" : "MX"}]
                rule "row $name" [expr {$orient eq $wanted}] "$orient, [expr {$south ? "south" : "north"}] row"
            }
        }
    }

    # Pin sides
    set top_edge [$die yMax]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$bterm getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$level eq "sf_slice"} {
            set side_ok [expr {[$box yMax] == $top_edge}]
            if {$name eq "clk"} {
                rule "clock pin" [expr {$side_ok && abs($x - [um $core_mid]) <= 1.0}] "at x $x"
            } elseif {!$side_ok} {
                rule "pin side $name" 0 "at $x $y, not on the spine-side edge"
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# Synchronizer flops out of the chains. A first stage keeps the wrapper's
# register name (u_regs.u_sync_request.stage1), and the second stage is
# every flop that a first stage drives through combinational cells. None
# of them may be a stitched scan flop.
proc driven_flops {inst} {
    set found {}
    set nets [list [[$inst findITerm QN] getNet]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || $net in $seen} {
            continue
        }
        lappend seen $net
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set cell [$iterm getInst]
            set master [$cell getMaster]
            if {[$master isBlock]} {
                continue
            } elseif {[$master isSequential]} {
                lappend found $cell
                continue
            }
            foreach output [$cell getITerms] {
                if {[$output getIoType] eq "OUTPUT"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

set synchronizer_flops {}
if {$level eq "sf_top"} {
    set first_stages {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(DFF|SDF)} [$master getName]]} {
            continue
        }
        if {[regexp {u_(reset_)?sync_[a-z_]+\.stage1\$} [$inst getName]]} {
            lappend first_stages $inst
        }
    }
    set stages $first_stages
    foreach inst $first_stages {
        lappend stages {*}[driven_flops $inst]
    }
    set stitched {}
    foreach inst [lsort -unique $stages] {
        lappend synchronizer_flops [$inst getName]
        set si [$inst findITerm SI]
        if {$si ne "NULL" && [$si getNet] ne "NULL" && ![string match scan_si_* [[$si getNet] getName]]} {
            lappend stitched [$inst getName]
        }
    }
    rule synchronizers_unscanned [expr {[llength $first_stages] > 0 && ![llength $stitched]}] \
        "[llength $first_stages] first stages, [llength [lsort -unique $stages]] synchronizer flops, [llength $stitched] in a chain [lrange $stitched 0 3]"
}

set plain 0
set scanned 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scanned
    } elseif {[string match DFF* $master]} {
        if {[$inst getName] ni $synchronizer_flops} {
            incr plain
        }
    }
}
rule scan_flops [expr {$plain == 0 && $scanned > 0}] \
    "$scanned scan flops, $plain plain flops outside synchronizers"

puts "$failures rules failed"
if {$failures > 0} {
    exit 1
}
