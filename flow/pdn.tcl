# ============================================================================
# pdn.tcl
# Power grid: rails, straps, M8/M9 mesh and macros
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Mesh geometry
# ----------------------------------------------------------------------------

# Bumps stand BUMP_PITCH apart on each rail, the rails offset by half a pitch.
# Three M9 straps of each rail fall in one bump pitch, so that the ground
# bumps, offset by half a pitch, also land on ground straps.
set bump_pitch   $::env(BUMP_PITCH)
set mesh_pitch   [expr {$bump_pitch / 3.0}]

set m9_width     3.2
set m8_width     1.6
set m8_pitch     [expr {$mesh_pitch / 2.0}]
set m7_width     0.544

# Spacings are rounded down a little, so that pitch rounding never makes a
# pair wider than its pitch.
proc pair_spacing {pitch width} {
    return [expr {floor(($pitch / 2.0 - $width) * 1000.0) / 1000.0 - 0.002}]
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps lie under the M9 straps and only carry the mesh down to M6.
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $mesh_pitch \
    -spacing [pair_spacing $mesh_pitch $m7_width] -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
    -spacing [pair_spacing $m8_pitch $m8_width] -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $mesh_pitch \
    -spacing [pair_spacing $mesh_pitch $m9_width] -offset [expr {2.0 + $m7_width / 2.0 - $m9_width / 2.0}]

# Vias between M6 and M7 and between M8 and M9 are spread out, because the
# default arrays break the cut spacing of the design rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The macros' supply pins run across them on M4, and the core's M5 straps
# cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
