# ==============================================================================
# spare_map.tcl : spare cell map of a routed level, and its checks
# ==============================================================================
#
#   SPARE_DB=8_final.odb SPARE_LEVEL=bank|top SPARE_MAP=spare_map.txt \
#       [SPARE_USED=none|report] laypnr -threads 1 -exit scripts/spare_map.tcl
#
# Writes SPARE_MAP: one row a spare instance (cluster, kind, master, place,
# orientation, dont_touch, use; for a flop its clock net and the chain of
# clock cells from it up to the root), then a summary. Spare names follow the
# insertion (spare_cNN_KIND, nets spare_cNN_tie and spare_cNN_hi).
#
# Use: a spare is 'used' when any input other than a flop's clock is off its
# cluster's tie net, or its output drives a load: for the tie-low, a pin
# other than its own cluster's spare inputs on spare_cNN_tie, or an output on
# another net; for the tie-high, an output off spare_cNN_hi or any pin on it;
# for every other spare, any pin or port on its output's net. Otherwise it
# is 'unused'. The summary lists each used spare with the nets of its pins.
#
# SPARE_USED says what a used spare is:
#   none (the default): a fault; every spare of the base layout must be
#        unused, and each reason of use is a FAIL line;
#   report: a metal fix's layout; used spares are marked and listed, and the
#        checks below hold the unused ones (a used spare need not be
#        dont_touch), with the masters, clusters and flop clocks of all.
#
# Each of these is a FAIL line, and the run exits 1:
#   - a database that can't be read, or one with no spare;
#   - a spare of an unknown kind, or of a master other than its kind's;
#   - a cluster that lacks a kind;
#   - with SPARE_USED=none, a used spare: a spare input that is not on its
#     cluster's tie net, a tie net that reaches anything but its cluster's
#     tie-low output and spare inputs, or a spare output connected to
#     anything (the tie pair's outputs: only to their own cluster's tie net,
#     or to nothing else on the tie-high net);
#   - an unused spare that is not dont_touch (with SPARE_USED=none, any
#     spare that is not);
#   - a flop whose clock does not reach the root through buffers alone:
#     at the bank, the root clock gate's output u_root_gate.u_icg/GCLK,
#     with no other clock gate on the way; at the top, the port mesh_clk,
#     with no clock gate on the way.
# The last line is 'MEASURE spare_map_LEVEL FAULTS faults 0 PASS|FAIL'.

# Kinds and their masters (the spare cluster mix of plan section 21)
set kinds {
    nand2    NAND2x1_ASAP7_75t_R
    nor2     NOR2x1_ASAP7_75t_R
    xor2     XOR2x2_ASAP7_75t_R
    aoi21    AOI21x1_ASAP7_75t_R
    sel_ao22 AO22x1_ASAP7_75t_R
    sel_inv  INVx1_ASAP7_75t_R
    inv1     INVx1_ASAP7_75t_R
    inv3     INVx3_ASAP7_75t_R
    buf2     BUFx2_ASAP7_75t_R
    buf4     BUFx4_ASAP7_75t_R
    tiehi    TIEHIx1_ASAP7_75t_R
    tielo    TIELOx1_ASAP7_75t_R
    dff0     DFFHQNx1_ASAP7_75t_R
    dff1     DFFHQNx1_ASAP7_75t_R
}
set kind_names [dict keys $kinds]

# DEF's names of the database's orientations
set def_orient {R0 N R90 W R180 S R270 E MY FN MX FS MYR90 FE MXR90 FW}

set faults {}
set name "spare_map"

proc fault {text} {
    lappend ::faults $text
}

# A reason why a spare is used; with SPARE_USED=none also a fault
set uses [dict create]
proc mark_use {inst_name text} {
    dict lappend ::uses $inst_name $text
    if {$::used_mode eq "none"} { fault $text }
}

# A read error ends the run at once.
proc stop {text} {
    puts "FAIL $text"
    puts "MEASURE $::name - faults 0 FAIL ($text)"
    exit 1
}

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------
foreach var {SPARE_DB SPARE_LEVEL SPARE_MAP} {
    if {![info exists ::env($var)]} { stop "$var is not set" }
}
set level $::env(SPARE_LEVEL)
set name "spare_map_$level"
set used_mode [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : "none"}]
if {$used_mode ni {none report}} { stop "SPARE_USED is $used_mode, not none or report" }
switch $level {
    bank { set root "u_root_gate.u_icg/GCLK" }
    top  { set root "port mesh_clk" }
    default { stop "SPARE_LEVEL is $level, not bank or top" }
}
set db_path $::env(SPARE_DB)
if {![file readable $db_path]} { stop "no file $db_path" }
if {[catch {read_db $db_path} error]} { stop "read_db $db_path: $error" }
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "no block in $db_path" }
set dbu [$block getDbUnitsPerMicron]
set db_sum [lindex [exec sha256sum $db_path] 0]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc net_name {net} {
    return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

# ------------------------------------------------------------------------------
# Spares by cluster
# ------------------------------------------------------------------------------
set spares {}
foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![string match spare_* $inst_name]} continue
    if {![regexp {^spare_c([0-9]+)_([a-z0-9_]+)$} $inst_name -> cluster kind] || $kind ni $kind_names} {
        fault "$inst_name: not a spare name of a known kind"
        continue
    }
    # Sorted by cluster number, then in the order of the kinds above
    set key [format "%06d %02d" [scan $cluster %d] [lsearch $kind_names $kind]]
    lappend spares [list $key $cluster $kind $inst]
    dict lappend members $cluster $kind
}
if {[llength $spares] == 0} { stop "no spare instance in $db_path" }
set spares [lsort -index 0 $spares]
set clusters [lsort -dictionary [dict keys $members]]

