# ==============================================================================
# 1_cells.tcl : BANK_OFF cells added to the routed release top
# ==============================================================================
#
# Release 1.2 adds CTRL[15:12] BANK_OFF. The stage adds its four register
# bits as scan flops of the register group, the masking of each bank's
# prediction code, the read-back of the field, and stitches the new flops
# into the nearest scan chains. New cells take free sites beside the logic
# they serve; no existing cell moves. The edits run inside an incremental
# global route, whose end routes the touched nets on the gcell grid; their
# old wires are removed, and 2_route lays them in detail.
#
# Writes 1_cells.odb, the touched nets (1_cells_nets.txt), and the start's
# cells, wires and slack (start_cells.txt, start_wires.txt, start_slack.txt)
# for the summary of the last stage.

source [file dirname [info script]]/setup.tcl

read_timing_views {SS FF}

read_db $::env(ECO_START)
read_route_constraints
set_route_layers

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set eco(banks)       4                          ;# one BANK_OFF bit a bank
set eco(code_bits)   2                          ;# prediction code bits a bank
set eco(flop_cell)   SDFHx1_ASAP7_75t_R         ;# the master of the other CTRL flops
set eco(anchor)      {u_regs.ctrl_enable_q$_SDFFE_PP0P_}   ;# CTRL.ENABLE: clock, reset and write strobe
set eco(flop_name)   {u_regs.ctrl_bank_off_q\[%d\]$_SDFFE_PP0P_}  ;# the patched synthesis' names
set eco(code_flop)   {u_pred_merge.prd_code_q\[%d\]$_DFF_P_}       ;# bank b's bits are 2b and 2b+1
set eco(hrdata_flop) {u_regs.hrdata_q\[%d\]$_DFFE_PP_}           ;# AHB read data, bits 15:12 take the field
set eco(read_flop)   {u_regs.read_q$_SDFF_PP0_}              ;# a read in its first data-phase cycle
set eco(addr_flop)   {u_regs.addr_q\[%d\]$_DFFE_PP_}            ;# the registered word address, bits 8:2
set eco(field_lsb)   12                         ;# CTRL[15:12], one bit a bank
set eco(far_buffer)  BUFx4_ASAP7_75t_R          ;# drives the 160 um to the prediction registers
set eco(scan_leaf)   scan_enable_leaf_*         ;# leaf nets of the scan enable tree

# ------------------------------------------------------------------------------
# Start: cells, wires and slack of the release database
# ------------------------------------------------------------------------------
read_spef $::env(ECO_START_SPEF)
set start_slack [slack_line]
puts "eco: release database, $start_slack"
set start_cells [cell_snapshot]
set start_wires [wire_snapshot]
write_dict $eco_build/start_cells.txt $start_cells
write_dict $eco_build/start_wires.txt $start_wires
write_list $eco_build/start_slack.txt [list $start_slack]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
proc inst_named {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc master_of {inst} {
    [$inst getMaster] getName
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [master_of $inst]
}

# The first cell ahead of a net that is no buffer, and its output net
proc source_of {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list NULL $net]
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return [list $inst $net]
        }
        set net [pin_net $inst A]
    }
}

# The nets after the buffers behind a port that feed logic, with the number
# of buffers ahead of each
proc port_branches {port} {
    set branches {}
    set stack [list [list [[[block] findBTerm $port] getNet] 0]]
    while {[llength $stack] > 0} {
        lassign [lindex $stack end] net depth
        set stack [lrange $stack 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[is_buffer [$iterm getInst]]} {
                lappend stack [list [pin_net [$iterm getInst] Y] [expr {$depth + 1}]]
            } else {
                lappend branches [list $net $depth]
            }
        }
    }
    return [lsort -unique $branches]
}

# Cell and net names stay apart: a netlist cannot hold both under one name.
proc new_net {name} {
    if {[[block] findNet $name] ne "NULL" || [[block] findInst $name] ne "NULL"} {
        error "eco: a net or cell $name already exists"
    }
    odb::dbNet_create [block] $name
}

