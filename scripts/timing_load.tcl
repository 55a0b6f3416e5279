# ============================================================================
# timing_load.tcl
# Routed layout, one corner and the func constraints
# ============================================================================

# The caller sets check_name and sources this file. A missing input ends
# the run with the check's FAIL line and exit 1.

proc fail {message} {
    puts "$::check_name FAIL $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

proc need_file {path} {
    if {![file isfile $path]} {
        fail "missing file $path"
    }
    return $path
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set platform     $::env(FLOW_HOME)/platforms/asap7
set layout       [need_file [setting CHECK_DEF]]
set corner       [setting CHECK_CORNER]
set parasitics   [setting CHECK_PARASITICS extract]
set constraints  [need_file [setting CHECK_SDC constraints/amphibole_acq.sdc]]
set work         [setting CHECK_WORK build/checks]
set macros       {fakeram7_256x256 fakeram_256x64 fakeram7_128x64 fakeram7_256x32}

if {$corner ni {SS FF}} {
    fail "unknown corner $corner"
}
file mkdir $work

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {L SL R} {
    read_lef [need_file $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach macro $macros {
    read_lef [need_file $platform/lef/$macro.lef]
}

# Where the kit has two releases of a library, the later one is read.
foreach flavour {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]
        if {[llength $libraries] == 0} {
            fail "no $group $flavour $corner library"
        }
        read_liberty [lindex [lsort $libraries] end]
    }
}

# The macros have a typical view only, which the constraints derate.
foreach macro $macros {
    read_liberty [need_file $platform/lib/NLDM/$macro.lib]
}

read_def $layout

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

switch -glob -- $parasitics {
    extract {
        extract_parasitics -ext_model_file [need_file $platform/rcx_patterns.rules]
        set parasitics $work/$::check_name.$corner.spef
        write_spef $parasitics
        read_spef $parasitics
        set parasitics_note "extracted here"
    }
    placement {
        source [need_file $platform/setRC.tcl]
        estimate_parasitics -placement
        set parasitics_note "estimated from placement, not a sign-off figure"
    }
    *.spef {
        read_spef [need_file $parasitics]
        set parasitics_note [file tail $parasitics]
    }
    default {
        fail "CHECK_PARASITICS must be extract, placement or a .spef file"
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Once the tree is built, the port budgets refer to the mean clock arrival.
# A layout placed before the tree is timed with ideal clocks.
set clocks [setting CHECK_CLOCKS propagated]
if {$clocks ni {propagated ideal}} {
    fail "CHECK_CLOCKS must be propagated or ideal"
}
set ::clock_tree_built [expr {$clocks eq "propagated"}]
set mode [setting CHECK_MODE func]
if {$mode ni {func shift}} {
    fail "CHECK_MODE must be func or shift"
}
set ::env(ACQ_MODE) $mode

# The constraints take the functional period from ACQ_GRADE, so the grade
# is set here and the period read back from the timer.
set default_grade fast
if {[info exists ::env(ACQ_GRADE)] && $::env(ACQ_GRADE) ne ""} {
    set default_grade $::env(ACQ_GRADE)
}
set grade [setting CHECK_GRADE $default_grade]
if {$grade ni {fast base}} {
    fail "CHECK_GRADE must be fast or base"
}
set ::env(ACQ_GRADE) $grade

read_sdc $constraints
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

if {[llength [get_clocks -quiet clk_core]] != 1} {
    fail "clk_core is not defined by $constraints"
}
set period [get_property [get_clocks clk_core] period]
if {![string is double -strict $period] || $period <= 0.0} {
    fail "no period of clk_core in $constraints"
}
puts "layout      $layout"
puts "corner      $corner"
puts "mode        $mode"
puts "parasitics  $parasitics_note"
puts "clocks      $clocks"
puts [format "grade %s, clk_core period %.2f ps" $grade $period]
