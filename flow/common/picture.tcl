# =============================================================================
# picture.tcl : layout picture of a checkpoint
# =============================================================================

read_db $::env(ODB)

# Supply straps would hide the cells, so they are left out.
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PNG)
