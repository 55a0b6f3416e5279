# ============================================================================
# metal_fix.tcl
# Metal-only revision change and spare buffer
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design metal_fix_start.odb metal_fix_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# One extraction is read for both corners, as in the ECO stage.
proc read_extraction {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
    }
}

# Tie cells, spares and their nets are dont_touch, and the database refuses
# to rewire a dont_touch cell or net. The flags are lifted for the edit and
# set again after it.
proc without_dont_touch {objects script} {
    set flags {}
    foreach object $objects {
        lappend flags [$object isDoNotTouch]
        $object setDoNotTouch 0
    }
    uplevel 1 $script
    foreach object $objects flag $flags {
        $object setDoNotTouch $flag
    }
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Worst slack in ps of the paths through a pin, or an empty string where
# a path starts or ends on another clock or none is timed.
proc clock_slack {pin delay corner} {
    set worst ""
    foreach path [find_timing_paths -through [get_pins $pin] -path_delay $delay -corner $corner \
                      -group_path_count 1 -endpoint_path_count 1] {
        foreach end {startpoint_clock endpoint_clock} {
            set clock [get_property $path $end]
            if {$clock eq "" || [get_full_name $clock] ne $::env(METAL_FIX_CLOCK)} {
                return ""
            }
        }
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc report_slack {label pin} {
    set setup [clock_slack $pin max slow]
    set hold  [clock_slack $pin min fast]
    puts [format "metal_fix.tcl: %-7s %-40s setup %9s ps at SS, hold %7s ps at FF" $label $pin \
        [expr {$setup eq "" ? "none" : [format %.1f $setup]}] [expr {$hold eq "" ? "none" : [format %.1f $hold]}]]
}

# ----------------------------------------------------------------------------
# Revision register
# ----------------------------------------------------------------------------

proc revision_pair {block bit} {
    set high [$block findInst "u_ring.g_rev\\\[$bit\\\].u_bit.u_tie_high"]
    set low  [$block findInst "u_ring.g_rev\\\[$bit\\\].u_bit.u_tie_low"]
    if {$high eq "NULL" || $low eq "NULL"} {
        error "metal_fix.tcl: revision bit $bit has no tie pair"
    }
    return [list [$high findITerm H] [$low findITerm L]]
}

proc loaded {iterm} {
    set net [$iterm getNet]
    return [expr {$net ne "NULL" && [llength [$net getITerms]] > 1}]
}

# REV as the tie pairs read it, with an error where a bit is driven by
# both cells or by neither.
proc revision_value {block} {
    set value 0
    for {set bit 0} {$bit < $::env(REVISION_BITS)} {incr bit} {
        lassign [revision_pair $block $bit] high low
        if {[loaded $high] == [loaded $low]} {
            error "metal_fix.tcl: revision bit $bit has [expr {[loaded $high] ? "both" : "neither"}] tie cells on its read net"
        }
        if {[loaded $high]} {
            set value [expr {$value | (1 << $bit)}]
        }
    }
    return $value
}

set revision_before [revision_value $block]

# METAL_FIX_REVISION gives the value that REV must read after the edit, and
# METAL_FIX_REVISION_BITS the bits to flip. Where both are given they must
# agree. Every bit in which the target differs gets its tie pair flipped.
# The target must be written in hex with 0x, because Tcl reads a number
# with a leading zero as octal.
set revision_mask [expr {(1 << $::env(REVISION_BITS)) - 1}]
set revision_target ""
if {[info exists ::env(METAL_FIX_REVISION)] && $::env(METAL_FIX_REVISION) ne ""} {
    if {![regexp {^0[xX][0-9a-fA-F]+$} $::env(METAL_FIX_REVISION)]} {
        error "metal_fix.tcl: METAL_FIX_REVISION $::env(METAL_FIX_REVISION) is not hex such as 0x0104"
    }
    set revision_target [expr {$::env(METAL_FIX_REVISION)}]
    if {$revision_target & ~$revision_mask} {
        error "metal_fix.tcl: target REV $::env(METAL_FIX_REVISION) has bits beyond the $::env(REVISION_BITS) tie pairs"
    }
}
if {[info exists ::env(METAL_FIX_REVISION_BITS)] && $::env(METAL_FIX_REVISION_BITS) ne ""} {
    set flipped $revision_before
    foreach bit $::env(METAL_FIX_REVISION_BITS) {
        if {![string is integer -strict $bit] || $bit < 0 || $bit >= $::env(REVISION_BITS)} {
            error "metal_fix.tcl: no tie pair for revision bit $bit"
        }
        set flipped [expr {$flipped ^ (1 << $bit)}]
    }
    if {$revision_target ne "" && $flipped != $revision_target} {
        error [format "metal_fix.tcl: bits %s take REV 0x%08X to 0x%08X, not to the target 0x%08X" \
            $::env(METAL_FIX_REVISION_BITS) $revision_before $flipped $revision_target]
    }
    set revision_target $flipped
}
if {$revision_target eq ""} {
    error "metal_fix.tcl: neither METAL_FIX_REVISION nor METAL_FIX_REVISION_BITS is set"
}

set revision_flips {}
for {set bit 0} {$bit < $::env(REVISION_BITS)} {incr bit} {
    if {(($revision_before ^ $revision_target) >> $bit) & 1} {
        lappend revision_flips $bit
    }
}
if {[llength $revision_flips] == 0} {
    error [format "metal_fix.tcl: REV already reads the target 0x%08X" $revision_target]
}
puts [format "metal_fix.tcl: REV 0x%08X to 0x%08X flips bits %s" $revision_before $revision_target \
    [join $revision_flips ", "]]

# ----------------------------------------------------------------------------
# Spare buffer and net
# ----------------------------------------------------------------------------

# Free spare buffers
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] - kind]
        && $kind in $::env(METAL_FIX_SPARE_KINDS) && [[$inst findITerm Y] getNet] eq "NULL"} {
        lappend spares [list $inst [centre $inst]]
    }
}
puts "metal_fix.tcl: [llength $spares] free spare buffers"

