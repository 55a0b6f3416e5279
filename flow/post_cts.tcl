# ============================================================================
# post_cts.tcl
# Macro clocks, port budgets and repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------

# The tree is built, so the spare flops now join the other spares under
# dont_touch, which keeps repair from resizing or removing them.
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}
puts "post_cts.tcl: $spare_flops spare flops held"

# ----------------------------------------------------------------------------
# Macro clock pins onto register leaves
# ----------------------------------------------------------------------------

# Source port and inversion count of a clock net, found by walking up through
# buffers and inverters. A clock gate or any other cell ends the walk empty.
proc clock_source {net} {
    set inversions 0
    while {1} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [list [[lindex $ports 0] getName] $inversions]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return {}
        }
        if {[string match INV* $master]} {
            incr inversions
        }
        set net [[$cell findITerm A] getNet]
    }
}

# Leaves are nets of the register tree that reach register clock pins
# straight from the port, with no clock gate and no inversion on the way.
set leaves {}
set seen   [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    if {[clock_source $net] ne [list $::env(MACRO_CLOCK_PORT) 0]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend leaves [$iterm getInst]
        }
    }
}

# Spare flops hang on the leaf nearest to them among those that drive
# registers, so that no leaf drives spare flops alone and each spare flop
# has the latency of the registers beside it.
proc nearest_leaf {leaves x y} {
    set best ""
    set best_distance -1
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    return $best
}

foreach name $::parked_spare_flops {
    set flop [$block findInst $name]
    lassign [$flop getLocation] x y
    set leaf [nearest_leaf $leaves $x $y]
    if {$leaf eq ""} {
        error "post_cts.tcl: no register leaf for $name"
    }
    $flop setDoNotTouch 0
    [$flop findITerm CLK] connect [[$leaf findITerm Y] getNet]
    $flop setDoNotTouch 1
}
puts "post_cts.tcl: [llength $::parked_spare_flops] spare flops hung on register leaves"

# ----------------------------------------------------------------------------
# Macro clock gates beside their macros
# ----------------------------------------------------------------------------

# Each macro's clock gate is set down by this step, not by legalization:
# in the row nearest to the macro's clock pin (the macro channels hold no
# rows), centred under the nearest pair of M5 supply straps, whose via
# stacks then feed it from a few tenths of a micron away, and on rail lines
# that no other macro clock gate within MACRO_GATE_RAIL_SPACE um uses. It is
# held FIRM, and legalization moves the cells around it.
set units     [[ord::get_db_tech] getDbUnitsPerMicron]
set site      [[lindex [$block getRows] 0] getSite]
set site_w    [$site getWidth]
set row_h     [$site getHeight]
set gate_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_GATE)]
if {$gate_master eq "NULL"} {
    error "post_cts.tcl: no master $::env(MACRO_CLOCK_GATE)"
}
set gate_w    [$gate_master getWidth]
set rail_space [expr {round($::env(MACRO_GATE_RAIL_SPACE) * $units)}]

# Centres of the M5 strap pairs, from the supply nets' special wires
set strap_edges {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne "M5"} {
                continue
            }
            if {[$box getDY] > 10 * [$box getDX]} {
                lappend strap_edges [list [expr {([$box xMin] + [$box xMax]) / 2}] $net_name]
            }
        }
    }
}
set strap_pairs {}
set strap_edges [lsort -integer -index 0 -unique $strap_edges]
for {set i 0} {$i + 1 < [llength $strap_edges]} {incr i} {
    lassign [lindex $strap_edges $i] x0 net0
    lassign [lindex $strap_edges [expr {$i + 1}]] x1 net1
    if {$net0 ne $net1 && $x1 - $x0 < $units} {
        lappend strap_pairs [expr {($x0 + $x1) / 2}]
        incr i
    }
}
if {[llength $strap_pairs] == 0} {
    error "post_cts.tcl: no M5 strap pairs found"
}
puts "post_cts.tcl: [llength $strap_pairs] M5 strap pairs"

set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER} && [[$inst getMaster] getType] ne "BLOCK"} {
        set box [$inst getBBox]
        lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc overlaps_fixed {fixed_boxes x0 y0 x1 y1} {
    foreach box $fixed_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 1
        }
    }
    return 0
}

# A candidate shares a rail line with a placed gate when their rows touch
# (the same row or one next to it) and they stand under rail_space apart.
proc shares_rail {placed x y row_h rail_space} {
    foreach gate $placed {
        lassign $gate gx gy
        if {abs($gy - $y) <= $row_h && abs($gx - $x) < $rail_space} {
            return 1
        }
    }
    return 0
}

