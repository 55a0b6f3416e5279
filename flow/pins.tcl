# ============================================================================
# pins.tcl
# Pin placement from the committed pin order
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die outline runs counterclockwise from the origin: south-east corner, the two
# corners of the notch, then the north-west corner.
lassign $::env(OUTLINE_DIE) - - die_width - - notch_low notch_x - - die_height

set edges [dict create \
    west        [list vertical   0          $notch_low $die_height +1] \
    notch_west  [list vertical   $notch_x   $notch_low $die_height -1] \
    notch_south [list horizontal $notch_low $notch_x   $die_width  -1] \
    south       [list horizontal 0          0          $die_width  +1]]

set track_offset [dict create M4 0.012 M5 0.012]
set track_pitch  [dict create M4 0.048 M5 0.048]
set pin_length   0.096
set pin_width    0.024

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

proc expand_bus {word} {
    if {![regexp {^(.+)\[(\d+):(\d+)\]$} $word - name first last]} {
        return [list $word]
    }
    set step [expr {$last >= $first ? 1 : -1}]
    set bits {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set order  [dict create]
set config [open $::env(PIN_ORDER_FILE)]
while {[gets $config line] >= 0} {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} {
        continue
    }
    if {[lindex $line 0] eq "edge"} {
        set edge [lindex $line 1]
        dict set order $edge layer [lindex $line 3]
        dict set order $edge pitch [lindex $line 5]
        dict set order $edge pins {}
        continue
    }
    dict with order $edge {
        lappend pins {*}[expand_bus $line]
    }
}
close $config

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set placed 0
dict for {edge settings} $order {
    lassign [dict get $edges $edge] direction offset start end inward
    set layer  [dict get $settings layer]
    set pitch  [dict get $settings pitch]
    set pins   [dict get $settings pins]
    set span   [expr {$pitch * ([llength $pins] - 1)}]
    if {$span > $end - $start} {
        error "pins.tcl: [llength $pins] pins at $pitch um do not fit the $edge edge"
    }

    set first [expr {($start + $end - $span) / 2.0}]
    set grid_offset [dict get $track_offset $layer]
    set grid_pitch  [dict get $track_pitch $layer]
    set depth       [expr {$offset + $inward * $pin_length / 2.0}]

    foreach pin $pins {
        set along [expr {$grid_offset + round(($first - $grid_offset) / $grid_pitch) * $grid_pitch}]
        if {$direction eq "vertical"} {
            set location [list $depth $along]
            set size     [list $pin_length $pin_width]
        } else {
            set location [list $along $depth]
            set size     [list $pin_width $pin_length]
        }
        if {[get_ports -quiet $pin] eq ""} {
            error "pins.tcl: $pin of the $edge edge is no port of the design"
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
        set first [expr {$first + $pitch}]
        incr placed
    }
}

set ports [llength [get_ports *]]
if {$placed != $ports} {
    error "pins.tcl: $placed pins placed of $ports ports"
}
puts "pins.tcl: $placed pins placed on [dict size $order] edges"
