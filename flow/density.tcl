# ============================================================================
# density.tcl
# Lane array region
# ============================================================================

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Lane array box
# ----------------------------------------------------------------------------

# The lane array fills the core south of the notch and east of the snapshot
# array, whose last column faces it.
lassign $::env(OUTLINE_CORE) - core_south core_east - - notch_south

set snapshot_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        set snapshot_east [expr {max($snapshot_east, [[$inst getBBox] xMax])}]
    }
}
set lane_west [expr {double($snapshot_east) / $units + $::env(MACRO_KEEPOUT)}]
set lane_box  [list $lane_west $core_south $core_east $notch_south]

# ----------------------------------------------------------------------------
# Region
# ----------------------------------------------------------------------------

# The registers of the lanes and of every stage that the stall reaches ahead
# of them are held in the box. Their logic follows by connection, and other
# cells may share the box.
set region [odb::dbRegion_create $block lane_array]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $lane_box {expr {round($value * $units)}}]
set group [odb::dbGroup_create $region lane_array]

# The combinational cells in the fan-in of those registers join them, so
# that the region holds whole lanes and leaves the rest of the core free.
set frontier {}
foreach inst [$block getInsts] {
    if {[regexp $::env(LANE_UNITS) [$inst getName]]} {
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

puts [format "density.tcl: lane array %.2f %.2f %.2f %.2f, %d registers and %d cells of logic" \
    {*}$lane_box $registers [expr {$members - $registers}]]
