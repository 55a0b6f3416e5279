# ============================================================================
# scan_stitch.tcl
# Location-based stitch of the sixteen scan chains
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set core_chains [expr {$chain_count - 1}]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

# The clock net is traced back through buffers, inverters and clock gates to
# its port. Results are kept per net, because thousands of flops share a few.
set ::port_of_net [dict create]

proc clock_port {net} {
    upvar #0 port_of_net cache
    set name [$net getName]
    if {[dict exists $cache $name]} {
        return [dict get $cache $name]
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[regexp {^ICG} $master]} {
                set port [clock_port [[$driver findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set port [clock_port [[$driver findITerm A] getNet]]
            }
        }
    }
    dict set cache $name $port
    return $port
}

# ----------------------------------------------------------------------------
# Flops by domain
# ----------------------------------------------------------------------------

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set entry [list $inst $x $y [string match SDFL* [[$inst getMaster] getName]]]
    switch -- $port {
        clk_core { lappend core_flops $entry }
        clk_ring { lappend ring_flops $entry }
        default  { error "scan_stitch.tcl: [$inst getName] is clocked from '$port'" }
    }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# A chain climbs the west half of its strip and comes back down the east
# half, so that both ends lie near its pins on the south edge. Falling-edge
# flops head the chain, which then needs no lockup latch, because a chain
# never mixes clocks.
proc order_strip {entries} {
    set entries   [lsort -integer -index 1 $entries]
    set half      [expr {[llength $entries] / 2}]
    set climbing  [lsort -integer -increasing -index 2 [lrange $entries 0 [expr {$half - 1}]]]
    set returning [lsort -integer -decreasing -index 2 [lrange $entries $half end]]
    set ordered   [concat $climbing $returning]
    return [concat [lsearch -all -inline -index 3 $ordered 1] [lsearch -all -inline -index 3 $ordered 0]]
}

# A chain must not end on the first stage of a synchronizer, whose output
# would then drive the scan output as well as the second stage.
proc is_first_stage {entry} {
    return [regexp {\.meta(\\?\[\d+\\?\])?(\$|$)} [[lindex $entry 0] getName]]
}

proc settle_tail {entries} {
    set last [expr {[llength $entries] - 1}]
    for {set index $last} {$index >= 0 && [is_first_stage [lindex $entries $index]]} {incr index -1} {}
    if {$index < 0} {
        error "scan_stitch.tcl: a chain of synchronizer first stages only"
    }
    set tail    [lindex $entries $index]
    set entries [lreplace $entries $index $index]
    return [linsert $entries end $tail]
}

# A net held against repair, such as the stall trunk, is freed only for the
# moment of the connection.
proc connect_held {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

set chains {}
set core_flops [lsort -integer -index 1 $core_flops]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last  [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [settle_tail [order_strip [lrange $core_flops $first $last]]]
}
lappend chains [settle_tail [order_strip $ring_flops]]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set tie_cells {}
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set units [$block getDbUnitsPerMicron]

# Row spot for a port buffer. The detour from the tail to the pin counts
# first and the distance to the pin second, so the buffer stands on the way.
proc port_buffer_spot {pin_x pin_y tail_x tail_y width} {
    set best {}
    set best_cost -1
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set column [expr {max(0, min(($pin_x - [$box xMin]) / $site_width, \
            ([$box xMax] - [$box xMin] - $width) / $site_width))}]
        set spot_x [expr {[$box xMin] + $column * $site_width}]
        set spot_y [$box yMin]
        set to_pin  [expr {abs($spot_x - $pin_x) + abs($spot_y - $pin_y)}]
        set to_tail [expr {abs($spot_x - $tail_x) + abs($spot_y - $tail_y)}]
        set cost [expr {$to_pin + $to_tail + $to_pin / 4}]
        if {$best_cost < 0 || $cost < $best_cost} {
            set best_cost $cost
            set best [list $spot_x $spot_y [$row getOrient]]
        }
    }
    return $best
}

# The scan enable as the flops see it, after any port buffer
set enable_net [[$block findBTerm scan_en] getNet]
set loads [$enable_net getITerms]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set enable_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set entries [lindex $chains $chain]

    # Scan input
    set input_term [$block findBTerm "scan_in\[$chain\]"]
    set input_net  [$input_term getNet]
    if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input_term connect $input_net
    }
    # An input buffer from port buffering passes the chain on.
    set loads [$input_net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set input_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    set previous $input_net

    foreach entry $entries {
        set inst [lindex $entry 0]
        set output_net [[$inst findITerm QN] getNet]
        if {$output_net eq "NULL"} {
            set output_net [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $output_net
        }
        connect_held [$inst findITerm SI] $previous
        set previous $output_net
    }

    # Scan output, freed from its tie and driven beside the tail through a
    # gate that holds it low outside shift. The output is then known after
    # reset whatever the tail flop, and quiet in the func mode.
    set output_term [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$output_term getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
        $output_term connect $port_net
    }
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend tie_cells [$iterm getInst]
            $iterm disconnect
        }
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    # Verilog and SPEF keep nets and instances in one name space, so the
    # gate's output net must not take the gate's name.
    set gate_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    connect_held [$gate findITerm A] $previous
    connect_held [$gate findITerm B] $enable_net
    [$gate findITerm Y] connect $gate_net
    lassign [lindex $entries end] - tail_x tail_y
    $gate setLocation $tail_x $tail_y
    $gate setPlacementStatus PLACED

    # Port buffering has run by now, so the output gets its buffer here. Most
    # scan pins lie under the snapshot macros, which have no rows, so the
    # buffer goes to a row spot between tail and pin. Placed on the core's
    # edge, it was carried far off by the legalizer after timing repair.
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $port_net
    set pin_box [$output_term getBBox]
    lassign [port_buffer_spot [$pin_box xMin] [$pin_box yMin] $tail_x $tail_y [$buffer_master getWidth]] \
        spot_x spot_y orient
    $buffer setLocation $spot_x $spot_y
    $buffer setOrient $orient
    $buffer setPlacementStatus PLACED
    puts [format "scan_stitch.tcl: scan_out\[%d\] buffer at (%.2f, %.2f) um" $chain \
        [expr {double($spot_x) / $units}] [expr {double($spot_y) / $units}]]

    puts [format "scan_stitch.tcl: chain %2d  %5d flops" $chain [llength $entries]]
}

# Drivers left without loads
proc load_count {inst} {
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    return $loads
}

set removed 0
while {[llength $tie_cells] > 0} {
    set inst [lindex $tie_cells 0]
    set tie_cells [lrange $tie_cells 1 end]
    if {[load_count $inst] > 0} {
        continue
    }
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend tie_cells [$iterm getInst]
            }
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            $iterm disconnect
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
    odb::dbInst_destroy $inst
    incr removed
}
puts "scan_stitch.tcl: $chain_count chains stitched, $removed tie and buffer cells removed"

# ----------------------------------------------------------------------------
# Chain order file
# ----------------------------------------------------------------------------

# One line an element, head first, for the scan shift simulation. SDFH has
# only QN, so every element inverts.
set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order_file "# chain position instance master clock inverts"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set clock [expr {$chain == $core_chains ? "clk_ring" : "clk_core"}]
    set position 0
    foreach entry [lindex $chains $chain] {
        set inst [lindex $entry 0]
        puts $order_file [format "%2d %5d %s %s %s 1" $chain $position [$inst getName] [[$inst getMaster] getName] $clock]
        incr position
    }
}
close $order_file
