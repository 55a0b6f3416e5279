# ============================================================================
# eco.tcl
# Timing repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_input.odb 6_eco_input.sdc
set_propagated_clock [all_clocks]

# Each stage sets the flow's dont-use list itself, and a database does not
# keep it. Without it the hold repair took HB1xp67, whose weak drive broke
# the slew limit on the capture write wires.
set_dont_use $::env(DONT_USE_CELLS)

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

# The stage's constraints name the register that stood at the mean clock
# arrival when the tree was built, and the repairs since then moved that
# mean. They are read again on the extracted block, so that the port budgets
# refer to the register that sign-off finds. With the stage's constraints a
# scan input of trial G5 held 10 ps here and 4.3 ps in sign-off.
set ::clock_tree_built 1
set ::env(ACQ_MODE) func
read_sdc $::env(ACQ_SDC)
set_propagated_clock [all_clocks]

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
# Surplus hold buffers
# ----------------------------------------------------------------------------

# Hold is repaired at the tree stage on estimated wires, and some of its
# buffers sit on paths that extraction shows to be tight. Where a path holds
# less than ECO_TRIM_SETUP ps of setup at the slow corner but has hold to
# spare at the fast one, its hold buffers come out, from the endpoint back, while the
# hold slack that they leave stays above ECO_TRIM_HOLD ps. Only a buffer
# that drives a single pin is taken, so that no other endpoint loses hold.
proc surplus_hold_buffers {setup_limit hold_keep} {
    set names [dict create]
    foreach setup_end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
                           -endpoint_path_count 1 -slack_max $setup_limit] {
        set endpoint [get_property $setup_end endpoint]
        set hold_end [find_timing_paths -path_delay min -corner fast -to $endpoint \
                          -group_path_count 1 -endpoint_path_count 1]
        if {[llength $hold_end] != 1} {
            continue
        }
        set budget [expr {[get_property $hold_end slack] - $hold_keep}]

        set chain {}
        set driver_arrival ""
        foreach point [get_property $hold_end points] {
            set pin     [get_property $point pin]
            set name    [get_full_name $pin]
            set arrival [get_property $point arrival]
            if {[regexp {^(hold\d+)/Y$} $name - inst] && $driver_arrival ne ""} {
                lappend chain [list $inst [expr {$arrival - $driver_arrival}]]
            }
            if {[get_property $pin direction] eq "output" || [get_ports -quiet $name] ne ""} {
                set driver_arrival $arrival
            }
        }

        foreach link [lreverse $chain] {
            lassign $link inst delay
            set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $inst/Y]] \
                           -filter "direction == input"]
            if {$delay > $budget || [dict exists $names $inst] || [llength $loads] != 1} {
                break
            }
            set budget [expr {$budget - $delay}]
            dict set names $inst 1
        }
    }
    return [dict keys $names]
}

set surplus [surplus_hold_buffers $::env(ECO_TRIM_SETUP) $::env(ECO_TRIM_HOLD)]
set trimmed_nets {}
if {[llength $surplus] > 0} {
    foreach name $surplus {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend trimmed_nets [$net getName]
            }
        }
    }
    remove_buffers {*}$surplus
}
puts "eco.tcl: [llength $surplus] surplus hold buffers removed"

# Setup repair runs only where setup misses its margin, because on a layout
# that meets it the repair resizes thousands of cells for area.
repair_design
if {[sta::worst_slack -max] < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
}

# The macro clocks arrive after the registers' (a gate and up to 90 um of
# channel wire), so writes into a macro hold least. Their hold gets a margin
# of its own, as a clock uncertainty on the macro clock pins for this repair.
# A pin's uncertainty replaces the clock's, so the value holds both.
set macro_clock_pins [get_pins -quiet *u_macro/clk]
if {[llength $macro_clock_pins] != 17} {
    error "eco.tcl: [llength $macro_clock_pins] macro clock pins found, 17 expected"
}
set_clock_uncertainty -hold $::env(ECO_MACRO_HOLD_UNCERTAINTY) $macro_clock_pins
source $::env(HOLD_REPAIR_TCL)
eco_hold_repair $::env(ECO_HOLD_MARGIN)
unset_clock_uncertainty -hold $macro_clock_pins

# The design rules are mended once more after the hold buffers, with a
# slew margin, because extraction read some hold buffers' inputs over the
# slew limit where the estimate had passed them.
# The function constraints hold the scan enable at 0, and the repair leaves
# constant nets alone, so the case is lifted around it. A branch of the scan
# enable reached 0.328 ns at SS against the limit of 0.32 ns.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]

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
foreach name $trimmed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set changed_nets $name $net
    }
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
