# ============================================================================
# power_layout.tcl
# Cell slack, slew and load for the flavour study
# ============================================================================

set check_name POWER_FLAVORS
source [file join [file dirname [info script]] timing_load.tcl]

set cells_file  [setting POWER_CELLS]
set scene       [sta::cmd_scene]
set unconstrained 1e20

# Next slower flavour of a master, or empty where the kit has none.
proc slower_master {master} {
    if {[regexp {^(.*)_ASAP7_75t_SL$} $master - base]} {
        set name ${base}_ASAP7_75t_L
    } elseif {[regexp {^(.*)_ASAP7_75t_L$} $master - base]} {
        set name ${base}_ASAP7_75t_R
    } else {
        return ""
    }
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
        return ""
    }
    return $name
}

proc cell_slack {inst} {
    set worst $::unconstrained
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# The timer's own commands answer in seconds.
proc worst_setup {} {
    return [format "%.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

proc total_setup {} {
    return [format "%.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Slack, slew and load are read at SS in ps and fF. Cells that drive a clock
# net are marked, because a slower flavour there moves the tree, not a path.
set start   [clock seconds]
set handle  [open $cells_file w]
puts $handle "instance\tmaster\tslower\tclock\tslack_ps\tinputs\toutputs"

set written 0
set skipped 0
set trial_cells {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $master]} {
        incr skipped
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        incr skipped
        continue
    }

    set clock 0
    foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clock 1
        }
    }

    set worst   $unconstrained
    set inputs  {}
    set outputs {}
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
        set name [get_property $pin lib_pin_name]
        if {[get_property $pin direction] eq "input"} {
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew]} {
                set slew 0
            }
            lappend inputs [format "%s=%.2f" $name $slew]
        } elseif {[get_property $pin direction] eq "output"} {
            set net  [get_nets -quiet -of_objects $pin]
            set load 0.0
            if {[llength $net] == 1 && $net ne "NULL"} {
                set load [expr {[$net capacitance $scene max] * 1e15}]
            }
            lappend outputs [format "%s=%.3f" $name $load]
        }
    }
    if {$worst >= $unconstrained} {
        set worst_text none
    } else {
        set worst_text [format "%.2f" $worst]
    }
    set slower [slower_master $master]
    puts $handle [join [list [get_full_name $inst] $master $slower $clock $worst_text \
        [join $inputs ,] [join $outputs ,]] "\t"]
    if {$slower ne "" && !$clock} {
        lappend trial_cells [list $inst $master $slower $worst]
    }
    incr written
}
close $handle
puts [format "POWER_FLAVORS cells %d written, %d physical or macro cells skipped, %d s" \
    $written $skipped [expr {[clock seconds] - $start}]]
puts "POWER_FLAVORS setup WNS [worst_setup] ps before any swap"

# ----------------------------------------------------------------------------
# Swap trial
# ----------------------------------------------------------------------------

# Each trial FLAVOUR:FLOOR gives every cell of that flavour off the tree
# whose worst slack is at or above FLOOR ps its slower flavour, and the
# trials add up. Rounds then put back every swapped cell whose slack fell
# under the margin, until none does. Nothing is written back to the layout.
set trials [setting POWER_SWAP_TRIALS none]
set margin [setting POWER_SWAP_MARGIN 10]
set kept_file [setting POWER_KEPT $cells_file.kept]

if {$trials ne "none"} {
    set swapped {}
    foreach trial $trials {
        lassign [split $trial :] flavour floor
        set start [clock seconds]
        set count 0
        foreach candidate $trial_cells {
            lassign $candidate inst master slower worst
            if {![string match *_ASAP7_75t_$flavour $master] || $worst < $floor || [dict exists $swapped $inst]} {
                continue
            }
            replace_cell $inst $slower
            dict set swapped $inst $master
            incr count
        }
        puts [format "POWER_FLAVORS swap %s at %s ps and more: %d cells, %d in all, setup WNS %s ps, TNS %s ps, %d s" \
            $flavour $floor $count [dict size $swapped] [worst_setup] [total_setup] [expr {[clock seconds] - $start}]]
    }

    for {set round 1} {$round <= 8} {incr round} {
        set start [clock seconds]
        set back {}
        dict for {inst master} $swapped {
            if {[cell_slack $inst] < $margin} {
                lappend back $inst
            }
        }
        foreach inst $back {
            replace_cell $inst [dict get $swapped $inst]
            dict unset swapped $inst
        }
        puts [format "POWER_FLAVORS revert round %d: %d cells back under %s ps, %d stay, setup WNS %s ps, TNS %s ps, %d s" \
            $round [llength $back] $margin [dict size $swapped] [worst_setup] [total_setup] \
            [expr {[clock seconds] - $start}]]
        if {[llength $back] == 0} {
            break
        }
    }

    set handle [open $kept_file w]
    puts $handle "instance\tmaster\tslower"
    dict for {inst master} $swapped {
        puts $handle "[get_full_name $inst]\t$master\t[get_property $inst ref_name]"
    }
    close $handle
}

puts "POWER_FLAVORS DONE $cells_file"
