# =============================================================================
# clock_eco.tcl : register tree balance on extracted parasitics (top ECO)
# =============================================================================
# Sourced by flow/common/eco.tcl (ECO_HOOK) with the routed top's SPEF read.
# The clock tree stage balances the register tree on placement estimates.
# On r09 extraction read the top registers 13 to 42 ps earlier than that
# estimate, and their spread widened from 42 to 54 ps (flat clock dump,
# nominal SS). The tree is balanced again here on the extracted arrivals,
# by the same procedure as in the clock tree stage, with its delay chains
# left in place.
#
# The procedure estimates placement parasitics after each change. Here
# that would replace the extracted ones, so it is made a no-op for the
# call: the timer then sees the extracted parasitics, and the new delay
# buffers' short nets at their pin loads alone. The arrivals are the late
# ones, 5% over nominal on every cell and net of the tree alike.
#
# The hook runs at the ECO script's global level, beside its net snapshot,
# so its own names carry a prefix.
source flow/common/clock_tree.tcl

set clock_eco_tolerance 10.0
rename estimate_parasitics estimate_parasitics_kept
proc estimate_parasitics {args} {}
set clock_eco_result [balance_registers [[ord::get_db_block] findNet clock_registers] \
    $clock_eco_tolerance $primary_vt clock_eco_delay 0]
rename estimate_parasitics {}
rename estimate_parasitics_kept estimate_parasitics

puts [format "clock eco: top registers from %.1f to %.1f ps before, %.1f to %.1f ps after, %d delay buffers tried" \
    {*}[lindex $clock_eco_result 0] {*}[lindex $clock_eco_result 1] [lindex $clock_eco_result 2]]
