# =============================================================================
# clock_report_fault.tcl : one flop clocked through a long buffer string
# =============================================================================

# Sixty buffers in front of the clock pin of the first scan flop by name
# delay it by far more than the insertion and skew limits.
source flow/common/libraries.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [$inst getName]
    }
}
set flop [$block findInst [lindex [lsort -dictionary $flops] 0]]
set location [$flop getLocation]
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect

set master [[ord::get_db] findMaster $buffer_cell]
for {set index 0} {$index < 60} {incr index} {
    set buffer [odb::dbInst_create $block $master clock_fault_$index]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_fault_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
puts "delayed [string map {\\ ""} [$flop getName]]"

write_db $::env(BAD_ODB)
