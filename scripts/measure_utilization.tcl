# ==============================================================================
# measure_utilization.tcl : partition utilization over its die
# ==============================================================================
#
#   MEASURE_LEFS="TECH.lef CELLS.lef ..." MEASURE_DEF=FINAL.def \
#       openroad -no_init -exit scripts/measure_utilization.tcl
#
# Cells, taps and macros over the die (the partition's core is its die);
# fill and decap cells are left out. Target 52 %, read as a ceiling.

set limit_pct 52.0

proc fail {reason} {
    puts "MEASURE partition_utilization - % $::limit_pct FAIL ($reason)"
    exit 1
}

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------
foreach name {MEASURE_LEFS MEASURE_DEF} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach lef $::env(MEASURE_LEFS) {
    if {![file readable $lef]} { fail "no file $lef" }
    if {[catch {read_lef $lef} error]} { fail "read_lef $lef: $error" }
}
if {![file readable $::env(MEASURE_DEF)]} { fail "no file $::env(MEASURE_DEF)" }
if {[catch {read_def $::env(MEASURE_DEF)} error]} { fail "read_def: $error" }

set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in the DEF" }
set dbu [$block getDefUnits]

# ------------------------------------------------------------------------------
# Areas in um2
# ------------------------------------------------------------------------------
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
if {$die_area <= 0} { fail "empty die" }

foreach kind {cell tap macro} {
    set area($kind)  0.0
    set count($kind) 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set type   [$master getType]
    if {[string match "FILLER*" $name] || [string match "DECAP*" $name] || $type eq "CORE_SPACER"} {
        continue
    }
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match "TAPCELL*" $name] || $type eq "CORE_WELLTAP"} {
        set kind tap
    } else {
        set kind cell
    }
    set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count($kind)
}
if {$count(cell) == 0} { fail "no standard cell placed" }

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set used [expr {$area(cell) + $area(tap) + $area(macro)}]
set pct  [expr {100.0 * $used / $die_area}]
puts [format "INFO %s: die %.2f x %.2f um = %.1f um2" [$block getName] [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $die_area]
puts [format "INFO cells %d (%.1f um2), taps %d (%.1f um2), macros %d (%.1f um2)" \
          $count(cell) $area(cell) $count(tap) $area(tap) $count(macro) $area(macro)]
set verdict [expr {$pct <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "MEASURE partition_utilization %.2f %% %g %s" $pct $limit_pct $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
