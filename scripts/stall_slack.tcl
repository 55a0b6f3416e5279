# ============================================================================
# stall_slack.tcl
# Stall and broadcast slack on the routed layout
# ============================================================================

set check_name STALL_SLACK
source [file join [file dirname [info script]] timing_load.tcl]

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Returns the endpoint count and the worst slack in ps of every path
# from the given cells, one path an endpoint.
proc endpoint_slack {from to delay} {
    set options [list -from $from -path_delay $delay -group_path_count 1000000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {$to ne ""} {
        lappend options -to $to
    }
    set worst ""
    set count 0
    foreach path [find_timing_paths {*}$options] {
        set slack [ps [$path slack]]
        incr count
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [list $count $worst]
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

set stall        {}
set broadcast    {}
set accumulators {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp {^u_seq\.[^.]*stall} $name]} {
        lappend stall $cell
    } elseif {[regexp {^u_lanes_l[15]\.g_group\[\d+\]\.value_} $name]} {
        lappend broadcast $cell
    } elseif {[regexp {^u_lanes_l[15]\.g_lane\[\d+\]\.u_lane\.accumulator_[iq]\[} $name]} {
        lappend accumulators $cell
    }
}

if {[llength $stall] != 1} {
    fail "expected one stall register in u_seq, found [llength $stall]"
}
if {[llength $broadcast] == 0 || [llength $accumulators] == 0} {
    fail "found [llength $broadcast] broadcast registers and [llength $accumulators] accumulator flops"
}
puts "stall register       [get_full_name $stall]"
puts "broadcast registers  [llength $broadcast]"
puts "accumulator flops    [llength $accumulators]"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

lassign [endpoint_slack $stall "" max] stall_setup_count stall_setup
lassign [endpoint_slack $stall "" min] stall_hold_count stall_hold
lassign [endpoint_slack $broadcast $accumulators max] feed_setup_count feed_setup
lassign [endpoint_slack $broadcast $accumulators min] feed_hold_count feed_hold

foreach figure [list $stall_setup $stall_hold $feed_setup $feed_hold] {
    if {![string is double -strict $figure]} {
        fail "no timed path from the stall or broadcast registers"
    }
}

puts ""
puts [format "%-34s %9s %9s" "paths at $corner" endpoints "worst ps"]
puts [format "%-34s %9d %9.1f" "stall, setup"                 $stall_setup_count $stall_setup]
puts [format "%-34s %9d %9.1f" "stall, hold"                  $stall_hold_count  $stall_hold]
puts [format "%-34s %9d %9.1f" "broadcast to accumulator, setup" $feed_setup_count $feed_setup]
puts [format "%-34s %9d %9.1f" "broadcast to accumulator, hold"  $feed_hold_count  $feed_hold]

# ----------------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------------

puts ""
puts "Worst stall path, setup"
report_checks -from $stall -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
puts "Worst broadcast to accumulator path, setup"
report_checks -from $broadcast -to $accumulators -path_delay max -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1
puts "Worst broadcast to accumulator path, hold"
report_checks -from $broadcast -to $accumulators -path_delay min -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1

set worst [tcl::mathfunc::min $stall_setup $stall_hold $feed_setup $feed_hold]
set verdict [expr {$worst < 0.0 ? "FAIL" : "PASS"}]
puts [format "STALL_SLACK %s %s %s grade at %.2f ps, stall setup %.1f ps hold %.1f ps over %d endpoints, broadcast setup %.1f ps hold %.1f ps" \
    $verdict $corner $grade $period $stall_setup $stall_hold $stall_setup_count $feed_setup $feed_hold]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
