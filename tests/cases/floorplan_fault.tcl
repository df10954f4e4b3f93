# =============================================================================
# floorplan_fault.tcl : a slice floorplan with two planted faults
# =============================================================================

# Turns one left-column table SRAM so that its pins face the die edge, and
# moves the clock pin off the centre of the spine-side edge.
read_db $::env(PLACE_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        break
    }
}

set clock_pin [[$block findBTerm clk] getBPins]
set box [$clock_pin getBBox]
set shift 20000
set layer [[lindex [$clock_pin getBoxes] 0] getTechLayer]
foreach pin_box [$clock_pin getBoxes] {
    odb::dbBox_destroy $pin_box
}
odb::dbBox_create $clock_pin $layer [expr {[$box xMin] - $shift}] [$box yMin] \
    [expr {[$box xMax] - $shift}] [$box yMax]

write_db $::env(BAD_ODB)
