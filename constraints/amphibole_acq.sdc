# ============================================================================
# amphibole_acq.sdc
# Timing constraints of the func and shift modes
# ============================================================================

# Times are in ps and capacitances in fF, the units of the cell libraries.
# ACQ_MODE selects the mode (func by default, or shift). ACQ_GRADE selects
# the speed grade: fast (1,636.80 MHz, the grade the layout is closed at and
# the default) or base (1,473.12 MHz).

set mode func
if {[info exists ::env(ACQ_MODE)]} {
    set mode $::env(ACQ_MODE)
}
if {$mode ni {func shift}} {
    error "amphibole_acq.sdc: unknown mode $mode"
}

set grade fast
if {[info exists ::env(ACQ_GRADE)]} {
    set grade $::env(ACQ_GRADE)
}
if {$grade eq "fast"} {
    set func_period 610.94
} elseif {$grade eq "base"} {
    set func_period 678.83
} else {
    error "amphibole_acq.sdc: unknown grade $grade"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
    set core_period 10000.0
    set ring_period 10000.0
} else {
    set core_period $func_period
    set ring_period 4000.0
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 20  [get_clocks clk_core]
set_clock_uncertainty -hold  8   [get_clocks clk_core]

create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 120 [get_clocks clk_ring]
set_clock_uncertainty -hold  8   [get_clocks clk_ring]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so their delays carry 10%.
foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
    # Scan shift: every scan flop takes its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Function: scan is off and the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set ring_edge [at_mean_arrival clk_ring]

if {$mode eq "shift"} {
    set sample_input   2000
    set result_input   2000
    set result_output  2000
    set ring_input     2000
    set ring_output    2000
    set scan_input     2000
    set scan_output    2000
} else {
    set sample_input   305
    set result_input   305
    set result_output  270
    set ring_input     2000
    set ring_output    2000
    set scan_input     305
    set scan_output    270
}

# Chains 0 to 14 are clocked by clk_core and chain 15 by clk_ring.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

# Sample bus
set_input_delay  {*}$core_edge -max $sample_input  [get_ports {smp_valid smp_data[*]}]
set_input_delay  {*}$core_edge -min 0              [get_ports {smp_valid smp_data[*]}]

# Result stream
set_input_delay  {*}$core_edge -max $result_input  [get_ports res_ready]
set_input_delay  {*}$core_edge -min 0              [get_ports res_ready]
set_output_delay {*}$core_edge -max $result_output [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_edge -min 0              [get_ports {res_valid res_data[*]}]

# Register ring
set_input_delay  {*}$ring_edge -max $ring_input    [get_ports {ring_in_valid ring_in_frame[*]}]
set_input_delay  {*}$ring_edge -min 0              [get_ports {ring_in_valid ring_in_frame[*]}]
set_output_delay {*}$ring_edge -max $ring_output   [get_ports {ring_out_valid ring_out_frame[*]}]
set_output_delay {*}$ring_edge -min 0              [get_ports {ring_out_valid ring_out_frame[*]}]

# Scan chains
set_input_delay  {*}$core_edge -max $scan_input    [get_ports $core_scan_in]
set_input_delay  {*}$core_edge -min 0              [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max $scan_output   [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0              [get_ports $core_scan_out]
set_input_delay  {*}$ring_edge -max $scan_input    [get_ports {scan_in[15]}]
set_input_delay  {*}$ring_edge -min 0              [get_ports {scan_in[15]}]
set_output_delay {*}$ring_edge -max $scan_output   [get_ports {scan_out[15]}]
set_output_delay {*}$ring_edge -min 0              [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset port feeds only the first stage of its two-flop synchronizer. The
# path is bounded to one functional core period of the grade, in both modes,
# in place of an input delay, and has no hold check because the port may
# change at any time.
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}] $func_period
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# ----------------------------------------------------------------------------
# Crossings between clk_ring and clk_core
# ----------------------------------------------------------------------------

# Ring to core: the command request and the ring-reset flag enter two-flop
# synchronizers, and the command and setup words are held stable while the
# core samples them. The bound of one functional core period keeps every bit
# of a held word within one core cycle, and hold does not apply between
# asynchronous clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core] $func_period
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Core to ring: the acknowledge and the core-reset flag enter two-flop
# synchronizers, and the outcome and status words are held while the ring
# samples them. Bounded and without hold for the same reasons.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring] $func_period
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
