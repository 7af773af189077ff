# ==============================================================================
# picture.tcl : placement picture of the bank
# ==============================================================================
#
# Run by openroad (the router's own binary draws no picture) on the placed DEF.

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# 0.1 um a pixel: the whole bank in about 740 x 1270 pixels
save_image -resolution 0.1 $::env(PICTURE_PNG)
