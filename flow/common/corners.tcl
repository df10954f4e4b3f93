# =============================================================================
# corners.tcl : slow and fast timing corners for OpenROAD stages
# =============================================================================

# The kit's Liberty files carry unused arcs from output pins, and the SRAM
# views are read once for each corner under the same library name. The
# fast RVT library adds an unconditional arc to the XOR cells that the slow
# one lacks, while the conditional arcs that time them are in both.
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111

define_corners slow fast
foreach file [concat [dict get $liberty SS] $macro_liberty] {
    read_liberty -corner slow $file
}
foreach file [concat [dict get $liberty FF] $macro_liberty] {
    read_liberty -corner fast $file
}
