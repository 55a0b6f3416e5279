# ============================================================================
# ci_flow_report.tcl
# Facts of one flow database for the CI flow check
# ============================================================================

# Environment: CI_DB (the .odb), CI_SDC, CI_MODE (func or shift), CI_REPORT
# (the file written) and, optionally, CI_NETLIST.

set platform $::env(FLOW_HOME)/platforms/asap7
set library  $platform/lib/NLDM
set macros   {fakeram7_256x256 fakeram_256x64 fakeram7_128x64 fakeram7_256x32}

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach flavour {LVT SLVT} {
        foreach file [glob $library/asap7sc7p5t_*_${flavour}_${process}_nldm_2*.lib*] {
            read_liberty -corner $corner $file
        }
    }
    foreach macro $macros {
        read_liberty -corner $corner $library/$macro.lib
    }
}

read_db $::env(CI_DB)
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The tree is built once the design is routed, so port budgets then count from
# the mean clock arrival.
set ::env(ACQ_MODE) $::env(CI_MODE)
set ::clock_tree_built $routed
puts "CI_SDC_BEGIN"
read_sdc $::env(CI_SDC)
puts "CI_SDC_END"
if {$routed} {
    set_propagated_clock [all_clocks]
}

# The extraction reaches both corners only through a SPEF read for each,
# because the kit has one set of rules. Without that, the fast corner was
# timed on other parasitics and read 35 ps worse hold than sign-off.
source $platform/setRC.tcl
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $::env(CI_REPORT).spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
} else {
    estimate_parasitics -placement
}

set report [open $::env(CI_REPORT) w]
puts $report "mode $::env(CI_MODE)"
puts $report "routed $routed"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
    puts $report [format "slack setup %s %.2f" $corner [worst_slack -max -corner $corner]]
    puts $report [format "slack hold %s %.2f" $corner [worst_slack -min -corner $corner]]
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# An asynchronous input is bounded by set_max_delay and has no input delay, so
# the constraint check lists it and its first flop. Each listed port or pin
# that still has a timed path is marked bounded; the rest stay open.
set listing $::env(CI_REPORT).setup
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops > $listing
set source [open $listing]
set kind ""
foreach line [split [read $source] "\n"] {
    if {[string match "Warning:*" $line]} {
        puts $report "check_warning [string range $line 9 end]"
        set kind [lindex $line 4]
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set state open
    if {$kind eq "input"} {
        set ports [get_ports -quiet $name]
        if {$ports ne "" && [llength [find_timing_paths -from $ports -path_delay max]]} {
            set state bounded
        }
    } elseif {$kind eq "unconstrained"} {
        set pins [get_pins -quiet $name]
        if {$pins ne "" && [llength [find_timing_paths -to $pins -path_delay max]]} {
            set state bounded
        }
    }
    puts $report "check_item $state $name"
}
close $source

# ----------------------------------------------------------------------------
# Supplies, macros and wires
# ----------------------------------------------------------------------------

set supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            incr supplies
            if {[$iterm getNet] eq "NULL"} {
                puts $report "supply_open [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
puts $report "supply_pins $supplies"

set die [$block getDieArea]
puts $report [format "die %d %d %d %d %d" [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDefUnits]]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    incr count
    set box [$inst getBBox]
    puts $report [format "macro %s %s %s %s %d %d %d %d %d" \
        [$inst getName] [$master getName] [$inst getOrient] [$inst getPlacementStatus] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] $grid]
}
puts $report "macro_count $count"

set nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set ends [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$ends < 2} {
        continue
    }
    incr nets
    if {$routed && [$net getWire] eq "NULL"} {
        puts $report "unrouted [$net getName]"
    }
}
puts $report "signal_nets $nets"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Taps and fillers have no timing view and no function, so the netlist for the
# equivalence check leaves them out.
if {[info exists ::env(CI_NETLIST)]} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[get_lib_cells -quiet */[$master getName]] eq ""} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(CI_NETLIST)
    puts $report "netlist $::env(CI_NETLIST)"
}

puts $report "end"
close $report
