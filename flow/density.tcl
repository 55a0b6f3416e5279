# ============================================================================
# density.tcl
# Lane array and snapshot read regions
# ============================================================================

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Registers whose names match the pattern join a new inclusive region, and
# the combinational cells in their fan-in follow them up to the next register,
# clock gate or macro. Other cells may share the box.
proc fill_region {name box pattern} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $units)}}]
    set group [odb::dbGroup_create $region $name]

    set frontier {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            $group addInst $inst
            lappend frontier $inst
        }
    }
    set registers [llength $frontier]
    set members   $registers
    while {[llength $frontier] > 0} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
                    continue
                }
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} {
                        continue
                    }
                    set source [$driver getInst]
                    if {[$source getGroup] ne "NULL" || [regexp {^(SDF|DFF|ICG|TAP|fake)} [[$source getMaster] getName]]} {
                        continue
                    }
                    $group addInst $source
                    lappend next $source
                    incr members
                }
            }
        }
        set frontier $next
    }
    puts [format "density.tcl: %s %.2f %.2f %.2f %.2f, %d registers and %d cells of logic" \
        $name {*}$box $registers [expr {$members - $registers}]]
}

# ----------------------------------------------------------------------------
# Snapshot array extent
# ----------------------------------------------------------------------------

lassign $::env(OUTLINE_CORE) core_west core_south core_east - - notch_south notch_west

set snapshot_east  0
set snapshot_north 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        set snapshot_east  [expr {max($snapshot_east,  [[$inst getBBox] xMax])}]
        set snapshot_north [expr {max($snapshot_north, [[$inst getBBox] yMax])}]
    }
}
set snapshot_east  [expr {double($snapshot_east) / $units}]
set snapshot_north [expr {double($snapshot_north) / $units}]

# ----------------------------------------------------------------------------
# Lane array
# ----------------------------------------------------------------------------

# The lanes and every stage that the stall reaches ahead of them fill the
# core south of the notch and east of the snapshot array.
set lane_west [expr {$snapshot_east + $::env(MACRO_KEEPOUT)}]
fill_region lane_array [list $lane_west $core_south $core_east $notch_south] $::env(LANE_UNITS)

# ----------------------------------------------------------------------------
# Snapshot read strip
# ----------------------------------------------------------------------------

# The word registers with the bank select, and the capture's write
# registers, sit in a strip along the array's north edge, where the macro
# channels open. Left alone, the placer puts the select of the low bits, whose
# pins lie at the bottom of the L5 macros, in the lane array's south-west
# corner, far from the word registers.
set strip_south [expr {$snapshot_north + $::env(MACRO_KEEPOUT)}]
set strip_north [expr {$strip_south + $::env(READ_STRIP_HEIGHT)}]
fill_region snapshot_read [list $core_west $strip_south $notch_west $strip_north] $::env(READ_UNITS)
