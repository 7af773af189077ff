# ==============================================================================
# bank_2_route.tcl : release 1.6's bank fix, detailed route of the touched nets
# ==============================================================================
#
# The nets that 1_rewire changed carry no wires and have their global routes;
# every other wire of release 1.5 stays. They are laid in the bank's own
# metal, M2 to M6 with the pins on M1, the layers of release 1.5's routing.
# Writes 2_route.odb and the list of nets whose wires changed, which must be
# nets that 1_rewire touched; the layers of the change are judged by the
# sign-off configuration's [frozen] (every layer but M1 to M6 and V1 to V5
# kept).

source flow/common/setup.tcl
source flow/bank/plan.tcl
source flow/bank/route_setup.tcl
source flow/fix/common.tcl

set fix(bottom_layer) M2   ;# M1 holds the cells' pins and rails, as in the release's routing
set fix(top_layer)    M6   ;# the bank's top routing layer; M7 and up belong to the top

read_db $build/1_rewire.odb
read_timing_views {SS FF}
read_route_constraints

set before [wire_signatures]
fix_route $build/2_route_drc.rpt $fix(bottom_layer) $fix(top_layer)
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
set touched [fix_touched_nets_of [read_changes $build/1_rewire_changes.txt]]
set beside [lmap name $rerouted {expr {$name in $touched ? [continue] : $name}}]
fix_say "nets with new wires beside the touched ones: [llength $beside] [lrange $beside 0 20]"
if {[llength $beside] > 0} {
    error "2_route: the router moved [llength $beside] nets that the fix did not touch"
}
set channel [open $build/2_route_nets.txt w]
puts $channel "# nets whose wires the fix laid or moved (written by flow/fix/bank_2_route.tcl)"
foreach name $rerouted {
    puts $channel [list $name]
}
close $channel
save_stage 2_route
