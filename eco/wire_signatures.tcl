# =============================================================================
# wire_signatures.tcl : shape signature of every signal net
# =============================================================================
# Reads ECO_DB and writes one line a net to ECO_SIGNATURES (see
# net_signature in eco/wire_shapes.tcl). With ECO_PLACEMENT set, it also
# writes each instance's master, location, orientation and status there.

source [file join [file dirname [info script]] wire_shapes.tcl]

read_db $::env(ECO_DB)
set signatures [block_signatures [ord::get_db_block]]
write_signatures $signatures $::env(ECO_SIGNATURES)
puts "wire_signatures: [dict size $signatures] nets"

if {[info exists ::env(ECO_PLACEMENT)]} {
    set channel [open $::env(ECO_PLACEMENT) w]
    foreach inst [[ord::get_db_block] getInsts] {
        puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    close $channel
}
