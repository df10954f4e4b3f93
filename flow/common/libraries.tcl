# =============================================================================
# libraries.tcl : ASAP7 views by corner and threshold voltage
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# -----------------------------------------------------------------------------
# Threshold voltages
# -----------------------------------------------------------------------------
# The first flavour gives the flops, taps, ties and clock buffers. SLVT is
# the fastest and is held to 28% of cells.
set vt_flavours {LVT RVT SLVT}
set vt_suffix   [dict create LVT L RVT R SLVT SL]
set primary_vt  [dict get $vt_suffix [lindex $vt_flavours 0]]

# -----------------------------------------------------------------------------
# Liberty by corner: SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
# -----------------------------------------------------------------------------
set liberty [dict create]
foreach corner {SS TT FF} {
    set files {}
    foreach flavour $vt_flavours {
        lappend files \
            $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    }
    dict set liberty $corner $files
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# The fakeram views have one typical corner, used at every corner.
set macro_names   {fakeram_256x64 fakeram7_256x32}
set macro_liberty {}
set macro_lef     {}
foreach name $macro_names {
    lappend macro_liberty $lib_dir/$name.lib
    lappend macro_lef     $lef_dir/$name.lef
}

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lef {}
foreach flavour $vt_flavours {
    set tag [dict get $vt_suffix $flavour]
    lappend cell_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# -----------------------------------------------------------------------------
# Cells kept out of mapping and repair
# -----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and no scan flop has an asynchronous reset, so
# both stay out to let every flop become an SDFH later. The x1p and xp
# cells are the platform's own exclusions.
set dont_use_cells {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    ICG*
    DFFHQx4*
    DFFLQx4*
    DFFASRHQN*
}

set tie_low_cell  TIELOx1_ASAP7_75t_$primary_vt
set tie_high_cell TIEHIx1_ASAP7_75t_$primary_vt
set buffer_cell   BUFx2_ASAP7_75t_$primary_vt
set tap_cell      TAPCELL_ASAP7_75t_$primary_vt
