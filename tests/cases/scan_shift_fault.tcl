# =============================================================================
# scan_shift_fault.tcl : a stitched level with two broken chains
# =============================================================================

# Chain 0 is cut at its 500th flop, whose scan input is left undriven. Chain
# 1 skips its 300th flop, so it is one flop shorter than reported.
read_db $::env(ODB)
set block [ord::get_db_block]

set flops [dict create]
foreach inst [$block getInsts] {
    dict set flops [string map {\\ ""} [$inst getName]] $inst
}
set position [dict create]
set order [open $::env(ORDER)]
gets $order
while {[gets $order line] >= 0} {
    lassign $line chain index name
    dict set position $chain,$index [dict get $flops $name]
}
close $order

# Cut
set cut [dict get $position 0,500]
[$cut findITerm SI] disconnect
[$cut findITerm SI] connect [odb::dbNet_create $block scan_cut]

# Skipped flop
set skipped [dict get $position 1,300]
set next    [dict get $position 1,301]
set skipped_input [[$skipped findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $skipped_input

write_db $::env(BAD_ODB)
