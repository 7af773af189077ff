# ==============================================================================
# picture_routed.tcl : route picture of the bank
# ==============================================================================
#
# Run by openroad (the router's own binary draws no picture) on the final DEF.
# The supply nets, the physical cells and M1 are hidden, so that the signal
# and clock wires over the cells stay readable.

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# ------------------------------------------------------------------------------
# What is drawn
# ------------------------------------------------------------------------------
# Display controls act only as options of save_image outside the GUI.
set hidden {}
foreach control {Nets/Power Nets/Ground Instances/Physical/* Layers/M1} {
    lappend hidden -display_option [list $control false]
}

# 0.1 um a pixel: the whole bank in about 775 x 1265 pixels
save_image -resolution 0.1 {*}$hidden $::env(PICTURE_PNG)