foreach cluster $clusters {
    foreach kind $kind_names {
        if {$kind ni [dict get $members $cluster]} {
            fault "spare_c${cluster}: no $kind"
        }
    }
}

# ------------------------------------------------------------------------------
# Clock of a flop: the chain of cells from its clock pin up to the root
# ------------------------------------------------------------------------------
# Returns {ok chain reason}; chain lists the nets and cells from the flop up.
proc clock_chain {iterm} {
    set net [$iterm getNet]
    set chain {}
    for {set step 0} {$step < 64} {incr step} {
        if {$net eq "NULL"} { return [list 0 $chain "clock pin open"] }
        lappend chain [$net getName]
        set drivers {}
        foreach term [$net getITerms] {
            if {[[$term getMTerm] getIoType] eq "OUTPUT"} { lappend drivers [list iterm $term] }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { lappend drivers [list bterm $bterm] }
        }
        if {[llength $drivers] != 1} {
            return [list 0 $chain "net [$net getName] has [llength $drivers] drivers"]
        }
        lassign [lindex $drivers 0] type driver
        if {$type eq "bterm"} {
            lappend chain "port [$driver getName]"
            if {$::level eq "top" && [$driver getName] eq "mesh_clk"} { return [list 1 $chain ""] }
            return [list 0 $chain "reaches port [$driver getName], not $::root"]
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin    "[$inst getName]/[[$driver getMTerm] getName]"
        if {$::level eq "bank" && $pin eq "u_root_gate.u_icg/GCLK"} {
            lappend chain $pin
            return [list 1 $chain ""]
        }
        lappend chain "$pin ($master)"
        if {[string match ICG* $master]} {
            return [list 0 $chain "passes the clock gate [$inst getName] on the way to $::root"]
        }
        if {![string match BUF* $master] && ![string match HB* $master]} {
            return [list 0 $chain "passes [$inst getName] ($master), not a buffer"]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return [list 0 $chain "buffer [$inst getName] has no pin A"] }
        set net [$input getNet]
    }
    return [list 0 $chain "no root within 64 cells"]
}

# ------------------------------------------------------------------------------
# Each spare: place, dont_touch, pins
# ------------------------------------------------------------------------------
set rows {}
set area 0.0
foreach spare $spares {
    lassign $spare key cluster kind inst
    set inst_name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    set tag "spare_c$cluster"
    set want [dict get $kinds $kind]
    if {$master_name ne $want} { fault "$inst_name: master $master_name, not $want" }
    if {![$inst isPlaced]} { fault "$inst_name: not placed" }
    dict incr count_by_kind $kind
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]

    set box [$inst getBBox]
    set x  [um [$box xMin]]
    set y  [um [$box yMin]]
    set cx [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    set cy [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    set orient [dict get $def_orient [$inst getOrient]]

    set clock_net "-"
    set chain_text "-"
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set pin   [$mterm getName]
        set net   [$iterm getNet]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set io [$mterm getIoType]
        if {$io eq "INPUT" && [string match dff* $kind] && $pin eq "CLK"} {
            lassign [clock_chain $iterm] ok chain reason
            set clock_net [net_name $net]
            set chain_text [join $chain " < "]
            if {!$ok} { fault "$inst_name: clock $reason ([join $chain { < }])" }
            dict lappend flops_by_clock $clock_net $inst_name
        } elseif {$io eq "INPUT"} {
            if {[net_name $net] ne "${tag}_tie"} {
                mark_use $inst_name "$inst_name/$pin: on net [net_name $net], not ${tag}_tie"
            }
        } elseif {$kind eq "tielo"} {
            if {[net_name $net] ne "${tag}_tie"} {
                mark_use $inst_name "$inst_name/$pin: drives [net_name $net], not ${tag}_tie"
            }
        } elseif {$net ne "NULL"} {
            # An open output, or the tie-high's on its own net with no other pin
            set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$kind eq "tiehi" && [$net getName] ne "${tag}_hi"} {
                mark_use $inst_name "$inst_name/$pin: drives [$net getName], not ${tag}_hi"
            }
            if {$others > 0} {
                mark_use $inst_name "$inst_name/$pin: output connected to $others more pins on [$net getName]"
            }
        }
    }
    lappend rows [list $tag $kind $inst_name $master_name $x $y $cx $cy $orient \
                       [expr {[$inst isDoNotTouch] ? "yes" : "no"}] $clock_net $chain_text $inst]
}

