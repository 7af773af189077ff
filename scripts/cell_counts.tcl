# ==============================================================================
# cell_counts.tcl : cell counts of a netlist by kind and Vt
# ==============================================================================
#
#   tclsh scripts/cell_counts.tcl NETLIST.v
#
# Kinds: flops, clock gates, buffers and inverters, tie cells, other logic,
# and macros (any cell that is not an ASAP7 standard cell). Vt shares count
# every standard cell.

lassign $argv netlist

set channel [open $netlist r]
set text [read $channel]
close $channel

set keywords {module endmodule input output inout wire assign reg}

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------
set kinds {flop clock_gate buffer tie logic tap macro}
foreach kind $kinds {
    set count($kind) 0
}
foreach vt {R L SL} {
    set vt_count($vt) 0
}

foreach {match cell} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(} $text] {
    if {$cell in $keywords} {
        continue
    }
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $cell -> base vt]} {
        incr count(macro)
        continue
    }
    incr vt_count($vt)

    switch -glob -- $base {
        DFF*   -
        SDF*   -
        ASYNC* { incr count(flop) }
        ICG*   { incr count(clock_gate) }
        BUF*   -
        HB*    -
        INV*   -
        CKINV* { incr count(buffer) }
        TIE*   { incr count(tie) }
        TAP*   -
        FILL*  -
        DECAP* { incr count(tap) }
        default { incr count(logic) }
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set cells [expr {$count(flop) + $count(clock_gate) + $count(buffer) + $count(tie) + $count(logic)}]
if {$cells == 0} {
    puts stderr "cell_counts: no standard cell found in $netlist"
    exit 1
}

puts "cell counts of $netlist"
puts [format "  %-28s %7d" "standard cells (no taps)" $cells]
puts [format "  %-28s %7d" "flops" $count(flop)]
puts [format "  %-28s %7d" "clock gates" $count(clock_gate)]
puts [format "  %-28s %7d" "buffers and inverters" $count(buffer)]
puts [format "  %-28s %7d" "tie cells" $count(tie)]
puts [format "  %-28s %7d" "other logic" $count(logic)]
puts [format "  %-28s %7d" "taps and fill" $count(tap)]
puts [format "  %-28s %7d" "macros" $count(macro)]

foreach vt {R L SL} name {RVT LVT SLVT} {
    set share [expr {100.0 * $vt_count($vt) / ($cells + $count(tap))}]
    puts [format "  %-28s %7d  %5.1f %%" $name $vt_count($vt) $share]
}
