# =============================================================================
# slvt_share_fault.tcl : a level with most RVT cells swapped to SLVT
# =============================================================================

# The flavours share footprints, so a swap needs no other change.
read_db $::env(ODB)
set block [ord::get_db_block]

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_R$} $name _SL slvt_name]} {
        continue
    }
    set slvt_master [[ord::get_db] findMaster $slvt_name]
    if {$slvt_master ne "NULL" && [$inst swapMaster $slvt_master]} {
        incr swapped
    }
}
puts "swapped $swapped cells to SLVT"

write_db $::env(BAD_ODB)
