# ==============================================================================
# top_2_route.tcl : release 1.6's top fix, detailed route of the touched nets
# ==============================================================================
#
# The nets that 1_rewire changed are laid in the top's signal metal, M2 to
# M7 with the pins on M1, the layers of release 1.5's routing; M8 and M9
# carry the grid alone. Every other wire stays. Writes 2_route.odb and the
# list of nets whose wires changed.

source flow/top/setup.tcl
source flow/top/route_setup.tcl
source flow/fix/common.tcl

set fix(bottom_layer) M2   ;# M1 holds the cells' pins and rails
set fix(top_layer)    M7   ;# the top's top signal layer

read_timing_views {SS FF}
read_db $::env(TOP_BUILD)/1_rewire.odb
read_route_constraints

set before [wire_signatures]
fix_route $::env(TOP_BUILD)/reports/2_route_drc.rpt $fix(bottom_layer) $fix(top_layer)
fix_check_routed 2_route

set rerouted {}
dict for {name signature} [wire_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
        lappend rerouted $name
    }
}
fix_say "nets with new wires: [llength $rerouted]: [lrange $rerouted 0 40]"

# The router may move a sound wire aside; here it must lay the touched nets
# alone, so that the fix's metal is the metal of its own connections.
set touched [fix_touched_nets_of [read_changes $::env(TOP_BUILD)/1_rewire_changes.txt]]
set beside [lmap name $rerouted {expr {$name in $touched ? [continue] : $name}}]
fix_say "nets with new wires beside the touched ones: [llength $beside] [lrange $beside 0 20]"
if {[llength $beside] > 0} {
    error "2_route: the router moved [llength $beside] nets that the fix did not touch"
}
set channel [open $::env(TOP_BUILD)/2_route_nets.txt w]
puts $channel "# nets whose wires the fix laid or moved (written by flow/fix/top_2_route.tcl)"
foreach name $rerouted {
    puts $channel [list $name]
}
close $channel
write_db $::env(TOP_BUILD)/2_route.odb
puts "stage: $::env(TOP_BUILD)/2_route.odb written"
