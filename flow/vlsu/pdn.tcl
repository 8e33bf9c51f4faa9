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

# The deck holds M8 and M9 to 2 um. pdngen drops a strap that comes within
# about 2 um of a strap from another add_pdn_stripe, so the pairs under a
# pad stand 2.5 um apart.
set bump_width  2.0
set bump_space  1.0
set bump_gap    2.5
set bump_pairs  2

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

# Two VDD and VSS pairs under every bump row on M8 and every bump column on
# M9, centred on the pad, and one more pair midway between rows and between
# columns, which halves the run along M7 to the partitions' pins. pdngen
# takes the offset from the core edge to the first strap's centre line.
set pair_pitch [expr {2.0 * $bump_width + $bump_space + $bump_gap}]
set pair_span  [expr {$bump_pairs * $pair_pitch - $bump_gap}]
foreach {layer core_edge} [list M8 $core_y M9 $core_x] {
  for {set pair 0} {$pair < $bump_pairs} {incr pair} {
    set offset [expr {$bump_first - $core_edge - $pair_span / 2.0 + $bump_width / 2.0 + $pair * $pair_pitch}]
    add_pdn_stripe -grid top -layer $layer -width $bump_width -spacing $bump_space \
      -pitch $bump_pitch -offset $offset -starts_with GROUND -extend_to_boundary
  }
  set offset [expr {$bump_first + $bump_pitch / 2.0 - $core_edge - ($bump_width + $bump_space) / 2.0}]
  add_pdn_stripe -grid top -layer $layer -width $bump_width -spacing $bump_space \
    -pitch $bump_pitch -offset $offset -starts_with GROUND -extend_to_boundary
}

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
