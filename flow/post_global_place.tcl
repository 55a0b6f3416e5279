# ============================================================================
# post_global_place.tcl
# Stall trunk, scan chains and spares after global placement
# ============================================================================

source $::env(FLOW_DIR)/stall_trunk.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/spare_cells.tcl

# The lane region has done its work. Repair buffers join no group, and the
# legalizer would push every one of them out of the region, far from its
# loads, so the region is removed once the cells have their places.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
