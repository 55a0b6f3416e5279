# ============================================================================
# eco.tcl
# Timing repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_input.odb 6_eco_input.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Fillers leave no room for new cells, so they come out first and go back in
# at the end. The extraction reaches the timer only through its SPEF, read
# for both corners because the kit has one set of rules.
proc read_extraction {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
    }
}

remove_fillers
read_extraction 6_eco_before

puts "eco.tcl: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Placement of every cell before the repair, to find what it moves
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental

# ----------------------------------------------------------------------------
# Late clock gates
# ----------------------------------------------------------------------------

# The tree builder can hang a clock gate several leaves deep, which puts its
# flops well after the other core flops. A gate whose latest flop arrives
# more than ECO_GATE_LATE ps after the mean of the core flops is moved one
# level up the tree, onto the net that feeds the buffer driving it.
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend sinks {*}[clock_sinks $output]
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks "[$inst getName]/CLK"
        }
    }
    return $sinks
}

proc latest_arrival {pins} {
    set latest 0.0
    foreach pin $pins {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        if {$arrival ne "" && $arrival > $latest} {
            set latest $arrival
        }
    }
    return $latest
}

set core_flops [get_pins -quiet [all_registers -edge_triggered -clock clk_core -clock_pins]]
set total 0.0
set count 0
foreach pin $core_flops {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
        set total [expr {$total + $arrival}]
        incr count
    }
}
set mean_arrival [expr {$total / $count}]
puts [format "eco.tcl: mean clk_core flop arrival %.1f ps over %d flops" $mean_arrival $count]

set rehung_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set clock_pin [$inst findITerm CLK]
    set feed [$clock_pin getNet]
    if {$gated eq "NULL" || $feed eq "NULL"} {
        continue
    }
    set latest [latest_arrival [clock_sinks $gated]]
    if {$latest <= $mean_arrival + $::env(ECO_GATE_LATE)} {
        continue
    }
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    lappend rehung_nets $feed $parent
    puts [format "eco.tcl: %s moved from %s to %s, latest flop %.1f ps" \
        [$inst getName] [$feed getName] [$parent getName] $latest]
}

# Setup repair runs only where setup misses its margin, because on a layout
# that meets it the repair resizes thousands of cells for area.
repair_design
if {[sta::worst_slack -max] < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Cells that were there before stay where they are, so that only new and
# resized cells are legalized.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# ----------------------------------------------------------------------------
# Rerouting
# ----------------------------------------------------------------------------

# The wires of every net that touches a new, resized or moved cell are taken
# out, so that the router connects the changed pins afresh.
set changed_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
foreach net $rehung_nets {
    dict set changed_nets [$net getName] $net
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco.tcl: [dict size $changed_nets] nets to route again"

global_route -end_incremental
detailed_route \
    -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1

# ----------------------------------------------------------------------------
# Fill and result
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

read_extraction 6_eco_after
puts "eco.tcl: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
