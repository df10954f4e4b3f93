# =============================================================================
# sync_chain_fault.tcl : a top placement with a synchronizer in a chain
# =============================================================================

# The second stage of the request synchronizer becomes a scan flop and is
# put into the hop between two chained flops.
read_db $::env(PLACE_ODB)
set block [ord::get_db_block]

set stage [$block findInst {u_regs.request_sync$_SDFF_PN0_}]
if {$stage eq "NULL"} {
    error "sync_chain_fault: no second stage u_regs.request_sync in $::env(PLACE_ODB)"
}
regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [[$stage getMaster] getName] -> drive flavour
set name [$stage getName]
set location [$stage getLocation]
set nets [dict create]
foreach pin {D CLK QN} {
    dict set nets $pin [[$stage findITerm $pin] getNet]
}
odb::dbInst_destroy $stage
set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
$scan_flop setLocation {*}$location
$scan_flop setPlacementStatus PLACED
dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
}
[$scan_flop findITerm SE] connect [$block findNet scan_en]

foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || $inst eq $scan_flop} {
        continue
    }
    set scan_input [$inst findITerm SI]
    set hop [$scan_input getNet]
    if {$hop eq "NULL" || [string match scan_si_* [$hop getName]]} {
        continue
    }
    [$scan_flop findITerm SI] connect $hop
    $scan_input disconnect
    $scan_input connect [dict get $nets QN]
    break
}

write_db $::env(BAD_ODB)
