# ============================================================================
# worst_paths.tcl
# Worst setup and hold paths, by class
# ============================================================================

set check_name WORST_PATHS
source [file join [file dirname [info script]] timing_load.tcl]

set count [setting CHECK_COUNT 10]

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

proc pin_owner {pin} {
    set name [get_full_name $pin]
    if {[get_ports -quiet $name] ne ""} {
        return [list port $name]
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    return [list $master $cell]
}

# A path is put in the first class that fits: a port at either end, an SRAM
# at either end, a clock gate's enable, a crossing between the clocks, then
# the unit of its endpoint.
proc path_class {path} {
    lassign [pin_owner [get_property $path endpoint]] end_master end_cell
    lassign [pin_owner [get_property $path startpoint]] start_master start_cell
    set end_clock   [get_name [get_property $path endpoint_clock]]
    set start_clock ""
    if {[get_property $path startpoint_clock] ne ""} {
        set start_clock [get_name [get_property $path startpoint_clock]]
    }
    if {$end_master eq "port" || $start_master eq "port"} {
        return "port budget"
    }
    if {[string match fakeram* $end_master] || [string match fakeram* $start_master]} {
        return "SRAM"
    }
    if {[string match ICG* $end_master]} {
        return "clock gate enable"
    }
    if {$start_clock ne "" && $start_clock ne $end_clock} {
        return "crossing"
    }
    if {[regexp {^u_(combine|square|round|cfar)} $end_cell]} {
        return "combiner arithmetic"
    }
    regexp {^([^.]+)} $end_cell - unit
    return "logic ($unit)"
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count $count \
                   -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    set rows {}
    foreach path $paths {
        lappend rows [list [get_property $path slack] $path]
    }
    set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
    foreach row $rows {
        lassign $row slack path
        set start [get_full_name [get_property $path startpoint]]
        set end   [get_full_name [get_property $path endpoint]]
        puts [format "PATH %-5s %-5s %-2s %-4s %8.1f  %-22s %s -> %s" $check $mode $corner $grade $slack \
                  "\[[path_class $path]\]" $start $end]
    }
}
puts [format "WORST_PATHS DONE %s %s, %s grade, clk_core period %.2f ps" $mode $corner $grade $period]
