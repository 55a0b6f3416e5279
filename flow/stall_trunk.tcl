# ============================================================================
# stall_trunk.tcl
# Stall register at the lane centroid, and its trunk
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Stall register
# ----------------------------------------------------------------------------

# The stall register is the flop of u_seq named for the stall whose output
# has the most loads.
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

set stall_register ""
set stall_loads    -1
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    if {![regexp {^u_seq\..*stall} [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL" && [llength [net_loads $net]] > $stall_loads} {
        set stall_register $inst
        set stall_loads    [llength [net_loads $net]]
    }
}
if {$stall_register eq ""} {
    error "stall_trunk.tcl: no stall register in u_seq"
}
set stall_net [[$stall_register findITerm QN] getNet]

# ----------------------------------------------------------------------------
# Lane array centroid
# ----------------------------------------------------------------------------

set sum_x 0
set sum_y 0
set lane_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [regexp {^u_lanes_l[15]\.} [$inst getName]]} {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr lane_flops
    }
}
if {$lane_flops == 0} {
    error "stall_trunk.tcl: no lane flops"
}
set centroid_x [expr {$sum_x / $lane_flops}]
set centroid_y [expr {$sum_y / $lane_flops}]
$stall_register setLocation $centroid_x $centroid_y
$stall_register setPlacementStatus PLACED

# ----------------------------------------------------------------------------
# Buffer tree of synthesis and placement
# ----------------------------------------------------------------------------