set placed_gates {}
set fed_nets     [dict create]
set ::gate_leaf  [dict create]
set ::gate_macro [dict create]
set gate_names {}
foreach parked $::parked_macro_gates {
    lassign $parked inst_name gate_name net_name
    set inst [$block findInst $inst_name]
    set gate [$block findInst $gate_name]
    lassign [[$inst findITerm clk] getAvgXY] - pin_x pin_y

    # Rows in order of distance from the pin, and in each the three nearest
    # strap pairs that the row spans
    set candidates {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        foreach centre $strap_pairs {
            set x [expr {$centre - $gate_w / 2}]
            set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_w) * $site_w}]
            if {$x < [$box xMin] || $x + $gate_w > [$box xMax]} {
                continue
            }
            set distance [expr {abs($x + $gate_w / 2 - $pin_x) + abs($row_y - $pin_y)}]
            lappend candidates [list $distance $x $row_y [$row getOrient]]
        }
    }
    set chosen {}
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance x y orient
        if {[overlaps_fixed $fixed_boxes $x $y [expr {$x + $gate_w}] [expr {$y + $row_h}]]} {
            continue
        }
        if {[shares_rail $placed_gates $x $y $row_h $rail_space]} {
            continue
        }
        set chosen $candidate
        break
    }
    if {$chosen eq ""} {
        error "post_cts.tcl: no place for the clock gate of $inst_name"
    }
    lassign $chosen distance x y orient

    # The leaf nearest to the gate, among those whose input net feeds fewer
    # than MACRO_GATES_PER_NET gates, is where the gate's feed starts. Four
    # gates under one net slowed the leaves below it, which clock the peak
    # list's port registers.
    set free_leaves {}
    foreach leaf $leaves {
        set leaf_input [[[$leaf findITerm A] getNet] getName]
        if {![dict exists $fed_nets $leaf_input] || [dict get $fed_nets $leaf_input] < $::env(MACRO_GATES_PER_NET)} {
            lappend free_leaves $leaf
        }
    }
    if {[llength $free_leaves] == 0} {
        error "post_cts.tcl: no leaf input net left for the clock gate of $inst_name"
    }
    set base_leaf [nearest_leaf $free_leaves $x $y]
    dict incr fed_nets [[[$base_leaf findITerm A] getNet] getName]
    dict set ::gate_leaf $gate_name $base_leaf
    dict set ::gate_macro $gate_name $inst_name
    $gate swapMaster $gate_master
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    $gate setDoNotTouch 1
    lappend placed_gates [list $x $y]
    lappend fixed_boxes [list $x $y [expr {$x + $gate_w}] [expr {$y + $row_h}]]
    lappend gate_names $gate_name

    puts [format "post_cts.tcl: %-44s gate at (%.3f, %.3f), %6.1f um from the pin, leaf %s" \
        $inst_name [expr {double($x) / $units}] [expr {double($y) / $units}] \
        [expr {double($distance) / $units}] [$base_leaf getName]]
}

# ----------------------------------------------------------------------------
# Macro clock feeds
# ----------------------------------------------------------------------------

# A gate on a leaf's input net clocked its macro 26 to 190 ps after the mean
# register at SS: the gate takes about 30 ps more than a leaf buffer, the
# stub from that net to a gate beside a macro channel was up to 100 um of
# wire, and such a gate stands up to 90 um from its pin. Each gate therefore
# gets a clock buffer of its own (macro_clock_feed_N), set down beside the
# driver of a register tree net, so that the tree net carries one more input
# on a short stub and the buffer drives the wire to the gate. Nets whose
# driver stands more than MACRO_FEED_REACH um from the gate are not used: a
# feed from 330 um away broke the slew limit at the gate.
#
# The timer picks the net. A feed starts on its leaf's input net. In each
# round, a macro whose clock arrives more than MACRO_CLOCK_BAND ps from
# MACRO_CLOCK_TARGET (ps after the mean register arrival at SS) moves its
# feed to the net in reach whose arrival is nearest to the present net's
# arrival less that error, for MACRO_FEED_ROUNDS rounds. Each macro keeps
# the net that came nearest to the target. At most MACRO_GATES_PER_NET
# feeds share a net.

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "post_cts.tcl: net [$net getName] has no driver"
}

# Register tree nets: driven by a buffer, with only buffers up to the port.
set tree_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            break
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    if {[clock_source $net] ne [list $::env(MACRO_CLOCK_PORT) 0]} {
        continue
    }
    lappend tree_nets $net
}
puts "post_cts.tcl: [llength $tree_nets] register tree nets"

