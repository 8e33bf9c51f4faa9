# ============================================================================
# pdn.tcl : power grid of the vlsu top, fed from bumps
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# ----------------------------------------------------------------------------
# Strap sizes
# ----------------------------------------------------------------------------

set bump_pitch  $::env(BUMP_PITCH)
set bump_first  $::env(BUMP_OFFSET)
set strap_space 2.0

# M8 is held to 2 um by the technology. M9 has no maximum, so its pair
# fills most of a bump pad.
set m8_width 2.0
set m9_width 6.0

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE

# Rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Own M5 and M6 grid. The address generator at the spine mouth draws the
# most current per area of the top, and this pitch took its worst drop from
# 49 to 38 mV in the placed estimate.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 over the whole die, partitions included
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0 \
  -extend_to_boundary

# A VDD and VSS pair under every bump row on M8 and every bump column on M9.
# pdngen takes the offset from the core edge to the first strap's centre
# line, so the pair is centred on the bump by half a strap and a space.
set m8_offset [expr {$bump_first - $core_y - ($m8_width + $strap_space) / 2.0}]
set m9_offset [expr {$bump_first - $core_x - ($m9_width + $strap_space) / 2.0}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $strap_space \
  -pitch $bump_pitch -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $strap_space \
  -pitch $bump_pitch -offset $m9_offset -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------

# Each partition's M6 supply pins take vias from the M7 straps above.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells vlsu_bank \
  -halo {0.0 0.0 0.0 0.0} -grid_over_boundary
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.34 0.08}
