# =============================================================================
# slvt_share.tcl : SLVT share of standard cells, by level and whole
# =============================================================================

source flow/common/libraries.tcl

# The specification's limit. A lower one may be given, never a higher one.
set limit 28.0
if {[info exists ::env(LIMIT_PCT)]} {
    if {$::env(LIMIT_PCT) > $limit} {
        puts "slvt_share: FAIL, LIMIT_PCT $::env(LIMIT_PCT) is above the specification's $limit%"
        exit 1
    }
    set limit $::env(LIMIT_PCT)
}

# -----------------------------------------------------------------------------
# Cells of each database
# -----------------------------------------------------------------------------
# Standard cells are the instances of core masters with a signal pin, so
# taps, fill and decaps are left out. SLVT masters end in _SL. Hardened
# blocks are counted by copies, and the SRAMs not at all.
proc count_cells {path} {
    if {![file exists $path]} {
        puts "slvt_share: FAIL, $path not found"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set cells 0
    set slvt 0
    set copies [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict incr copies [$master getName]
            continue
        }
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list [$block getName] $cells $slvt $copies]
}

lassign [count_cells $::env(ODB)] level cells slvt copies
set rows [list [list $level 1 $cells $slvt]]
set levels [dict create]
if {[info exists ::env(BLOCKS)]} {
    foreach path $::env(BLOCKS) {
        lassign [count_cells $path] name block_cells block_slvt
        dict set levels $name [list $block_cells $block_slvt]
    }
}

# -----------------------------------------------------------------------------
# Whole block
# -----------------------------------------------------------------------------
set problems {}
set total_cells $cells
set total_slvt  $slvt
dict for {name count} $copies {
    if {$name in $macro_names} {
        continue
    }
    if {![dict exists $levels $name]} {
        lappend problems "no database for the $count copies of $name (BLOCKS)"
        continue
    }
    lassign [dict get $levels $name] block_cells block_slvt
    lappend rows [list $name $count $block_cells $block_slvt]
    incr total_cells [expr {$count * $block_cells}]
    incr total_slvt  [expr {$count * $block_slvt}]
}
dict for {name counts} $levels {
    if {![dict exists $copies $name]} {
        lappend problems "$level places no $name"
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
puts [format "%-12s %-7s %-9s %-9s %s" level copies cells slvt share]
foreach row [concat $rows [list [list whole - $total_cells $total_slvt]]] {
    lassign $row name count level_cells level_slvt
    if {$level_cells == 0} {
        lappend problems "$name has no standard cells"
        continue
    }
    set share [expr {100.0 * $level_slvt / $level_cells}]
    puts [format "%-12s %-7s %-9d %-9d %.2f%%" $name $count $level_cells $level_slvt $share]
    if {$share > $limit} {
        lappend problems [format "%s: SLVT %.2f%% is above %.2f%%" $name $share $limit]
    }
}

if {[llength $problems]} {
    foreach problem $problems {
        puts "  $problem"
    }
    puts "slvt_share: FAIL"
    exit 1
}
puts "slvt_share: PASS, limit $limit%"
