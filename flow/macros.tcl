# ============================================================================
# macros.tcl
# Snapshot, grid and row buffer macro placement
# ============================================================================

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Core outline
# ----------------------------------------------------------------------------

# The core outline runs counterclockwise from the south-west corner.
lassign $::env(OUTLINE_CORE) core_west core_south core_east - - notch_south notch_west - - core_north

set channel   $::env(MACRO_CHANNEL)
set back_gap  2.16
set stack_gap 2.16

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {first second} {
    return [string compare [$first getName] [$second getName]]
}

proc macro_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set units  [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
}

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Snapshot array
# ----------------------------------------------------------------------------

# Five columns of two 256x256 macros, L1 over L5, with bank N in column N.
# The pins lie on the west edge at R0 and the east edge at MY. Columns 0 and
# 1, and 2 and 3, face each other across a channel. Column 4 faces west into
# a channel of its own, because facing east its 1,024 data pins would have to
# reach the read strip past the notch corner, where the router has no room.
set snapshot_orientations {MY R0 MY R0 R0}

lassign [macro_size fakeram7_256x256] snap_width snap_height
set snapshots [macros_of fakeram7_256x256]
if {[llength $snapshots] != 10} {
    error "macros.tcl: [llength $snapshots] snapshot macros, 10 expected"
}

set column_x {}
set x $core_west
for {set column 0} {$column < 5} {incr column} {
    lappend column_x $x
    set pins_east [expr {[lindex $snapshot_orientations $column] eq "MY"}]
    set next_pins_west [expr {[lindex $snapshot_orientations [expr {$column + 1}]] eq "R0"}]
    set gap [expr {$pins_east || $next_pins_west ? $channel : $back_gap}]
    set x [expr {$x + $snap_width + $gap}]
}
set snapshot_east [expr {[lindex $column_x 4] + $snap_width}]

foreach inst $snapshots {
    if {![regexp {u_snap_(l1|l5)\.g_bank\\?\[(\d+)\\?\]} [$inst getName] - band bank]} {
        error "macros.tcl: unexpected snapshot macro [$inst getName]"
    }
    set y [expr {$band eq "l5" ? $core_south : $core_south + $snap_height + $stack_gap}]
    place $inst [lindex $column_x $bank] $y [lindex $snapshot_orientations $bank]
}

# ----------------------------------------------------------------------------
# Grid and row buffers
# ----------------------------------------------------------------------------

# The grid macros hang from the north core edge of the north-west leg, east
# of the snapshot's last columns and short of the notch, so that the ring
# station keeps the strip beside the ring pins. Pairs share pin channels.
set ring_strip 20.0

lassign [macro_size fakeram_256x64]  grid_width  grid_height
lassign [macro_size fakeram7_128x64] small_width small_height
lassign [macro_size fakeram7_256x32] row_width   row_height

set grid_east [expr {$notch_west - $ring_strip}]
set pair_west [expr {$grid_east - 2 * $grid_width - $channel}]
set grids     [macros_of fakeram_256x64]
if {[llength $grids] != 4} {
    error "macros.tcl: [llength $grids] L5 grid macros, 4 expected"
}
foreach inst $grids index {0 1 2 3} {
    set y [expr {$core_north - ($index / 2 + 1) * $grid_height - ($index / 2) * $stack_gap}]
    if {$index % 2 == 0} {
        place $inst $pair_west $y MY
    } else {
        place $inst [expr {$pair_west + $grid_width + $channel}] $y R0
    }
}

# Row buffers pair up west of the grid block, the L1 grid under them.
set row_east [expr {$pair_west - $back_gap}]
set row_west [expr {$row_east - 2 * $row_width - $channel}]
foreach inst [macros_of fakeram7_256x32] orientation {MY R0} offset [list 0 [expr {$row_width + $channel}]] {
    place $inst [expr {$row_west + $offset}] [expr {$core_north - $row_height}] $orientation
}

set small [macros_of fakeram7_128x64]
if {[llength $small] != 1} {
    error "macros.tcl: [llength $small] L1 grid macros, 1 expected"
}
place [lindex $small 0] [expr {$row_east - $small_width}] \
    [expr {$core_north - $row_height - $stack_gap - $small_height}] R0

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    lassign [$inst getLocation] x y
    puts [format "macros.tcl: %-48s %-5s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [expr {double($x) / $units}] [expr {double($y) / $units}]]
    if {[$inst getOrient] ni {R0 MY}} {
        error "macros.tcl: [$inst getName] turned to [$inst getOrient]"
    }
    incr placed
}
puts "macros.tcl: $placed macros placed, snapshot array ends at x = [format %.3f $snapshot_east]"
