# ============================================================================
# power_study.tcl
# Power tables of the final layout on the workload
# ============================================================================

# A missing or unreadable input ends the run with a FAIL line and exit 1,
# and a good run ends with POWER_STUDY DONE.

proc fail {message} {
    puts "POWER_STUDY FAIL $message"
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
    if {![file isfile $path] || [file size $path] == 0} {
        fail "missing or empty file $path"
    }
    lappend ::inputs $path
    return $path
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# Toggles a second and duty of a pin, as the activity file gives them.
# Reading them back from the timer would make it propagate the activity
# again after every change.
proc workload_activity {pin} {
    set key [plain [get_full_name [get_cells -of_objects $pin]]].[get_property $pin lib_pin_name]
    if {![info exists ::toggles($key)]} {
        fail "no activity for $key"
    }
    return $::toggles($key)
}

# Writes each instance's power in the JSON form of report_power.
proc power_table {cells path} {
    report_power -instances $cells -format json -digits 9 > $path
    if {![file isfile $path] || [file size $path] == 0} {
        fail "report_power wrote nothing to $path"
    }
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set start        [clock seconds]
set inputs       {}
set build        [setting STUDY_BUILD]
set work         [setting STUDY_DIR]
set top          [setting STUDY_TOP amphibole_acq]
set constraints  [need_file [setting STUDY_SDC constraints/$top.sdc]]
set platform     [setting FLOW_HOME]/platforms/asap7
set signoff      $build/signoff/$top
set macros       {fakeram7_256x256 fakeram_256x64 fakeram7_128x64 fakeram7_256x32}

set layout       [need_file $build/flow/orfs/results/asap7/$top/eco/6_final.def]
set parasitics   [need_file $signoff/parasitics/TT.spef]
set activity     [need_file $signoff/activity/activity.tcl]

file mkdir $work
puts "build       $build"
puts "layout      $layout"
puts "parasitics  $parasitics"
puts "activity    $activity"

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

# The latest release of each TT library, as the timing checks read them.
foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib*]]
        if {[llength $libraries] == 0} {
            fail "no $group $flavour TT library"
        }
        read_liberty [need_file [lindex $libraries end]]
    }
}

# The macro views of the build's sign-off power run give rd_out a
# combinational arc. The kit's views time rd_out from the clock edge, and
# without a clock the timer gives those nets no load, which drops their
# switching power.
set macro_views [lsort [glob -nocomplain $signoff/power/macro*.lib]]
if {[llength $macro_views] != [llength $macros]} {
    fail "expected [llength $macros] macro power views in $signoff/power, found [llength $macro_views]"
}
foreach view $macro_views {
    read_liberty [need_file $view]
}
foreach macro $macros {
    if {[llength [get_lib_cells -quiet */$macro]] == 0} {
        fail "no power view of $macro"
    }
}

read_def $layout

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $parasitics

