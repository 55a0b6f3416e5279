# ============================================================================
# pre_cts.tcl
# Clock wire values and macro clock pins before the tree
# ============================================================================

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------

# The platform's clock wire value (51 ohm/um) is that of the lower layers.
# The tree is routed on M4 and M5, so it is estimated with M5's values.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The SRAM clock pins are taken off clk_core while the tree is built, because
# the tree builder would give them a tree of their own that arrives long
# before the registers. post_cts.tcl hangs each one on a register leaf.
set ::parked_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    set clock_net [$clock_pin getNet]
    if {$clock_net eq "NULL"} {
        error "pre_cts.tcl: [$inst getName] has no clock"
    }
    lappend ::parked_macro_clocks [list [$inst getName] [$clock_net getName]]
    $clock_pin disconnect
}
puts "pre_cts.tcl: [llength $::parked_macro_clocks] macro clock pins parked"

# ----------------------------------------------------------------------------
# Tree settings
# ----------------------------------------------------------------------------

source $::env(CLOCK_TREE_TCL)
