# ============================================================================
# clock_tree.tcl
# laypnr clock tree options and trunk layers
# ============================================================================

# laypnr's tree builder spends skew on setup unless -max_skew bounds it. The
# bound includes its own reserve for routing and stays under the 60 ps of
# the specification. The stock flow reads CTS_ARGS after this hook.
set ::env(CTS_ARGS) [list \
    -buf_list        $::env(CTS_BUF_LIST) \
    -root_buf        $::env(CTS_ROOT_BUF) \
    -max_skew        $::env(CTS_MAX_SKEW) \
    -max_slew        $::env(CTS_MAX_SLEW) \
    -no_inverters \
    -repair_clock_nets]
puts "clock_tree.tcl: CTS_ARGS $::env(CTS_ARGS)"

source [file join [file dirname [info script]] trunk_layers.tcl]
