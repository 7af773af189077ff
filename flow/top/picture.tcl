# ==============================================================================
# picture.tcl : layout picture of a top DEF
# ==============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(BANK_LEF)
read_def $::env(PICTURE_DEF)

# Metal hides the spine's cells: draw the outlines of banks and cells alone.
save_image -resolution 0.2 -display_option {Layers/* false} $::env(PICTURE_PNG)
