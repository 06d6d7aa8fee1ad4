# ----------------------------------------------------------------------------
# picture.tcl: placement picture of a database
# ----------------------------------------------------------------------------

read_db $env(PICTURE_ODB)

# Cells, macros and pins only; the supply straps would hide the placement
save_image -width 1000 \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/Metal5 false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    $env(PICTURE_PNG)
