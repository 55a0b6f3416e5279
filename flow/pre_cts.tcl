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
# Macro clock gates
# ----------------------------------------------------------------------------

# Each SRAM's clock comes from a clock gate of its own (acq_clock_gate in the
# RTL). The gates are taken off clk_core while the tree is built, because the
# tree builder would give the macros a tree of their own that arrives long
# before the registers. post_cts.tcl moves each gate next to its macro and
# hangs it on a register leaf.
set ::parked_macro_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set clock_net [[$inst findITerm clk] getNet]
    if {$clock_net eq "NULL"} {
        error "pre_cts.tcl: [$inst getName] has no clock"
    }
    set gate ""
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || [llength [$clock_net getITerms]] != 2} {
        error "pre_cts.tcl: [$inst getName] is not clocked by a clock gate of its own"
    }
    set gate_clock [$gate findITerm CLK]
    lappend ::parked_macro_gates [list [$inst getName] [$gate getName] [[$gate_clock getNet] getName]]
    $gate_clock disconnect
}
puts "pre_cts.tcl: [llength $::parked_macro_gates] macro clock gates parked"

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------

# The spare flops are taken off the clock too. Left on it, the tree builder
# gave clusters at the block's edge leaves of their own, with no register on
# them. post_cts.tcl hangs each one on the nearest leaf that drives registers.
set ::parked_spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    lappend ::parked_spare_flops [$inst getName]
    $clock_pin disconnect
}
puts "pre_cts.tcl: [llength $::parked_spare_flops] spare flop clock pins parked"

# ----------------------------------------------------------------------------
# Tree settings
# ----------------------------------------------------------------------------

source $::env(CLOCK_TREE_TCL)