# ------------------------------------------------------------------------------
# Tie nets: the cluster's tie-low output and its spares' inputs, nothing else
# ------------------------------------------------------------------------------
foreach cluster $clusters {
    set tag "spare_c$cluster"
    set tie [$block findNet ${tag}_tie]
    if {$tie eq "NULL"} { fault "$tag: no net ${tag}_tie"; continue }
    foreach iterm [$tie getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {![string match ${tag}_* $inst_name]} {
            mark_use ${tag}_tielo "${tag}_tie: reaches $inst_name/[[$iterm getMTerm] getName], not a spare of $tag"
        }
    }
    foreach bterm [$tie getBTerms] {
        mark_use ${tag}_tielo "${tag}_tie: reaches port [$bterm getName]"
    }
}

# ------------------------------------------------------------------------------
# Use and dont_touch of each spare; the pins of a used one
# ------------------------------------------------------------------------------
set used_rows {}
set used_by_kind [dict create]
foreach row $rows {
    lassign $row tag kind inst_name master_name x y cx cy orient touch clock_net chain_text inst
    set used [dict exists $uses $inst_name]
    if {$touch ne "yes" && ($used_mode eq "none" || !$used)} {
        fault "$inst_name: not dont_touch"
    }
    if {$used} {
        dict incr used_by_kind $kind
        set pins {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set text "[$mterm getName]=[net_name $net]"
            if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
                set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                append text " ($loads pins)"
            }
            lappend pins $text
        }
        lappend used_rows [format "summary: used %-20s %-22s %s" $inst_name $master_name [join $pins ", "]]
    }
}

# ------------------------------------------------------------------------------
# Map
# ------------------------------------------------------------------------------
set channel [open $::env(SPARE_MAP) w]
puts $channel "# Spare cell map of [$block getName] ($level level)"
puts $channel "# Generated by scripts/spare_map.tcl from $db_path (sha256 $db_sum); do not edit."
puts $channel "# origin: the placement point as DEF gives it (lower-left corner of the placed cell), um"
puts $channel "# centre: centre of the placed cell, um; orient: DEF orientation; dont_touch: as the database holds it"
puts $channel "# use: used when an input (a flop's clock aside) is off the cluster's tie net or the output drives a load, else unused (SPARE_USED=$used_mode)"
puts $channel "# clock chain, for a flop: its clock net, then each driving pin up to $root"
puts $channel "#"
set format "%-10s %-9s %-20s %-22s %9s %9s %9s %9s %-6s %-10s %-6s %-24s %s"
puts $channel [format $format cluster kind instance master origin_x origin_y centre_x centre_y orient dont_touch use clock_net "clock chain"]
foreach row $rows {
    lassign $row tag kind inst_name master_name x y cx cy orient touch clock_net chain_text
    set use [expr {[dict exists $uses $inst_name] ? "used" : "unused"}]
    puts $channel [format $format $tag $kind $inst_name $master_name \
                       [format %.3f $x] [format %.3f $y] [format %.3f $cx] [format %.3f $cy] \
                       $orient $touch $use $clock_net $chain_text]
}

set summary {}
lappend summary [format "summary: %d clusters, %d cells, %.2f um2" [llength $clusters] [llength $rows] $area]
lappend summary [format "summary: %d used, %d unused (SPARE_USED=%s)" [llength $used_rows] \
                     [expr {[llength $rows] - [llength $used_rows]}] $used_mode]
lappend summary {*}$used_rows
foreach kind $kind_names {
    set n [expr {[dict exists $count_by_kind $kind] ? [dict get $count_by_kind $kind] : 0}]
    set u [expr {[dict exists $used_by_kind $kind] ? [dict get $used_by_kind $kind] : 0}]
    lappend summary [format "summary: kind %-9s %4d cells, %s, %d used" $kind $n [dict get $kinds $kind] $u]
}
if {[info exists flops_by_clock]} {
    lappend summary "summary: [dict size $flops_by_clock] clock nets feed the spare flops"
    foreach net [lsort [dict keys $flops_by_clock]] {
        lappend summary [format "summary: clock %-24s %4d flops" $net [llength [dict get $flops_by_clock $net]]]
    }
} else {
    lappend summary "summary: no spare flop"
}
foreach text $faults {
    lappend summary "FAIL $text"
}
set verdict [expr {[llength $faults] == 0 ? "PASS" : "FAIL"}]
lappend summary "MEASURE $name [llength $faults] faults 0 $verdict"

puts $channel "#"
foreach line $summary {
    puts $channel "# $line"
    puts $line
}
close $channel
exit [expr {$verdict eq "PASS" ? 0 : 1}]
