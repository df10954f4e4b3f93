# =============================================================================
# clock_swaps.tcl : routed top's netlist, and its clock-buffer swaps
# =============================================================================
# MODE=netlist writes the routed top's netlist (NETLIST) with its nets named
# as flow/common/extract.tcl names them in the SPEF. MODE=apply swaps the
# clock buffers listed in SWAPS to the flavours given there and writes
# 5_clock.odb. A flavour swap keeps the footprint, so no wire changes.

source flow/common/libraries.tcl
set_thread_count $::env(THREADS)

set out_dir $::env(OUT_DIR)
read_db $out_dir/5_route.odb
set block [ord::get_db_block]
source flow/common/net_names.tcl
puts "clock_swaps: [rename_instance_nets $block] nets renamed"

switch $::env(MODE) {
    netlist {
        write_verilog $::env(NETLIST)
    }
    apply {
        set swapped 0
        set channel [open $::env(SWAPS)]
        foreach line [split [read $channel] "\n"] {
            if {[string trim $line] eq ""} {
                continue
            }
            lassign $line name master_name
            set inst   [$block findInst $name]
            set master [[ord::get_db] findMaster $master_name]
            if {$inst eq "NULL" || $master eq "NULL"} {
                error "clock_swaps: '$line' names no instance or no master"
            }
            set old [$inst getMaster]
            if {[regsub {_(L|R|SL)$} [$old getName] {}] ne [regsub {_(L|R|SL)$} $master_name {}] ||
                [$old getWidth] != [$master getWidth]} {
                error "clock_swaps: $name is [$old getName], which $master_name does not fit"
            }
            if {$old ne $master} {
                $inst swapMaster $master
                incr swapped
            }
        }
        close $channel
        puts "clock_swaps: $swapped clock buffers swapped"
        write_db $out_dir/5_clock.odb
    }
    default {
        error "clock_swaps: MODE is netlist or apply"
    }
}