# Buffers and inverters below the register are taken out, so that the trunk
# sees every real load. Each load keeps its polarity: 0 for the register's
# output (QN), 1 for its inverse.
set leaves     {}
set tree_cells {}
set removed  0
set frontier [list [list $stall_net 0]]
while {[llength $frontier] > 0} {
    lassign [lindex $frontier 0] net polarity
    set frontier [lrange $frontier 1 end]
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} {
            lappend leaves [list $iterm $polarity]
            continue
        }
        set output_net [[$inst findITerm Y] getNet]
        if {$output_net eq "NULL" || [llength [$output_net getBTerms]] > 0} {
            lappend leaves [list $iterm $polarity]
            continue
        }
        set inverted [expr {[string match INV* $master] ? 1 - $polarity : $polarity}]
        lappend frontier [list $output_net $inverted]
        lappend tree_cells $inst
    }
}
foreach inst [lsort -unique $tree_cells] {
    set output_net [[$inst findITerm Y] getNet]
    foreach load [net_loads $output_net] {
        $load disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Points are {object x y ...}. A few rounds of k-means split them into
# count groups, seeded along x, and the result is the list of centres and
# the list of each group's points.
proc split_points {points count} {
    set centres {}
    set sorted [lsort -integer -index 1 $points]
    for {set group 0} {$group < $count} {incr group} {
        set pick [lindex $sorted [expr {($group * 2 + 1) * [llength $sorted] / (2 * $count)}]]
        lappend centres [lrange $pick 1 2]
    }
    for {set round 0} {$round < 12} {incr round} {
        array unset members
        for {set group 0} {$group < $count} {incr group} {
            set members($group) {}
        }
        foreach point $points {
            lassign $point - x y
            set best 0
            set best_distance -1
            for {set group 0} {$group < $count} {incr group} {
                lassign [lindex $centres $group] centre_x centre_y
                set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $group
                    set best_distance $distance
                }
            }
            lappend members($best) $point
        }
        for {set group 0} {$group < $count} {incr group} {
            set group_points $members($group)
            if {[llength $group_points] == 0} {
                continue
            }
            set total_x 0
            set total_y 0
            foreach point $group_points {
                incr total_x [lindex $point 1]
                incr total_y [lindex $point 2]
            }
            lset centres $group [list [expr {$total_x / [llength $group_points]}] [expr {$total_y / [llength $group_points]}]]
        }
    }
    set result {}
    for {set group 0} {$group < $count} {incr group} {
        lappend result $members($group)
    }
    return [list $centres $result]
}

# The loads are split into STALL_TRUNK_COUNT groups. Each group gets a
# buffer for its loads of the register's polarity and an inverter for the
# others, at the group's centre, and repair builds the leaves below them.
set groups $::env(STALL_TRUNK_COUNT)
set points {}
foreach leaf $leaves {
    lassign $leaf load polarity
    lassign [[$load getInst] getLocation] x y
    lappend points [list $load $x $y $polarity]
}
lassign [split_points $points $groups] centres group_members
for {set group 0} {$group < $groups} {incr group} {
    set members($group) [lindex $group_members $group]
}

# A strong buffer beside the register drives STALL_TRUNK_BRANCHES branch
# buffers, each at the centre of the groups it serves. A single net from the
# root to all group cells ran over 1 mm once routed and reached its far end
# with a 0.9 ns slew. Root and branch nets are held against repair and routed
# on the upper layers.
set root_net  [odb::dbNet_create $block stall_trunk_root]
set root_cell [odb::dbInst_create $block [$db findMaster $::env(STALL_TRUNK_ROOT)] stall_trunk_root_cell]
[$root_cell findITerm A] connect $stall_net
[$root_cell findITerm Y] connect $root_net
$root_cell setLocation $centroid_x $centroid_y
$root_cell setPlacementStatus PLACED
$root_cell setDoNotTouch 1

set group_points {}
for {set group 0} {$group < $groups} {incr group} {
    lappend group_points [concat [list $group] [lindex $centres $group]]
}
lassign [split_points $group_points $::env(STALL_TRUNK_BRANCHES)] branch_centres branch_members
set group_net   [dict create]
set branch_nets {}
for {set branch 0} {$branch < $::env(STALL_TRUNK_BRANCHES)} {incr branch} {
    lassign [lindex $branch_centres $branch] centre_x centre_y
    set net  [odb::dbNet_create $block "stall_trunk_branch_$branch"]
    set cell [odb::dbInst_create $block [$db findMaster $::env(STALL_TRUNK_ROOT)] "stall_trunk_branch_cell_$branch"]
    [$cell findITerm A] connect $root_net
    [$cell findITerm Y] connect $net
    $cell setLocation $centre_x $centre_y
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    lappend branch_nets $net
    foreach point [lindex $branch_members $branch] {
        dict set group_net [lindex $point 0] $net
    }
    puts [format "stall_trunk.tcl: branch   %d at %8.2f %8.2f, %5d groups" $branch \
        [expr {double($centre_x) / $units}] [expr {double($centre_y) / $units}] [llength [lindex $branch_members $branch]]]
}

set trunk_masters [list [$db findMaster $::env(STALL_TRUNK_BUFFER)] [$db findMaster $::env(STALL_TRUNK_INVERTER)]]
set trunk_cells 0
for {set group 0} {$group < $groups} {incr group} {
    lassign [lindex $centres $group] centre_x centre_y
    foreach polarity {0 1} kind {buffer inverter} {
        set group_points [lsearch -all -inline -index 3 $members($group) $polarity]
        if {[llength $group_points] == 0} {
            continue
        }
        set branch [odb::dbNet_create $block "stall_trunk_${kind}_$group"]
        set cell   [odb::dbInst_create $block [lindex $trunk_masters $polarity] "stall_trunk_${kind}_cell_$group"]
        [$cell findITerm A] connect [dict get $group_net $group]
        [$cell findITerm Y] connect $branch
        foreach point $group_points {
            [lindex $point 0] disconnect
            [lindex $point 0] connect $branch
        }
        $cell setLocation $centre_x $centre_y
        $cell setPlacementStatus PLACED
        $cell setDoNotTouch 1
        incr trunk_cells
        puts [format "stall_trunk.tcl: %-8s %d at %8.2f %8.2f, %5d loads" $kind $group \
            [expr {double($centre_x) / $units}] [expr {double($centre_y) / $units}] [llength $group_points]]
    }
}
$root_net setDoNotTouch 1
foreach net $branch_nets {
    $net setDoNotTouch 1
}

puts [format "stall_trunk.tcl: [$stall_register getName] placed at %.2f %.2f, %d tree cells removed, %d loads under %d trunk cells" \
    [expr {double($centroid_x) / $units}] [expr {double($centroid_y) / $units}] $removed [llength $leaves] $trunk_cells]