# A new cell at the place of an existing one, left to the legalizer
set new_cells {}
proc new_cell {master name near pins} {
    if {[[block] findInst $name] ne "NULL" || [[block] findNet $name] ne "NULL"} {
        error "eco: a cell or net $name already exists"
    }
    set inst [odb::dbInst_create [block] [master_named $master] $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    lassign [$near getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    return $inst
}

proc master_named {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco: no cell $name"
    }
    return $master
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# ------------------------------------------------------------------------------
# Signals of the register group, read from CTRL.ENABLE's next-state logic
# ------------------------------------------------------------------------------
# Synthesis gave CTRL.ENABLE (QN only) D = AO32(hwdata[0], rst_n, wr_ctrl,
# !wr_ctrl, NOR2(QN, !rst_n)): load the write data while wr_ctrl_q is 1,
# else hold, and 0 under reset. The new bits take the same nets.
set anchor [inst_named $eco(anchor)]
if {[master_of $anchor] ne $eco(flop_cell)} {
    error "eco: $eco(anchor) is a [master_of $anchor], not $eco(flop_cell)"
}
set gated_clock [pin_net $anchor CLK]
lassign [source_of [pin_net $anchor D]] next_cell
if {![string match AO32* [master_of $next_cell]]} {
    error "eco: the next state of $eco(anchor) is no AO32 but [master_of $next_cell]"
}
set reset_high  [pin_net $next_cell A2]   ;# rst_n
set write_high  [pin_net $next_cell A3]   ;# wr_ctrl_q
set write_low   [pin_net $next_cell B1]   ;# !wr_ctrl_q
lassign [source_of [pin_net $next_cell B2]] hold_cell
if {![string match NOR2* [master_of $hold_cell]]} {
    error "eco: the hold term of $eco(anchor) is no NOR2 but [master_of $hold_cell]"
}
set anchor_qn [pin_net $anchor QN]
if {[pin_net $hold_cell A] eq $anchor_qn} {
    set reset_low [pin_net $hold_cell B]
} else {
    set reset_low [pin_net $hold_cell A]
}

# The write strobe pair must come from wr_ctrl_q's QN, one of them inverted.
set strobe [inst_named {u_regs.wr_ctrl_q$_SDFF_PP0_}]
lassign [source_of $write_high] inverter
if {[lindex [source_of $write_low] 0] ne $strobe} {
    error "eco: [$write_low getName] is not wr_ctrl_q's QN"
}
if {![string match INV* [master_of $inverter]] || [lindex [source_of [pin_net $inverter A]] 0] ne $strobe} {
    error "eco: [$write_high getName] is not wr_ctrl_q's QN inverted"
}
puts "eco: gated clock [$gated_clock getName], rst_n [$reset_high getName], !rst_n [$reset_low getName], wr_ctrl [$write_high getName], !wr_ctrl [$write_low getName]"

# ------------------------------------------------------------------------------
# Scan: insertion points and enable leaves
# ------------------------------------------------------------------------------
# A new flop goes in ahead of a chain flop B: its SI takes B's scan input
# net and its QN drives B's SI. The candidates are the scan flops of the
# register group (same gated clock, so the shift link needs little hold),
# nearest first; each takes one new flop.
set chain_candidates {}
foreach iterm [$gated_clock getITerms] {
    set inst [$iterm getInst]
    if {[string match SDFH* [master_of $inst]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend chain_candidates [list $inst [distance $inst $anchor]]
    }
}
set chain_candidates [lmap item [lsort -integer -index 1 $chain_candidates] {lindex $item 0}]

# Leaves of the scan enable tree, by their loads' mean place
set leaves {}
foreach net [[block] getNets] {
    if {![string match $eco(scan_leaf) [$net getName]]} continue
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] ix iy
        incr x $ix
        incr y $iy
        incr count
    }
    if {$count > 0} {
        lappend leaves [list $net [expr {$x / $count}] [expr {$y / $count}] $count]
    }
}

proc nearest_leaf {inst taken} {
    lassign [$inst getLocation] x y
    set best {}
    foreach leaf $::leaves {
        lassign $leaf net lx ly count
        if {$net in $taken} continue
        set cost [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $cost < [lindex $best 1]} {
            set best [list $net $cost $count]
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Edits from here on are followed by an incremental global route
# ------------------------------------------------------------------------------
# The release's fill leaves no free site; it is removed here and placed again
# by the last stage.
remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Read of CTRL in the first data-phase cycle: read_q && addr_q[8:2] == 1
# ------------------------------------------------------------------------------
# The flops hold QN only: addr_q[2] and read_q are 1 where their QN is 0,
# addr_q[8:3] are 0 where their QN is 1.
set read_flop [inst_named $eco(read_flop)]
set addr_qn {}
for {set bit 2} {$bit <= 8} {incr bit} {
    dict set addr_qn $bit [pin_net [inst_named [format $eco(addr_flop) $bit]] QN]
}
set decode_low  [new_net bank_off_read_addr2]
set decode_mid  [new_net bank_off_addr_6_3_zero]
set decode_high [new_net bank_off_addr_8_3_zero]
set ctrl_read_n [new_net bank_off_ctrl_read_n]
new_cell NOR2x1_ASAP7_75t_R bank_off_decode_0 $read_flop \
    [list A [dict get $addr_qn 2] B [pin_net $read_flop QN] Y $decode_low]
new_cell AND4x1_ASAP7_75t_R bank_off_decode_1 $read_flop \
    [list A [dict get $addr_qn 3] B [dict get $addr_qn 4] C [dict get $addr_qn 5] D [dict get $addr_qn 6] Y $decode_mid]
new_cell AND3x1_ASAP7_75t_R bank_off_decode_2 $read_flop \
    [list A [dict get $addr_qn 7] B [dict get $addr_qn 8] C $decode_mid Y $decode_high]
new_cell NAND2x1_ASAP7_75t_R bank_off_decode_3 $read_flop \
    [list A $decode_low B $decode_high Y $ctrl_read_n]

# ------------------------------------------------------------------------------
# The four BANK_OFF bits
# ------------------------------------------------------------------------------
set chain_links {}
set leaves_taken {}
for {set bank 0} {$bank < $eco(banks)} {incr bank} {
    set bit [expr {$eco(field_lsb) + $bank}]

    # Write data: the branch of ahb_hwdata[12+b] behind the most hold buffers,
    # as the other registers of the group take it.
    set branch [lindex [lsort -integer -decreasing -index 1 [port_branches "ahb_hwdata\[$bit\]"]] 0]
    set write_data [lindex $branch 0]

    set qn      [new_net bank_off_qn_$bank]
    set next    [new_net bank_off_d_$bank]
    set hold    [new_net bank_off_hold_$bank]
    set far     [new_net bank_off_far_$bank]

    # Next state: reset to 0 under !rst_n, load ahb_hwdata[12+b] while
    # wr_ctrl_q is 1, else hold (q = !QN).
    set flop [new_cell $eco(flop_cell) [format $eco(flop_name) $bank] $anchor \
                  [list CLK $gated_clock D $next QN $qn]]
    new_cell AO32x1_ASAP7_75t_R bank_off_next_$bank $anchor \
        [list A1 $write_data A2 $reset_high A3 $write_high B1 $write_low B2 $hold Y $next]
    new_cell NOR2x1_ASAP7_75t_R bank_off_keep_$bank $anchor \
        [list A $qn B $reset_low Y $hold]

    # Scan: ahead of the nearest free chain flop of the group, SE on the
    # nearest leaf of the enable tree not yet taken; the leaf nets are held
    # (do-not-touch) and are freed only to take the pin.
    set successor ""
    foreach candidate $chain_candidates {
        if {$candidate ni [dict keys $chain_links]} {
            set successor $candidate
            break
        }
    }
    if {$successor eq ""} {
        error "eco: no chain flop left on [$gated_clock getName]"
    }
    set scan_in [pin_net $successor SI]
    [$flop findITerm SI] connect $scan_in
    [$successor findITerm SI] connect $qn
    dict set chain_links $successor $flop

    lassign [nearest_leaf $flop $leaves_taken] leaf leaf_cost leaf_loads
    lappend leaves_taken $leaf
    set held [$leaf isDoNotTouch]
    $leaf setDoNotTouch 0
    [$flop findITerm SE] connect $leaf
    $leaf setDoNotTouch $held
    puts "eco: [$flop getName] SI from [$scan_in getName] ahead of [$successor getName], SE on [$leaf getName] ($leaf_loads loads before)"

    # Masking: each code bit of the bank is ANDed with !BANK_OFF (QN) at the
    # spine-side register's D, through one buffer for the run down the spine.
    new_cell $eco(far_buffer) bank_off_far_buffer_$bank $anchor [list A $qn Y $far]
    for {set k 0} {$k < $eco(code_bits)} {incr k} {
        set index [expr {$eco(code_bits) * $bank + $k}]
        set code_flop [inst_named [format $eco(code_flop) $index]]
        set code_in  [pin_net $code_flop D]
        set masked   [new_net bank_off_code_d_$index]
        [$code_flop findITerm D] disconnect
        [$code_flop findITerm D] connect $masked
        new_cell AND2x2_ASAP7_75t_R bank_off_mask_$index $code_flop \
            [list A $code_in B $far Y $masked]
    }

    # Read-back: hrdata_q[12+b] takes BANK_OFF[b] on a read of CTRL, where
    # its D carries 0 before the ECO.
    set hrdata_flop [inst_named [format $eco(hrdata_flop) $bit]]
    set hrdata_in   [pin_net $hrdata_flop D]
    set read_bit    [new_net bank_off_read_$bank]
    set hrdata_d    [new_net bank_off_hrdata_d_$bank]
    new_cell NOR2x1_ASAP7_75t_R bank_off_readback_$bank $hrdata_flop \
        [list A $ctrl_read_n B $qn Y $read_bit]
    [$hrdata_flop findITerm D] disconnect
    [$hrdata_flop findITerm D] connect $hrdata_d
    new_cell OR2x2_ASAP7_75t_R bank_off_merge_$bank $hrdata_flop \
        [list A $hrdata_in B $read_bit Y $hrdata_d]
}
global_connect

# ------------------------------------------------------------------------------
# Places: free sites beside the logic served, every other cell held
# ------------------------------------------------------------------------------
set targets {}
foreach inst $new_cells {
    dict set targets [$inst getName] [$inst getLocation]
}
place_new_cells $new_cells

set moved [moved_cells $start_cells]
if {[llength $moved] > 0} {
    error "eco: [llength $moved] existing cells moved, first [lindex $moved 0]"
}
set report [open $eco_build/reports/1_cells_places.txt w]
set farthest 0
foreach inst $new_cells {
    lassign [dict get $targets [$inst getName]] tx ty
    lassign [$inst getLocation] x y
    set shift [microns [expr {abs($x - $tx) + abs($y - $ty)}]]
    set farthest [expr {max($farthest, $shift)}]
    puts $report [format "%-44s %-22s at %8.3f %8.3f um, %6.2f um from its target" \
                      [$inst getName] [master_of $inst] [microns $x] [microns $y] $shift]
}
close $report

# ------------------------------------------------------------------------------
# Touched nets: every net on a new cell loses its wires
# ------------------------------------------------------------------------------
set touched {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend touched $net
        }
    }
}
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $eco_build/reports/1_cells_congestion.rpt

write_list $eco_build/1_cells_nets.txt [lmap net $touched {$net getName}]
save_stage 1_cells

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
set kinds {}
foreach inst $new_cells {
    dict incr kinds [master_of $inst]
}
set kind_text [join [lmap {master count} $kinds {format "%d %s" $count $master}] ", "]
puts "eco: cells added [llength $new_cells] ($kind_text), moved 0; nets touched [llength $touched]; new cells within [format %.2f $farthest] um of their targets"
