# ----------------------------------------------------------------------------
# picture_top.tcl: layout picture of the top
# ----------------------------------------------------------------------------

read_db $env(PICTURE_ODB)

# At 5.3 mm across, a narrower image drops the cells; the supply straps would
# hide them
save_image -width 2000 \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/Metal5 false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    $env(PICTURE_PNG)
