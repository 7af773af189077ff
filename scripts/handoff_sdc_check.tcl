# ==============================================================================
# handoff_sdc_check.tcl : hand-off constraints read on the level's netlist
# ==============================================================================
#
# Environment:
#   HANDOFF_LEVEL      top module of the level
#   HANDOFF_NETLIST    final netlist of the level
#   HANDOFF_LIBS_SS    Liberty files of the slow corner
#   HANDOFF_SDC_FILE   one resolved constraints file
#
# The file is read as the integrator reads it, without SIGNOFF_MODE and
# without /opt/signoff/sdc.tcl. Everything that the timer prints after the
# marker line "check: reading" is the file's; the make rule fails on any
# warning or error there. The script itself fails when the file creates no
# clock or leaves no path timed.

set level $::env(HANDOFF_LEVEL)
set sdc   $::env(HANDOFF_SDC_FILE)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
foreach lib $::env(HANDOFF_LIBS_SS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level

# ------------------------------------------------------------------------------
# Constraints, with nothing from the sign-off set-up in the session
# ------------------------------------------------------------------------------
unset -nocomplain ::env(SIGNOFF_MODE) ::env(SDC_WITHOUT_DRIVERS)
puts "check: reading $sdc"
read_sdc $sdc
puts "check: read"

# ------------------------------------------------------------------------------
# Something to time
# ------------------------------------------------------------------------------
set clocks [all_clocks]
if {![llength $clocks]} {
    error "handoff_sdc_check: $sdc creates no clock"
}
set paths [find_timing_paths -path_delay max -group_path_count 1]
if {![llength $paths]} {
    error "handoff_sdc_check: $sdc leaves no timed path"
}
puts "check: $sdc: [llength $clocks] clock(s), worst setup slack [format %.1f [get_property [lindex $paths 0] slack]] ps at SS without parasitics"