# Connects a feed buffer to a tree net and sets it down next to the net's
# driver, by the gates' rule: in the nearest row under an M5 strap pair, on
# rail lines that no macro clock gate or other feed within
# MACRO_GATE_RAIL_SPACE um uses, and FIRM. The feeds switch at every edge,
# and in F20, where legalization set them down, two feeds on one tap stood
# side by side and gave the block's worst VDD drop (1.74%).
proc feed_site {buffer x y} {
    set width [[$buffer getMaster] getWidth]
    set others {}
    set boxes $::feed_fixed
    dict for {name spot} $::feed_spots {
        if {$name ne [$buffer getName]} {
            lassign $spot fx fy
            lappend others [list $fx $fy]
            lappend boxes [list $fx $fy [expr {$fx + $width}] [expr {$fy + $::feed_row_h}]]
        }
    }
    set placed [concat $::feed_gates $others]
    set candidates {}
    foreach row $::feed_rows {
        lassign $row row_x0 row_x1 row_y orient
        if {abs($row_y - $y) > $::feed_row_window} {
            continue
        }
        foreach centre $::feed_straps {
            if {abs($centre - $x) > $::feed_row_window} {
                continue
            }
            set site_x [expr {$centre - $width / 2}]
            set site_x [expr {$row_x0 + (($site_x - $row_x0) / $::feed_site_w) * $::feed_site_w}]
            if {$site_x < $row_x0 || $site_x + $width > $row_x1} {
                continue
            }
            lappend candidates [list [expr {abs($site_x - $x) + abs($row_y - $y)}] $site_x $row_y $orient]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance site_x site_y orient
        if {[overlaps_fixed $boxes $site_x $site_y [expr {$site_x + $width}] [expr {$site_y + $::feed_row_h}]]} {
            continue
        }
        if {[shares_rail $placed $site_x $site_y $::feed_row_h $::feed_rail_space]} {
            continue
        }
        dict set ::feed_spots [$buffer getName] [list $site_x $site_y]
        return [list $site_x $site_y $orient]
    }
    error "post_cts.tcl: no place for [$buffer getName] near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}

proc feed_at {buffer net} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    lassign [[net_driver $net] getLocation] x y
    lassign [feed_site $buffer $x $y] site_x site_y orient
    $buffer setPlacementStatus PLACED
    $buffer setOrient $orient
    $buffer setLocation $site_x $site_y
    $buffer setPlacementStatus FIRM
}

# What the feeds' sites are chosen from
set ::feed_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::feed_rows [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
}
set ::feed_straps      $strap_pairs
set ::feed_fixed       $fixed_boxes
set ::feed_gates       $placed_gates
set ::feed_spots       [dict create]
set ::feed_row_h       $row_h
set ::feed_site_w      $site_w
set ::feed_rail_space  $rail_space
set ::feed_row_window  [expr {round(30 * $units)}]

set feed_master [[ord::get_db] findMaster $::env(MACRO_FEED_BUFFER)]
if {$feed_master eq "NULL"} {
    error "post_cts.tcl: no master $::env(MACRO_FEED_BUFFER)"
}
set reach [expr {round($::env(MACRO_FEED_REACH) * $units)}]
set feeds [dict create]
set feed_index 0
dict for {gate_name leaf} $::gate_leaf {
    set gate   [$block findInst $gate_name]
    lassign [$gate getLocation] gate_x gate_y
    # Tree nets whose driver is in reach of the gate
    set in_reach {}
    foreach net $tree_nets {
        lassign [[net_driver $net] getLocation] x y
        if {abs($x - $gate_x) + abs($y - $gate_y) <= $reach} {
            lappend in_reach $net
        }
    }
    set start [[$leaf findITerm A] getNet]
    if {[lsearch -exact $in_reach $start] < 0} {
        lappend in_reach $start
    }
    set buffer [odb::dbInst_create $block $feed_master macro_clock_feed_$feed_index]
    set net    [odb::dbNet_create $block macro_clock_feed_net_$feed_index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $gate setDoNotTouch 0
    [$gate findITerm CLK] connect $net
    $gate setDoNotTouch 1
    feed_at $buffer $start
    dict set feeds $gate_name [dict create buffer $buffer tap $start in_reach $in_reach \
        tried [dict create] best_tap $start best_error -1]
    incr feed_index
}
puts "post_cts.tcl: $feed_index macro clock feed buffers"

# The feed wires and the gates' wires to the macros take the trunk's layers.
source $::env(TRUNK_LAYERS_TCL)

# Timing in func mode on the built tree
set ::clock_tree_built 1
set ::env(ACQ_MODE) func
read_sdc $::env(ACQ_SDC)
set_propagated_clock [all_clocks]

set macro_names [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_names [string map {\\ {}} [$inst getName]] 1
    }
}
set ::register_clock_pins {}
foreach pin [all_registers -rise_clock $::env(MACRO_CLOCK_PORT) -edge_triggered -clock_pins] {
    if {![dict exists $macro_names [get_full_name [get_cells -of_objects $pin]]]} {
        lappend ::register_clock_pins $pin
    }
}

# Arrival of each macro's clock after the mean register arrival, in ps
proc macro_offsets {} {
    detailed_placement
    estimate_parasitics -placement
    set total 0.0
    foreach pin $::register_clock_pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    set mean [expr {$total / [llength $::register_clock_pins]}]
    set offsets [dict create]
    dict for {gate_name macro_name} $::gate_macro {
        set pin [get_pins [string map {\\ {}} $macro_name]/clk]
        dict set offsets $gate_name [expr {[get_property $pin arrival_max_rise] - $mean}]
    }
    return [list $mean $offsets]
}

# Arrival at a tree net's driver output, in ps
proc net_arrival {net} {
    set driver [net_driver $net]
    set pin [get_pins [string map {\\ {}} [$driver getName]]/Y]
    return [get_property $pin arrival_max_rise]
}

proc feeds_on {feeds net} {
    set count 0
    dict for {gate_name feed} $feeds {
        if {[dict get $feed tap] eq $net} {
            incr count
        }
    }
    return $count
}

set target $::env(MACRO_CLOCK_TARGET)
set band   $::env(MACRO_CLOCK_BAND)
for {set round 0} {$round < $::env(MACRO_FEED_ROUNDS)} {incr round} {
    lassign [macro_offsets] mean offsets
    set moves 0
    dict for {gate_name feed} $feeds {
        set offset [dict get $offsets $gate_name]
        set tap    [dict get $feed tap]
        set error  [expr {abs($offset - $target)}]
        dict set feed tried $tap $offset
        if {[dict get $feed best_error] < 0 || $error < [dict get $feed best_error]} {
            dict set feed best_tap $tap
            dict set feed best_error $error
        }
        if {$error > $band} {
            set wanted [expr {[net_arrival $tap] - ($offset - $target)}]
            set choice ""
            set choice_miss -1
            foreach net [dict get $feed in_reach] {
                if {[dict exists $feed tried $net] || [feeds_on $feeds $net] >= $::env(MACRO_GATES_PER_NET)} {
                    continue
                }
                set miss [expr {abs([net_arrival $net] - $wanted)}]
                if {$choice_miss < 0 || $miss < $choice_miss} {
                    set choice $net
                    set choice_miss $miss
                }
            }
            if {$choice ne "" && $choice_miss < $error} {
                feed_at [dict get $feed buffer] $choice
                dict set feed tap $choice
                incr moves
            }
        }
        dict set feeds $gate_name $feed
    }
    puts [format "post_cts.tcl: feed round %d, mean register arrival %.1f ps, %d feeds moved" $round $mean $moves]
    if {$moves == 0} {
        break
    }
}

# Each feed goes back to the net that came nearest to the target.
dict for {gate_name feed} $feeds {
    if {[dict get $feed tap] ne [dict get $feed best_tap]} {
        feed_at [dict get $feed buffer] [dict get $feed best_tap]
        dict set feeds $gate_name tap [dict get $feed best_tap]
    }
}
lassign [macro_offsets] mean offsets
dict for {gate_name feed} $feeds {
    set buffer [dict get $feed buffer]
    $buffer setDoNotTouch 1
    lassign [$buffer getLocation] x y
    lassign [[$block findInst $gate_name] getLocation] gate_x gate_y
    puts [format "post_cts.tcl: %-44s feed %-20s on %-28s %5.1f um from the gate, %+6.1f ps to the mean" \
        [dict get $::gate_macro $gate_name] [$buffer getName] [[dict get $feed tap] getName] \
        [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $units}] [dict get $offsets $gate_name]]
}

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------

# The constraints count port budgets from the mean register arrival once the
# tree is built, so they are read again now.
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Hold in scan shift
# ----------------------------------------------------------------------------

# The flow's constraints hold scan_en at 0, which leaves the chains' own
# paths untimed. Hold on them is repaired in the shift mode first, where
# setup has 10 ns to spare, and the function mode is read last.
set ::env(ACQ_MODE) shift
read_sdc $::env(ACQ_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# ----------------------------------------------------------------------------
# Function mode
# ----------------------------------------------------------------------------

set ::env(ACQ_MODE) func
read_sdc $::env(ACQ_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
