# ============================================================================
# trunk_layers.tcl
# Upper routing layers for the stall trunk
# ============================================================================

# The router's own set_net_routing keeps the trunk on the upper signal
# layers in estimates, repair and routing. It is given again in each stage,
# because every stage starts a new session from the saved database.
set trunk_nets [get_nets -quiet {stall_trunk_root stall_trunk_branch_*}]
if {[llength $trunk_nets] == 0} {
    puts "trunk_layers.tcl: no stall trunk yet"
} else {
    set_net_routing -layers $::env(TRUNK_LAYERS) $trunk_nets
    puts "trunk_layers.tcl: [llength $trunk_nets] stall trunk nets on $::env(TRUNK_LAYERS)"
}
