# ============================================================================
# revision_ties.tcl
# Hold the revision register's tie cell pairs
# ============================================================================

# Each bit of REV is a tie-high and a tie-low cell, of which one drives the
# read multiplexer. The stock tie repair would replace the driving cell with
# copies at the loads and drop the other, so both cells and the bit's net are
# made dont_touch before it runs. The flag is kept in the database, which
# holds them against every later repair too.

set block [ord::get_db_block]
set revision_cells 0
set revision_nets  0
foreach inst [$block getInsts] {
    if {![regexp {^u_ring\.g_rev\\\[[0-9]+\\\]\.u_bit\.u_tie_(high|low)$} [$inst getName]]} {
        continue
    }
    $inst setDoNotTouch 1
    incr revision_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            $net setDoNotTouch 1
            incr revision_nets
        }
    }
}

if {$revision_cells != 2 * $::env(REVISION_BITS)} {
    error "revision_ties.tcl: $revision_cells revision tie cells, expected [expr {2 * $::env(REVISION_BITS)}]"
}
puts "revision_ties.tcl: $revision_cells tie cells and $revision_nets nets held"
