# ============================================================================
# handoff.tcl
# Hand-off views of the final database
# ============================================================================

# Environment: HANDOFF_DB, HANDOFF_DIR, HANDOFF_SDC, HANDOFF_STEP (design, or
# views) and, for views, HANDOFF_CORNER (slow or fast).

set platform $::env(FLOW_HOME)/platforms/asap7
set library  $platform/lib/NLDM
set name     amphibole_acq
set out      $::env(HANDOFF_DIR)
set corner   slow
if {[info exists ::env(HANDOFF_CORNER)]} {
    set corner $::env(HANDOFF_CORNER)
}
set process [dict get {slow SS fast FF} $corner]

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

define_corners $corner
foreach flavour {LVT SLVT} {
    foreach file [glob $library/asap7sc7p5t_*_${flavour}_${process}_nldm_2*.lib*] {
        read_liberty $file
    }
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
    read_liberty $library/$macro.lib
}

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
puts "handoff.tcl: database [file tail $::env(HANDOFF_DB)], routed $routed, corner $corner"

set ::clock_tree_built $routed
read_sdc $::env(HANDOFF_SDC)
if {$routed} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Netlist, constraints and abstract
# ----------------------------------------------------------------------------

if {$::env(HANDOFF_STEP) eq "design"} {
    # Taps and fillers have no timing view and no function, so the netlist
    # leaves them out.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[get_lib_cells -quiet */[$master getName]] eq ""} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out/$name.v
    write_sdc $out/$name.sdc
    write_abstract_lef -bloat_occupied_layers $out/$name.raw.lef
    exit
}

# ----------------------------------------------------------------------------
# Parasitics and timing model of one corner
# ----------------------------------------------------------------------------

source $platform/setRC.tcl
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/${name}_${corner}.spef
} else {
    puts "handoff.tcl: no wires, so no SPEF; the model uses placement estimates"
    estimate_parasitics -placement
}

# The model carries the tree's own latency, so the source latency is zero.
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner -library_name ${name}_${corner} -cell_name $name $out/${name}_${corner}.lib
