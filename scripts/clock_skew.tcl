# ============================================================================
# clock_skew.tcl
# Clock skew across core flops and lanes
# ============================================================================

set check_name CLOCK_SKEW
source [file join [file dirname [info script]] timing_load.tcl]

set skew_limit 60.0
if {$clocks ne "propagated"} {
    fail "clock skew needs a built clock tree"
}

proc arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time]} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return $time
}

# Prints one group as count, earliest, latest and spread, and returns the spread.
proc report_group {label arrivals} {
    if {[dict size $arrivals] == 0} {
        fail "no $label found"
    }
    set ranked [lsort -real -stride 2 -index 1 $arrivals]
    lassign [lrange $ranked 0 1] first_name first_time
    lassign [lrange $ranked end-1 end] last_name last_time
    set spread [expr {$last_time - $first_time}]
    puts [format "%-28s %6d %9.1f %9.1f %9.1f" $label [dict size $arrivals] $first_time $last_time $spread]
    puts [format "    earliest  %s" $first_name]
    puts [format "    latest    %s" $last_name]
    return $spread
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Macros are found by their master's class in the database. The database
# escapes the brackets of generate loops, and the timer's names do not, so
# the escapes are dropped to let both name the same instance.
set macro_cells {}
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] isBlock]} {
        set name [string map {\\ {}} [$instance getName]]
        dict set macro_cells $name [[$instance getMaster] getName]
    }
}

# Late arrivals of the rising edge, with the constraints' derates, so every
# spread below compares like with like. A falling-edge flop would need its
# own reference, so one found fails the check.
set falling [llength [all_registers -fall_clock clk_core -edge_triggered -cells]]
if {$falling > 0} {
    fail "$falling falling-edge flops on clk_core are not covered"
}

set core_flops  {}
set ring_flops  {}
set lane_flops  {}
set broadcast   {}
set stall       {}

foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $macro_cells $name]} {
        continue
    }
    set time [arrival $pin]
    dict set core_flops $name $time
    if {[regexp {^u_lanes_l[15]\.g_lane\[\d+\]\.u_lane\.accumulator_[iq]\[} $name]} {
        dict set lane_flops $name $time
    } elseif {[regexp {^u_lanes_l[15]\.g_group\[\d+\]\.} $name]} {
        dict set broadcast $name $time
    } elseif {[regexp {^u_seq\.[^.]*stall} $name]} {
        dict set stall $name $time
    }
}

foreach pin [all_registers -rise_clock clk_ring -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    dict set ring_flops [get_full_name $cell] [arrival $pin]
}

set macro_pins {}
dict for {name master} $macro_cells {
    set pin [get_pins -quiet $name/clk]
    if {[llength $pin] != 1} {
        fail "macro $name ($master) has no clk pin"
    }
    dict set macro_pins $name [arrival $pin]
}
if {[dict size $macro_pins] == 0} {
    fail "no macro found"
}

if {[dict size $stall] != 1} {
    fail "expected one stall register in u_seq, found [dict size $stall]: [dict keys $stall]"
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers of clk_core that capture from an input port or launch to an
# output port. Clock, reset and scan ports are left out, and so are the
# ring ports, whose registers are on clk_ring.
proc port_registers {pins flops} {
    set found {}
    foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] != 1} {
            continue
        }
        set name [get_full_name $cell]
        if {[dict exists $flops $name]} {
            dict set found $name [dict get $flops $name]
        }
    }
    return $found
}

set port_inputs  {}
set port_outputs {}
foreach port [all_inputs] {
    if {![regexp {^(clk_|rst_|scan_)} [get_full_name $port]]} {
        lappend port_inputs $port
    }
}
foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
        lappend port_outputs $port
    }
}
set capture_flops [port_registers [get_fanout -from $port_inputs -flat -endpoints_only] $core_flops]
set launch_flops  [port_registers [get_fanin -to $port_outputs -flat -startpoints_only] $core_flops]
if {[dict size $capture_flops] == 0 || [dict size $launch_flops] == 0} {
    fail "found [dict size $capture_flops] capture and [dict size $launch_flops] launch registers at the ports"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts ""
puts [format "%-28s %6s %9s %9s %9s" group count "first ps" "last ps" "skew ps"]
set core_skew   [report_group "clk_core flops" $core_flops]
set lane_skew   [report_group "lane accumulators" $lane_flops]
set feed_skew   [report_group "broadcast registers" $broadcast]
set lane_total  [report_group "lanes, broadcast and stall" [dict merge $lane_flops $broadcast $stall]]
set ring_skew   [report_group "clk_ring flops" $ring_flops]

set core_mean [expr {[tcl::mathop::+ {*}[dict values $core_flops]] / [dict size $core_flops]}]
puts ""
puts [format "stall register %s at %.1f ps" [lindex $stall 0] [lindex $stall 1]]
puts [format "clk_core flop mean arrival %.1f ps" $core_mean]

# Sign-off's clocks group judges the port registers against 5% of the
# period, so the figure stands here for reference and sets no verdict.
set port_reference [expr {0.05 * $period}]
set port_distance  {}
puts ""
puts [format "%-28s %6s %12s  %s" "port registers" count "to mean ps" "farthest"]
foreach {label flops} [list "capture from inputs" $capture_flops "launch to outputs" $launch_flops \
                           "all port registers" [dict merge $capture_flops $launch_flops]] {
    set farthest ""
    set distance -1.0
    dict for {name time} $flops {
        if {abs($time - $core_mean) > $distance} {
            set distance [expr {abs($time - $core_mean)}]
            set farthest $name
        }
    }
    puts [format "%-28s %6d %12.1f  %s" $label [dict size $flops] $distance $farthest]
    dict set port_distance $label $distance
}
puts [format "port registers up to %.1f ps from the mean, 5%% of the %.2f ps period is %.1f ps (reference only)" \
    [dict get $port_distance "all port registers"] $period $port_reference]
puts ""
puts [format "%-44s %9s %9s" "macro clock pin" "arrival" "to mean"]
dict for {name time} $macro_pins {
    puts [format "%-44s %9.1f %+9.1f" $name $time [expr {$time - $core_mean}]]
}
puts ""

set verdict PASS
if {$core_skew > $skew_limit || $lane_total > $skew_limit} {
    set verdict FAIL
}
puts [format "CLOCK_SKEW %s %s %s grade at %.2f ps, skew %.1f ps over %d clk_core flops, lane skew %.1f ps, limit %.0f ps" \
    $verdict $corner $grade $period $core_skew [dict size $core_flops] $lane_total $skew_limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
