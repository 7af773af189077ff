# ==============================================================================
# picture_routed.tcl : route picture of the top
# ==============================================================================
#
# Drawn from the final DEF by the picture program of tools/top.mk, since the
# router draws none. Supply nets, fillers and taps are left out, so that the
# spine's signal and clock wires and the wires over the banks stay readable.

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(BANK_LEF)
read_def $::env(PICTURE_DEF)

# ------------------------------------------------------------------------------
# What is drawn
# ------------------------------------------------------------------------------
# Display controls act only in a GUI session, so this session removes what
# would hide the wires from its own copy of the design: the supply grid, its
# pins, and the fillers, taps and end caps. The banks' own supply straps are
# pins of their abstract, which the one display option hides.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match {FILLER*} [[$inst getMaster] getName]] ||
        [string match {TAPCELL*} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}

# 0.125 um a pixel: a die of 183 x 256 um in about 1470 x 2050 pixels
save_image -resolution 0.125 -display_option {Misc/Instances/Pins false} $::env(PICTURE_PNG)
