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

# Nearest point of a row to a location, because the macro channels hold no
# rows and a cell set down in one would have no legal place near it.
proc nearest_row_point {x y} {
    set best {}
    set best_distance -1
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - 2000)}]
        set row_y [$box yMin]
        set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best [list $row_x $row_y]
            set best_distance $distance
        }
    }
    return $best
}

# Each macro gets a clock buffer of its own at the nearest row, driven from
# the net ahead of the nearest register leaf. Its arrival then matches the
# registers', where a leaf shared with flops would carry the long channel
# wire and slow them too.
set units  [[ord::get_db_tech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set index  0
foreach parked $::parked_macro_clocks {
    lassign $parked inst_name net_name
    set inst [$block findInst $inst_name]
    set clock_pin [$inst findITerm clk]
    lassign [$clock_pin getAvgXY] - pin_x pin_y
    lassign [nearest_row_point $pin_x $pin_y] buffer_x buffer_y

    set best ""
    set best_distance -1
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "post_cts.tcl: no register leaf of $net_name for $inst_name"
    }
    set feed [[$best findITerm A] getNet]

    set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$index"]
    set output [odb::dbNet_create $block "macro_clock_$index"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    $clock_pin connect $output
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    incr index

    puts [format "post_cts.tcl: %-44s from %-28s buffer %6.1f um from the pin" \
        $inst_name [$feed getName] [expr {double(abs($pin_x - $buffer_x) + abs($pin_y - $buffer_y)) / $units}]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Macro clock arrival
# ----------------------------------------------------------------------------

# A macro whose clock pin lies deep in a channel gets its clock late by the
# channel wire. Its buffer then moves up the tree, one level a round, until
# it arrives within MACRO_CLOCK_LATE ps of the registers' mean.
proc mean_register_arrival {} {
    set sum   0.0
    set count 0
    foreach pin [all_registers -rise_clock $::env(MACRO_CLOCK_PORT) -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set target [expr {[mean_register_arrival] + $::env(MACRO_CLOCK_LATE)}]
    set moved 0
    for {set buffer_index 0} {$buffer_index < $index} {incr buffer_index} {
        set buffer  [$block findInst "macro_clock_buffer_$buffer_index"]
        set output  [[$buffer findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                set macro_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        set arrival [get_property [get_pins $macro_pin] arrival_max_rise]
        if {$arrival <= $target} {
            continue
        }
        set feed [[$buffer findITerm A] getNet]
        set upstream ""
        foreach iterm [$feed getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                set upstream [[[$iterm getInst] findITerm A] getNet]
            }
        }
        if {$upstream eq "" || $upstream eq "NULL"} {
            continue
        }
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $upstream
        incr moved
        puts [format "post_cts.tcl: %-44s %7.1f ps against %7.1f, fed from %s" \
            $macro_pin $arrival $target [$upstream getName]]
    }
    if {$moved == 0} {
        break
    }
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