# The net is driven by a logic gate in the fan-in of the clk_ring registers
# and feeds only gates and D pins. Buffers and inverters are left out, which
# keeps clock, reset, scan enable and repair trees out of the choice.
proc plain_gate {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "CORE" && ![$inst isDoNotTouch]
                  && ![regexp {^(BUF|INV|HB|TIE|DFF|SDF|ICG|DHL|DLL)} [$master getName]]}]
}

proc plain_load {iterm} {
    set inst [$iterm getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        return [expr {![$inst isDoNotTouch] && [[$iterm getMTerm] getName] eq "D"}]
    }
    return [plain_gate $inst]
}

proc plain_net {net} {
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]
        || [llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![plain_load $iterm]} {
            return 0
        }
    }
    return 1
}

set ring_cells [get_fanin -to [all_registers -clock $::env(METAL_FIX_CLOCK) -data_pins] -flat -only_cells]

# Each pair of a spare within SPARE_REACH um of the driver and a load of the
# net is ranked by the wire it adds, then by the spare's distance.
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set candidates {}
foreach cell $ring_cells {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || ![plain_gate $inst]} {
        continue
    }
    set driver_at [centre $inst]
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || ![plain_net [$output getNet]]} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            set load_at [centre [$load getInst]]
            foreach spare $spares {
                lassign $spare spare_inst spare_at
                set span [distance $driver_at $spare_at]
                if {$span > $reach} {
                    continue
                }
                set added [expr {$span + [distance $spare_at $load_at] - [distance $driver_at $load_at]}]
                lappend candidates [list $added $span $output $load $spare_inst]
            }
        }
    }
}
puts "metal_fix.tcl: [llength $ring_cells] cells in the fan-in of $::env(METAL_FIX_CLOCK) registers, [llength $candidates] spare and load pairs in reach"

read_extraction metal_fix_before

