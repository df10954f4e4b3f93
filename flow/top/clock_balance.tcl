# =============================================================================
# clock_balance.tcl : flat clock arrivals of the routed top over its slices
# =============================================================================
# The clock-balance stage (flow/top/clock_balance.sh) reads the routed top
# and the routed slice flat in sta, as make clock_flat does, with the
# threshold-voltage swaps of the earlier rounds (SWAPS) applied to the
# top's clock buffers. It writes, for every flop and SRAM clock pin of clk,
# its early and late arrival at SS with the derates of the SDC, counted as
# make clock_flat counts them, and the top's clock buffers on its path
# (OUT.sinks), and each of those buffers' cell delays (OUT.buffers).
# flow/top/clock_balance.py chooses the next round's swaps from them.

source flow/common/libraries.tcl
sta::set_thread_count $::env(THREADS)
if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
}

foreach file [concat [dict get $liberty SS] $macro_liberty] {
    read_liberty $file
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(DESIGN)

# Swaps keep the cell's footprint: only the flavour suffix may change.
set swapped 0
if {[info exists ::env(SWAPS)] && [file exists $::env(SWAPS)]} {
    set channel [open $::env(SWAPS)]
    foreach line [split [read $channel] "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        lassign $line name master
        set cell [get_cells -quiet $name]
        if {$cell eq "" || [regsub {_(L|R|SL)$} [get_property $cell ref_name] {}] ne [regsub {_(L|R|SL)$} $master {}]} {
            puts "clock_balance: FAIL, swap '$line' does not name a top cell of that footprint"
            exit 1
        }
        replace_cell $cell [get_lib_cells */$master]
        incr swapped
    }
    close $channel
}
puts "clock_balance: $swapped swaps applied"

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach entry $::env(SPEF) {
    if {[regexp {^([^=]+)=(.+)$} $entry -> instance file]} {
        read_spef -path [string map {[ \\[ ] \\]} $instance] $file
    } else {
        read_spef $entry
    }
}
sta::worst_slack_cmd max

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------
proc arrival {pin side} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL"} {
        return {}
    }
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        return {}
    }
    return [list $clock [expr {[$path arrival] * 1e12}] $path]
}

set source_pin [lindex [sta::get_port_pins_error pin [get_ports clk]] 0]
lassign [arrival $source_pin max] -> source_late
lassign [arrival $source_pin min] -> source_early
if {$source_late eq ""} {
    puts "clock_balance: FAIL, no propagated arrival of clk at its port"
    exit 1
}

# A slice's sinks share the top's buffers on the path to its clock pin,
# which are read from its first sink.
set buffers [dict create]
set slice_path [dict create]
set sinks 0
set channel [open $::env(OUT).sinks w]
foreach pin [all_registers -clock_pins] {
    lassign [arrival $pin max] clock late path
    if {$clock ne "clk"} {
        continue
    }
    lassign [arrival $pin min] -> early
    set name [get_full_name $pin]
    set slice ""
    regexp {^(g_slice\[\d+\]\.u_slice)/} $name -> slice
    if {$slice ne "" && [dict exists $slice_path $slice]} {
        set above [dict get $slice_path $slice]
    } else {
        set above {}
        foreach path_pin [$path pins] {
            if {[get_property $path_pin direction] ne "input"} {
                continue
            }
            set cell [get_cells -of_objects $path_pin]
            set cell_name [get_full_name $cell]
            if {[string first / $cell_name] >= 0 || ![string match BUF* [get_property $cell ref_name]]} {
                continue
            }
            if {$cell_name ni $above} {
                lappend above $cell_name
            }
            dict set buffers $cell_name 1
        }
        if {$slice ne ""} {
            dict set slice_path $slice $above
        }
    }
    puts $channel [format "%s %.3f %.3f %s" $name \
        [expr {$early - $source_early}] [expr {$late - $source_late}] [join $above ,]]
    incr sinks
}
close $channel

set channel [open $::env(OUT).buffers w]
foreach name [dict keys $buffers] {
    set cell [get_cells $name]
    lassign [arrival [get_pins $name/A] max] -> input_late
    lassign [arrival [get_pins $name/Y] max] -> output_late
    lassign [arrival [get_pins $name/A] min] -> input_early
    lassign [arrival [get_pins $name/Y] min] -> output_early
    puts $channel [format "%s %s %.3f %.3f" $name [get_property $cell ref_name] \
        [expr {$output_late - $input_late}] [expr {$output_early - $input_early}]]
}
close $channel
puts "clock_balance: $sinks sinks, [dict size $buffers] top clock buffers"
if {$sinks == 0 || [dict size $buffers] == 0} {
    puts "clock_balance: FAIL, no clock sink or no top clock buffer found"
    exit 1
}
