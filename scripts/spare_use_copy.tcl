# ==============================================================================
# spare_use_copy.tcl : a copy of a routed level with spares taken, for the
#                      self-tests of the spare map, reach and picture
# ==============================================================================
#
#   SPARE_DB=8_final.odb SPARE_COPY=DIR/NAME [SPARE_CLUSTER=NN] [SPARE_LOOSE=MM] \
#       [SPARE_TAKE_ALL=1] laypnr -threads 1 -exit scripts/spare_use_copy.tcl
#
# Writes NAME.odb and NAME.def: the level with cluster NN's (default the
# first cluster's) select (sel_ao22 A1), NAND (A) and first flop (D) moved
# from the cluster's tie net onto a functional net, the D net of the first
# scan flop, as a metal fix takes spares, and its inverter inv1 driving its
# XOR's B on a new net (an output with a load, the input left on the tie);
# the cells stay where they are and nothing is routed again (the copy is
# for connectivity, not for timing).
# With SPARE_TAKE_ALL=1, every spare of cluster NN is taken instead: each
# cell's first input onto the functional net, the tie-high's output onto the
# NAND's B and the tie-low's output onto a new net, so that no kind of that
# cluster is left unused.
# With SPARE_LOOSE=MM, cluster MM's NOR, which the copy leaves unused, also
# loses its dont_touch, which the map must refuse.
# Prints 'INFO copy ... ' lines naming every change, and 'FAIL ...' and
# exits 1 when a cell or net it needs is missing.

proc stop {text} {
    puts "FAIL spare_use_copy: $text"
    exit 1
}

foreach var {SPARE_DB SPARE_COPY} {
    if {![info exists ::env($var)]} { stop "$var is not set" }
}
if {[catch {read_db $::env(SPARE_DB)} error]} { stop "read_db $::env(SPARE_DB): $error" }
set block [ord::get_db_block]

# The cluster: given, or the lowest number that has a first flop
if {[info exists ::env(SPARE_CLUSTER)]} {
    set tag [format "spare_c%02d" [scan $::env(SPARE_CLUSTER) %d]]
} else {
    set numbers {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_c([0-9]+)_dff0$} [$inst getName] -> number]} { lappend numbers [scan $number %d] }
    }
    if {[llength $numbers] == 0} { stop "no spare flop in $::env(SPARE_DB)" }
    set tag [format "spare_c%02d" [lindex [lsort -integer $numbers] 0]]
}

# The functional net: the D net of the first scan flop in name order
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops [$inst getName] }
}
if {[llength $flops] == 0} { stop "no scan flop" }
set donor [$block findInst [lindex [lsort $flops] 0]]
set data [[$donor findITerm D] getNet]
if {$data eq "NULL"} { stop "[$donor getName]/D is open" }

# A spare's pin onto the functional net; dont_touch of the cell and of the
# tie net is lifted for the edit and set again, as a fix's own edit leaves it
proc take {inst_name pin net} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { stop "no $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { stop "$inst_name has no pin $pin" }
    set before [$iterm getNet]
    set held {}
    foreach n [list $before $net] {
        if {$n ne "NULL" && [$n isDoNotTouch]} { $n setDoNotTouch 0; lappend held $n }
    }
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch 1
    foreach n $held { $n setDoNotTouch 1 }
    puts "INFO copy $inst_name/$pin: from [expr {$before eq "NULL" ? "-" : [$before getName]}] to [$net getName]"
}

if {[info exists ::env(SPARE_TAKE_ALL)] && $::env(SPARE_TAKE_ALL)} {
    # Every spare of the cluster: each cell's first input onto the functional
    # net, the tie-high's output onto the NAND's second input, and the
    # tie-low's output onto a new net of its own
    foreach {kind pin} {nand2 A nor2 A xor2 A aoi21 A1 sel_ao22 A1 sel_inv A inv1 A inv3 A
                        buf2 A buf4 A dff0 D dff1 D} {
        take ${tag}_$kind $pin $data
    }
    set hi [[[$block findInst ${tag}_tiehi] findITerm H] getNet]
    if {$hi eq "NULL"} { stop "${tag}_tiehi/H is open" }
    take ${tag}_nand2 B $hi
    take ${tag}_tielo L [odb::dbNet_create $block spare_copy_low]
} else {
    take ${tag}_sel_ao22 A1 $data
    take ${tag}_nand2 A $data
    take ${tag}_dff0 D $data

    # An output that drives a load: the cluster's inverter (input left on the
    # tie) onto a new net that the cluster's XOR reads at B
    set out_net [odb::dbNet_create $block spare_copy_out]
    take ${tag}_inv1 Y $out_net
    take ${tag}_xor2 B $out_net
}

if {[info exists ::env(SPARE_LOOSE)]} {
    set loose [format "spare_c%02d_nor2" [scan $::env(SPARE_LOOSE) %d]]
    set inst [$block findInst $loose]
    if {$inst eq "NULL"} { stop "no $loose" }
    $inst setDoNotTouch 0
    puts "INFO copy $loose: dont_touch lifted, left unused"
}

set out $::env(SPARE_COPY)
file mkdir [file dirname $out]
write_db $out.odb
write_def $out.def
puts "INFO copy written: $out.odb and $out.def (functional net [$data getName], from [$donor getName]/D)"
exit 0
