# ============================================================================
# spare_cells.tcl
# Spare cell clusters and revision tie pairs
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cluster grid
# ----------------------------------------------------------------------------

# Grid points lie SPARE_PITCH um apart over the rows' extent. A point over a
# macro moves to the nearest row, so that the edges of the macro groups get
# clusters, and it is dropped when that row is more than half a pitch away or
# another cluster already stands within half a pitch.
set pitch  [expr {round($::env(SPARE_PITCH) * $dbu)}]
set margin [expr {round(3 * $dbu)}]

set rows {}
set row_x_min ""
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$row_x_min eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] row_x_min row_y_min row_x_max row_y_max
    }
    set row_x_min [expr {min($row_x_min, [$box xMin])}]
    set row_y_min [expr {min($row_y_min, [$box yMin])}]
    set row_x_max [expr {max($row_x_max, [$box xMax])}]
    set row_y_max [expr {max($row_y_max, [$box yMax])}]
}

proc nearest_row_point {rows x y margin} {
    set best {}
    set best_distance -1
    foreach row $rows {
        lassign $row x_min y_min x_max y_max
        set inset [expr {min($margin, ($x_max - $x_min) / 2)}]
        set row_x [expr {min(max($x, $x_min + $inset), $x_max - $inset)}]
        set distance [expr {hypot($row_x - $x, $y_min - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best [list $row_x $y_min]
            set best_distance $distance
        }
    }
    return [list {*}$best $best_distance]
}

set clusters {}
for {set y [expr {$row_y_min + $pitch / 2}]} {$y < $row_y_max} {incr y $pitch} {
    for {set x [expr {$row_x_min + $pitch / 2}]} {$x < $row_x_max} {incr x $pitch} {
        lassign [nearest_row_point $rows $x $y $margin] point_x point_y distance
        if {$distance > $pitch / 2} {
            continue
        }
        set taken 0
        foreach cluster $clusters {
            if {hypot([lindex $cluster 0] - $point_x, [lindex $cluster 1] - $point_y) < $pitch / 2} {
                set taken 1
                break
            }
        }
        if {!$taken} {
            lappend clusters [list $point_x $point_y]
        }
    }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Every input is tied low through the cluster's own tie cell, and every
# output stays open. The cluster's tie-high cell is kept unconnected for a
# later fix that needs an input high. Spare flops take clk_core ahead of the
# tree, so they are clocked from it and a fix needs no new clock wire. They
# stay free of dont_touch until the tree is built, because the tree builder
# stops on a dont_touch sink.
set clock_net [$block findNet $::env(SPARE_CLOCK)]
if {$clock_net eq "NULL"} {
    error "spare_cells.tcl: no net $::env(SPARE_CLOCK)"
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set cluster_width [expr {round(4 * $dbu)}]

set spare_count 0
set number 0
foreach cluster $clusters {
    lassign $cluster centre_x centre_y
    set prefix [format "spare_%02d" $number]
    incr number

    set tie_net  [odb::dbNet_create $block ${prefix}_low]
    set tie_low  [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tie_low]
    set tie_high [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] ${prefix}_tie_high]
    [$tie_low findITerm L] connect $tie_net

    set cells [list $tie_low $tie_high]
    foreach entry $::env(SPARE_MIX) {
        lassign [split $entry :] kind master_name count
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare_cells.tcl: no master $master_name"
        }
        for {set index 0} {$index < $count} {incr index} {
            set cell [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                if {[$mterm getName] eq "CLK"} {
                    [$cell findITerm CLK] connect $clock_net
                } else {
                    [$cell findITerm [$mterm getName]] connect $tie_net
                }
            }
            lappend cells $cell
            incr spare_count
        }
    }
    $tie_net setDoNotTouch 1

    # Cells are set down in rows of about 4 um around the grid point, and
    # detailed placement gives them legal sites.
    set x [expr {$centre_x - $cluster_width / 2}]
    set y [expr {$centre_y - $row_height}]
    foreach cell $cells {
        set width [[$cell getMaster] getWidth]
        if {$x + $width > $centre_x + $cluster_width / 2} {
            set x [expr {$centre_x - $cluster_width / 2}]
            incr y $row_height
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        if {![string match SDF* [[$cell getMaster] getName]]} {
            $cell setDoNotTouch 1
        }
        incr x $width
    }
}

puts "spare_cells.tcl: [llength $clusters] clusters of [llength $::env(SPARE_MIX)] kinds, $spare_count spare cells and [expr {2 * [llength $clusters]}] tie cells"

# ----------------------------------------------------------------------------
# Revision tie pairs
# ----------------------------------------------------------------------------

# The two cells of each revision bit are fixed side by side on legal sites,
# next to where global placement put the driving one, so that a flip of the
# bit is a short metal edit between neighbours. The driving cell stands west.
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM COVER LOCKED}} {
        set box [$inst getBBox]
        lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc overlaps {boxes x_min y_min x_max y_max} {
    foreach box $boxes {
        lassign $box left bottom right top
        if {$x_min < $right && $left < $x_max && $y_min < $top && $bottom < $y_max} {
            return 1
        }
    }
    return 0
}

set pairs 0
for {set bit 0} {$bit < $::env(REVISION_BITS)} {incr bit} {
    set high [$block findInst "u_ring.g_rev\\\[$bit\\\].u_bit.u_tie_high"]
    set low  [$block findInst "u_ring.g_rev\\\[$bit\\\].u_bit.u_tie_low"]
    if {$high eq "NULL" || $low eq "NULL"} {
        error "spare_cells.tcl: revision bit $bit has no tie pair"
    }
    set driving $high
    set open    $low
    foreach iterm [$low getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            set driving $low
            set open    $high
        }
    }

    lassign [$driving getLocation] want_x want_y
    set best {}
    set best_distance -1
    foreach row [$block getRows] {
        set box  [$row getBBox]
        set site [[$row getSite] getWidth]
        set width [expr {[[$driving getMaster] getWidth] + [[$open getMaster] getWidth]}]
        set x [expr {min(max($want_x, [$box xMin]), [$box xMax] - $width)}]
        set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
        set distance [expr {abs($x - $want_x) + abs([$box yMin] - $want_y)}]
        if {$best_distance >= 0 && $distance >= $best_distance} {
            continue
        }
        while {$x + $width <= [$box xMax] && [overlaps $fixed_boxes $x [$box yMin] [expr {$x + $width}] [$box yMax]]} {
            incr x $site
        }
        if {$x + $width > [$box xMax]} {
            continue
        }
        set distance [expr {abs($x - $want_x) + abs([$box yMin] - $want_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best [list $x [$box yMin] [$row getOrient] $width]
            set best_distance $distance
        }
    }
    lassign $best x y orient width
    $driving setOrient $orient
    $open    setOrient $orient
    $driving setLocation $x $y
    $open    setLocation [expr {$x + [[$driving getMaster] getWidth]}] $y
    $driving setPlacementStatus FIRM
    $open    setPlacementStatus FIRM
    lappend fixed_boxes [list $x $y [expr {$x + $width}] [expr {$y + [[$driving getMaster] getHeight]}]]
    incr pairs
}
puts "spare_cells.tcl: $pairs revision tie pairs fixed side by side"