# The study's summary checks that only open outputs (spare cells, unused
# sum and read bits) lack parasitics.
report_parasitic_annotation -report_unannotated > $work/unannotated_drivers.txt

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Only the drivers and loads of the constraints are applied. Their case
# analysis on scan_en would make the scan nets constant, and the timer then
# gives a constant pin zero duty, which changes the state-dependent power
# of the cells that the workload annotates.
set_cmd_units -time ns -capacitance fF
set sdc_lines 0
set file [open $constraints]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
        eval $line
        incr sdc_lines
    }
}
close $file
if {$sdc_lines != 2} {
    fail "expected one set_driving_cell and one set_load in $constraints, found $sdc_lines lines"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# Each line sets toggles a second and duty of one pin or port, and the
# file ends with the loop that applies them. A line of any other form, or
# a file without that loop, is taken as damaged.
set file [open $activity]
set line_number 0
set tail_found 0
while {[gets $file line] >= 0} {
    incr line_number
    if {$tail_found} {
        continue
    }
    if {[regexp {^set "::so::activity\(([^"]+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        if {![string is double -strict $density] || ![string is double -strict $duty]} {
            fail "activity line $line_number has no numbers: $line"
        }
        set toggles([subst -nocommands -novariables $name]) [list $density $duty]
    } elseif {[string match "foreach *" $line]} {
        set tail_found 1
    } else {
        fail "activity line $line_number is not read: [string range $line 0 120]"
    }
}
close $file
if {!$tail_found} {
    fail "activity file ends at line $line_number before its closing loop, so it is truncated"
}
puts "activity    [array size toggles] pins and ports"

# Pins are named instance.pin in the activity file. Open pins have entries
# too, and are annotated as sign-off annotates them.
set annotated 0
set unannotated 0
foreach instance [get_cells *] {
    set instance_name [plain [get_full_name $instance]]
    foreach pin [get_pins -of_objects $instance] {
        set key $instance_name.[get_property $pin lib_pin_name]
        if {[info exists toggles($key)]} {
            lassign $toggles($key) density duty
            set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
            set applied($key) 1
            incr annotated
        } elseif {[get_nets -quiet -of_objects $pin] ni {"" NULL}} {
            incr unannotated
        }
    }
}
foreach port [get_ports *] {
    set key [get_full_name $port]
    if {[info exists toggles($key)]} {
        set applied($key) 1
        if {[get_property $port direction] eq "input" && $key ni {clk_core clk_ring}} {
            lassign $toggles($key) density duty
            set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
        }
    }
}
set unused [expr {[array size toggles] - [array size applied]}]
puts "activity    $annotated pins annotated, $unannotated connected pins without activity, $unused entries unused"
if {$unannotated > 0 || $unused > 0} {
    fail "activity does not match the layout: $unannotated pins without activity, $unused entries for no pin"
}

# ----------------------------------------------------------------------------
# Netlist tables
# ----------------------------------------------------------------------------

set registers [all_registers -edge_triggered -cells]
foreach register $registers {
    set register_name([plain [get_full_name $register]]) 1
}

set memories {}
set cell_table [open $work/cells.tsv w]
set pin_table  [open $work/pins.tsv w]
puts $cell_table "instance\tcell\tkind"
puts $pin_table  "instance\tpin\tdirection\tnet\ttoggles_per_s\tduty"
set cell_count 0
set pin_count 0
foreach instance [get_cells *] {
    set name [plain [get_full_name $instance]]
    set cell [get_property $instance ref_name]
    if {[info exists register_name($name)]} {
        set kind register
    } elseif {[get_property $instance is_memory]} {
        set kind macro
        lappend memories $instance
    } elseif {[get_property $instance is_clock_gate]} {
        set kind clock_gate
    } elseif {[get_property $instance is_buffer]} {
        set kind buffer
    } elseif {[get_property $instance is_inverter]} {
        set kind inverter
    } else {
        set kind logic
    }
    puts $cell_table "$name\t$cell\t$kind"
    incr cell_count
    foreach pin [get_pins -of_objects $instance] {
        set net [get_nets -quiet -of_objects $pin]
        set net_name -
        if {$net ni {"" NULL}} {
            set net_name [plain [get_full_name $net]]
        }
        set key $name.[get_property $pin lib_pin_name]
        if {[info exists toggles($key)]} {
            lassign $toggles($key) density duty
        } else {
            lassign [get_property $pin activity] density duty
        }
        puts $pin_table "$name\t[get_property $pin lib_pin_name]\t[get_property $pin direction]\t$net_name\t$density\t$duty"
        incr pin_count
    }
}
# A port's net carries the port's name in this layout, which is checked.
foreach port [get_ports *] {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    if {[llength $net] != 1 || [lsearch -exact [get_full_name [get_ports -quiet -of_objects $net]] $name] < 0} {
        fail "port $name has no net of its name"
    }
    set density 0
    set duty 0
    if {[info exists toggles($name)]} {
        lassign $toggles($name) density duty
    }
    puts $pin_table "<port>\t$name\t[get_property $port direction]\t[plain [get_full_name $net]]\t$density\t$duty"
    incr pin_count
}
puts $cell_table "END\t$cell_count"
puts $pin_table  "END\t$pin_count"
close $cell_table
close $pin_table
puts "netlist     $cell_count instances, [llength $registers] registers, [llength $memories] macros, $pin_count pins"

# ----------------------------------------------------------------------------
# Power on the workload
# ----------------------------------------------------------------------------

report_power -format json -digits 9 > $work/design.json
power_table [get_cells *] $work/instances.json
puts "power       workload done at [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Clock pins stopped
# ----------------------------------------------------------------------------

# With the clock pins of the registers and macros stopped, each loses the
# internal power of its clock pin and of its output, since the timer
# weights an output's internal power by its related pin's toggles. Stopping
# the outputs alone, next, leaves the clock pin, so the two runs separate
# them.
set clock_pins [all_registers -edge_triggered -clock_pins]
foreach memory $memories {
    lappend clock_pins [get_pins -of_objects $memory -filter "lib_pin_name == clk"]
}
foreach pin $clock_pins {
    lassign [workload_activity $pin] density duty
    set_power_activity -pins $pin -density 0 -duty $duty
}
power_table [concat $registers $memories] $work/clock_stopped.json
puts "power       clock pins stopped, done at [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Register outputs stopped
# ----------------------------------------------------------------------------

foreach pin $clock_pins {
    lassign [workload_activity $pin] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
foreach pin [all_registers -edge_triggered -output_pins] {
    lassign [workload_activity $pin] density duty
    set_power_activity -pins $pin -density 0 -duty $duty
}
power_table $registers $work/outputs_stopped.json
puts "power       register outputs stopped, done at [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

set manifest [open $work/manifest.tsv w]
foreach path $inputs {
    puts $manifest "[file normalize $path]\t[file size $path]\t[file mtime $path]"
}
close $manifest
puts "POWER_STUDY DONE in [expr {[clock seconds] - $start}] s"
