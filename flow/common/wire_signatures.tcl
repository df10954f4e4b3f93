# =============================================================================
# wire_signatures.tcl : shape signature of every signal net
# =============================================================================
# Reads ECO_DB and writes one line a net to ECO_SIGNATURES (see
# net_signature in wire_shapes.tcl). With ECO_BEFORE and ECO_NETS set, it
# also fails on any net outside ECO_NETS whose signature differs from
# ECO_BEFORE, or that either side lacks.

source [file join [file dirname [info script]] wire_shapes.tcl]

read_db $::env(ECO_DB)
set signatures [block_signatures [ord::get_db_block]]
write_signatures $signatures $::env(ECO_SIGNATURES)
puts "wire_signatures: [dict size $signatures] nets"

# Held nets against the start
if {[info exists ::env(ECO_BEFORE)]} {
    set before [read_signatures $::env(ECO_BEFORE)]
    set routed [read_names $::env(ECO_NETS)]
    set held_changed {}
    foreach name [lsort -unique [concat [dict keys $before] [dict keys $signatures]]] {
        if {[dict exists $routed $name]} {
            continue
        }
        if {![dict exists $before $name] || ![dict exists $signatures $name] ||
                [dict get $before $name] ne [dict get $signatures $name]} {
            lappend held_changed $name
        }
    }
    puts "held_nets_changed [llength $held_changed] against the start"
    if {[llength $held_changed]} {
        puts "wire_signatures: FAIL held nets changed: [lrange $held_changed 0 9]"
        exit 1
    }
}
