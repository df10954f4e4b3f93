# =============================================================================
# net_names.tcl : nets renamed apart from instances
# =============================================================================

# A net that shares its name with an instance (the clock trunk, delay and
# balance buffers) reads back from SPEF as pins of that instance, and loses
# its parasitics. Such a net takes a suffix in every session that writes or
# reads a level's SPEF.
proc rename_instance_nets {block} {
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename [$net getName]_net
            incr renamed
        }
    }
    return $renamed
}
