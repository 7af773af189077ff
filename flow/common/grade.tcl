# ==============================================================================
# grade.tcl : the settings in which the speed grades differ, by stage
# ==============================================================================
#
# DBP_GRADE names the product's column: 1g1 (1.1 GHz, release 1.2, the
# default), 1g2 (the 1.2 GHz grade, releases 1.3 to 1.6) or wide (release
# 1.7, the 1.1 GHz product in the wide tile slot). The stages read each
# setting by [grade NAME]; the 1g1 column is what release 1.2 was built with
# and the 1g2 column what the grade was built with, so that both rebuild as
# they were. Plan sections 19.4, 21 and 23 give the reasons at length.

set ::grade_name 1g1
if {[info exists ::env(DBP_GRADE)]} {
    set ::grade_name $::env(DBP_GRADE)
}
if {$::grade_name ni {1g1 1g2 wide}} {
    error "grade.tcl: DBP_GRADE must be 1g1, 1g2 or wide, not $::grade_name"
}

# Each row: setting, value at 1g1, value at 1g2, value at wide, reason. The
# wide column takes the grade's value wherever the row's reason is the
# grade's constraint set or its base for metal fixes (plan section 23.9).
set ::grade_rows {
    bank_scan_en_port_buffer  BUFx12f_ASAP7_75t_R  BUFx12f_ASAP7_75t_R  BUFx12f_ASAP7_75t_R
        "bank, 5_cts: at 1g2 the scan enable's port net, with its 18 loads left after the enable tree, read 326 to 373 ps against the 320 ps slew limit on global-route wires (release 1.3, where the buffer went in at 6_global_route after repair), and 330 to 386 ps on placement estimates at 5_cts in release 1.4's first run; a strong buffer at the pin ahead of the tree stage's repair, as at the top. At 1g1 the bank of release 1.8's engines read 321.2 to 325.1 ps at eight of those loads on global-route wires (first run of the round, 6_global_route's electrical check with the test pins free), so 1g1 takes the same buffer"
    top_area_per_period  {}  20  20
        "top, every repair stage: the spine rows have room (2,614 um2 free, 168 % of the top's cells) and at 1g2 setup repair stopped on its area price (RSZ-9933) with ends at 0 to 7 ps; 20 % of area for 1 % of period, the tool's figure for a core with room"
    top_wide_late_nets  {}  2  2
        "top, global-route repair: the reset's run from the south edge to the north banks and the scan inputs' runs from the north edge to the south banks cross the die (110 and 95 ps at SS at 1g2); late long nets may take twice the least width from the third layer up"
    top_setup_margin_ps  15  25  25
        "top, 5_cts and 6_global_route: setup repair's margin on estimated and global-route wires; at 1g2 the ends that repair leaves near its margin are the port paths, which sign-off's extraction reads about 6 ps worse than the flow"
    top_routed_margin_ps  5  25  25
        "top, 7_detailed_route and 7_eco: at 1g2 the flow read +7.1 ps on extracted wires where sign-off read +1.1 ps (release 1.3's run 3, AHB-Lite and scan inputs), so the routed repair aimed 10 ps further (15 ps); in release 1.5's first top run the flow read +15.1 ps and sign-off +4.2 ps on the reset's run into the banks, under the +10 ps that a metal fix needs: the flow's session of two corners takes its port reference register 12.0 ps earlier at SS than sign-off's session of one (u_ntc_path.u_queue.entry_q[172] at 497.8 ps, u_ntc_path.out_key_q[44] at 509.8 ps), so the routed repair aims at 25 ps"
    top_m8_extra_pair  {}  {GROUND 18.75}  {GROUND 18.75}
        "top, 1_floorplan: at 1g2 the top's static drop on VSS read 2.051 % against 2 % (run 4), at the spine's south end (83.7, 19.2 um), 31 um from the nearest VSS bump row; a fourth M8 pair every 50 um, VSS at 18.75 um with VDD 25 um above it, puts a VSS strap over that row of cells and ties every M7 strap to M8 there"
    top_hold_recovery  {}  3  3
        "top, 7_eco: in release 1.5's second top run the worst setup at sign-off was +8.1 ps at SS (ahb_htrans[1] into pwr_wake_q[0]), under the +10 ps that a metal fix needs, with a hold buffer on the path (hold8164, 28 ps at SS) whose endpoint kept 40.8 ps of hold at FF; 17 hold buffers on the setup paths under the routed margin kept 18.5 to 40.8 ps of hold at FF against their own 11.5 to 22.3 ps. Those padded at 5_cts and 6_global_route on estimated wires; the routed repair removes such a buffer when the hold slack through it less its delay keeps the hold margin and this guard, ps"
    top_bank_insertion_trim_ps  {}  {SS 17 FF 8}  {SS 17 FF 8}
        "top, bank_clock and 5_cts: the tree builder balances each bank's clock pin by the bank's mean insertion from the tree views; on release 1.5's second top run (22 spare clusters on mesh_clk, 238 tree cells against release 1.4's 145) the routed top registers read 488.8 ps at SS against the banks' 471.9 ps (263.6 and 255.8 ps at FF), and the skew across the levels 45.4 ps at SS against 41 ps; the views give the mean less these offsets, ps by corner, so that the tree clocks the banks that much later"
    top_m9_width_um  1.6  2.4  2.4
        "top, 1_floorplan: M9 straps under the bumps, 1.6 um in release 1.2 and up to release 1.4; release 1.5's first top run read 1.902 % static drop against the 2 % share, above the 1.9 % at which the plan widens the M9 straps under the same bumps (plan section 21.5): 2.4 um, with 22.6 um between straps, clear of the deck's wide-metal spacing"
    spares  0  1  1
        "both levels, 3_global_place and 5_cts: release 1.5 builds the grade as a base for metal-only fixes, with spare clusters inserted after global placement (flow/common/spares.tcl, plan section 21); release 1.2 has none"
    bank_hold_cells  {}  {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}  {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
        "bank, 5_cts, 6_global_route and 7_eco: hold repair may take the kit's delay cells, which bar_cells bars with the other thin cells; with buffers alone the grade bank's hold padding took 987 cells and 83.6 um2 at global route (587 BUFx2, 400 BUFx4; 50.3 um2 before register D pins, 19.7 um2 before scan inputs), and a delay cell gives the delay of two or three buffers in the area of one, so the spares' area comes from repair's buffers (plan section 21); setup repair, repair_design and the routed repair of 7_detailed_route keep the bar"
    bank_clock_leaf_size  {}  40  40
        "bank, 5_cts: with the 68 spare flops as sinks of the root gate's net the tree builder made 242 leaf buffers of 12 to 15 sinks (282 clock cells, 41.5 um2 at global route, latency 293 to 304 ps at SS) where release 1.4's bank had 107 leaves of 30 to 47 sinks (149 cells, 36.4 um2, 283 to 291 ps); sink clusters of up to 40 ask for release 1.4's leaf loading"
    bank_spend_slack  {}  1  1
        "bank, 3_global_place to 6_global_route: the grade bank with spares read 51.99 % of the 52 % ceiling routed (release 1.5's first run) with setup at +37.4 ps at SS against the +10 ps that a metal fix needs; timing-driven placement and setup repair give the slack beyond their margins for area (set_opt_config -spend_slack), the source that the plan names after repair's buffers: cells upsized on paths with slack"
    top_scan_en_port_buffer  {}  BUFx12f_ASAP7_75t_R  BUFx12f_ASAP7_75t_R
        "top, 5_cts and 6_global_route: with the spine's spare clusters the scan enable's port net, 31 loads left after the enable tree, read 320.9 and 321.1 ps at two trunk buffers against the 320 ps slew limit on placement estimates at 5_cts (release 1.5's first top run), where release 1.4 met it there and buffered the port at 6_global_route; the same strong buffer at the pin goes in ahead of the tree stage's repair, as at the grade bank"
    bank_core_um  {82.296 126.36}  {82.296 126.36}  {122.634 86.4}
        "bank, 1_floorplan and the floorplan check: core and die, um. Release 1.2 and the grade: 1,524 sites by 468 rows, the routed area at 52 % over the outer column of three 256x64 macros on whole rows (plan section 13.2). Wide: two banks stack in the 180 um slot on the 43.2 um step, 320 rows (86.4 um), and 2,271 sites (122.634 um) from the 10,600 um2 bound, about 54 um2 under 52 % with cells, taps, spares, hold padding and macros (plan section 23.3)"
    bank_die_area_limit_um2  10470  10470  10600
        "bank, 1_floorplan and the floorplan check: the partition's die-area goal of the product's locked limits, um2"
    bank_north_cut_rows  0  0  1
        "bank, 1_floorplan: rows left out under the bank's north edge. Release 1.2 and the grade stack their banks 3.24 um apart. At wide the north pair abuts the south pair at 86.4 um (plan section 23.6), where both banks' edge rails and their M1-M2 via arrays would lie on one line: the first top run's deck found 964 V1.S.1 markers (V1 cuts of the two banks under 27 nm apart) along y = 86.4 um in the windows it ran. One row left out puts the south bank's last rail 0.27 um under the north bank's first, as inside a bank"
    bank_arrangement  release  release  wide_b
        "bank, 1_floorplan and the floorplan check: macro columns (flow/bank/plan.tcl). Release 1.2 and the grade: three 256x64 at the west edge, counter in the middle, the sampler column in front. Wide: the two signature macros flush west, then the samplers' column, then the counter's nearest the spine edge; at global route it read +35.1 ps setup at SS, +123.9 ps on the SRAM path group and 6 gcell edges over the adjusted capacity, against +30.8 ps, +113.1 ps and 14 with the counter and samplers swapped (wide_a), for 4 % more wire (plan section 23.4)"
    bank_pin_pitch_um  0.384  0.384  0.288
        "bank, 1_floorplan: pin pitch on the spine edge, um; the north side of the clock holds 135 of the 241 pins, which at wide must fit in the 43.2 um north of the edge's middle: 6 M4 tracks (plan section 23.5)"
    top_pin_table  flow/top/pins_release_1_2.txt  flow/top/pins_release_1_2.txt  flow/top/pins_release_1_2.txt
        "top, 1_floorplan: the grade drops into release 1.2's slot, so its pins stand where release 1.2's do; the tool's own pin placement follows the netlist and moved 244 of 318 pins. The 1.1 GHz top, laid out anew from release 1.2's patched RTL in release 1.8, keeps release 1.2's pins from the same table: with the tool's own placement 253 pins stood elsewhere and 230 in another order on the edge (release run 14, lenham_dbp_1g2's [frozen] against it). Wide keeps release 1.2's pin sides and order from the same table, on its own die (top_pin_table_frame)"
    top_pin_table_frame  {}  {}  {82.296 255.96}
        "top, 1_floorplan: the die on which top_pin_table was taken, as its bank width and die height in um; wide keeps release 1.2's pin sides and order, each pin at its distance from the spine's west edge (40.32 um further east, the M5 pitches nearest the 40.338 um wider bank) and from its own die edge (plan section 23.5)"
}

set ::grade_settings [dict create]
foreach {name release grade wide reason} $::grade_rows {
    dict set ::grade_settings $name [dict create 1g1 $release 1g2 $grade wide $wide reason $reason]
}

# The value of one setting in this run's grade; an unknown name stops the stage.
proc grade {name} {
    if {![dict exists $::grade_settings $name]} {
        error "grade.tcl: no setting $name"
    }
    return [dict get $::grade_settings $name $::grade_name]
}

puts "grade: $::grade_name"
