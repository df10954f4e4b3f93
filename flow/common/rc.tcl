# =============================================================================
# rc.tcl : wire parasitics for estimates before extraction
# =============================================================================

# -----------------------------------------------------------------------------
# Layers, vias and signal nets
# -----------------------------------------------------------------------------
source $platform_dir/setRC.tcl

# -----------------------------------------------------------------------------
# Clock nets
# -----------------------------------------------------------------------------
# The platform's clock estimate of 51 ohm/um is well above M5 (19 ohm/um),
# where the clock trunks run, so clock nets take M5's values.
set_wire_rc -clock -layer M5
