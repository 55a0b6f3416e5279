# ============================================================================
# trunk_layers.tcl
# Upper routing layers for the stall trunk and the macro clock wires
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

# The macro clock wires, from each feed buffer to its clock gate and from
# the gate to the macro's clock pin, run up to 100 um across the macro
# channels. They take the same layers: M5 as the estimates assume, and M6
# and M7 with about 60% of the resistance of M4 and M5.
set macro_clock_nets [get_nets -quiet macro_clock_feed_net_*]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set net [[$inst findITerm clk] getNet]
        if {$net ne "NULL"} {
            lappend macro_clock_nets [get_nets [string map {\\ {}} [$net getName]]]
        }
    }
}
if {[llength [get_nets -quiet macro_clock_feed_net_*]] == 0} {
    puts "trunk_layers.tcl: no macro clock feeds yet"
} else {
    set_net_routing -layers $::env(TRUNK_LAYERS) $macro_clock_nets
    puts "trunk_layers.tcl: [llength $macro_clock_nets] macro clock nets on $::env(TRUNK_LAYERS)"
}