# The first pair whose paths all start and end on the ring clock, with
# ample slack at the moved load, is taken.
set chosen {}
set judged 0
foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] {
    lassign $candidate added span output load spare
    incr judged
    if {[clock_slack [pin_name $output] max slow] eq "" || [clock_slack [pin_name $output] min fast] eq ""} {
        continue
    }
    set setup [clock_slack [pin_name $load] max slow]
    set hold  [clock_slack [pin_name $load] min fast]
    if {$setup ne "" && $hold ne "" && $setup >= $::env(METAL_FIX_SETUP_SLACK) && $hold >= $::env(METAL_FIX_HOLD_SLACK)} {
        set chosen $candidate
        break
    }
}
if {$chosen eq ""} {
    error "metal_fix.tcl: no net of $::env(METAL_FIX_CLOCK) within reach of a spare buffer has the slack asked for"
}
lassign $chosen added span output load spare
set net [$output getNet]
puts [format "metal_fix.tcl: chose net %s (driver %s, fanout %d), load %s, spare %s %.1f um from the driver, %.1f um of added wire, pair %d of %d" \
    [$net getName] [pin_name $output] [expr {[llength [$net getITerms]] - 1}] [pin_name $load] [$spare getName] \
    [expr {double($span) / $dbu}] [expr {double($added) / $dbu}] $judged [llength $candidates]]
report_slack before [pin_name $output]
report_slack before [pin_name $load]

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

global_route -start_incremental

# For each bit, the loaded net moves to the other tie cell of the pair, and
# the empty net moves the other way, so that each net keeps one driver.
set revision_nets {}
foreach bit $revision_flips {
    lassign [revision_pair $block $bit] high_pin low_pin
    if {[loaded $high_pin]} {
        set driving $high_pin
        set other   $low_pin
    } else {
        set driving $low_pin
        set other   $high_pin
    }
    set loaded_net [$driving getNet]
    set empty_net  [$other getNet]
    set held [list [$high_pin getInst] [$low_pin getInst] $loaded_net]
    if {$empty_net ne "NULL"} {
        lappend held $empty_net
    }
    without_dont_touch $held {
        $driving disconnect
        if {$empty_net ne "NULL"} {
            $other disconnect
            $driving connect $empty_net
        }
        $other connect $loaded_net
    }
    lappend revision_nets $loaded_net
    if {$empty_net ne "NULL"} {
        lappend revision_nets $empty_net
    }
    puts [format "metal_fix.tcl: REV bit %d moved from %s to %s, net %s" \
        $bit [pin_name $driving] [pin_name $other] [$loaded_net getName]]
}

set revision_after [revision_value $block]
puts [format "metal_fix.tcl: REV 0x%08X before, 0x%08X after, target 0x%08X" \
    $revision_before $revision_after $revision_target]
if {$revision_after != $revision_target} {
    error [format "metal_fix.tcl: REV reads 0x%08X after the edit, target 0x%08X" $revision_after $revision_target]
}

# The spare's input leaves its cluster's tie net for the chosen net, and
# the chosen load moves to a new net driven by the spare.
set spare_input  [$spare findITerm A]
set spare_output [$spare findITerm Y]
set tie_net      [$spare_input getNet]
set spare_net    [odb::dbNet_create $block "[$spare getName]_output"]
without_dont_touch [list $spare $tie_net] {
    $spare_input disconnect
    $spare_input connect $net
    $load disconnect
    $load connect $spare_net
    $spare_output connect $spare_net
}
puts "metal_fix.tcl: [$spare getName] taken off [$tie_net getName], in series with [pin_name $load] on [$net getName]"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set touched [concat $revision_nets [list $net $spare_net $tie_net]]
foreach touched_net $touched {
    set wire [$touched_net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "metal_fix.tcl: [llength $touched] nets to route again: [lmap touched_net $touched {$touched_net getName}]"

global_route -end_incremental
detailed_route \
    -output_drc $::env(REPORTS_DIR)/metal_fix_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# The extraction drops the router's patches, so the layout is written first.
# DEF and netlist are written as the flow's final report writes them.
write_db $::env(RESULTS_DIR)/metal_fix.odb

source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def     $::env(RESULTS_DIR)/metal_fix.def
write_verilog $::env(RESULTS_DIR)/metal_fix.v -remove_cells [find_physical_only_masters]

read_extraction metal_fix_after
report_slack after [pin_name $output]
report_slack after [pin_name $spare_output]
report_slack after [pin_name $load]
puts "metal_fix.tcl: done"
