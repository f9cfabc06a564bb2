set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# bump straps
# Bumps sit on a 50 um checkerboard at 25 + 50i um from the die origin, VDD
# where the column and row numbers add up to an even number. M8 and M9 carry no
# signals, so both are filled with 2 um straps that alternate VDD and VSS every
# 3 um. Every bump pad then covers straps of its own net, and each rail spreads
# from its bumps over the whole block. One strap pair per bump column, as first
# built, gave 2.7% of drop at the workload's power, against the 2.4% bar.
set strap_width 2.0
set strap_gap 3.0
set strap_pitch [expr {2 * $strap_gap}]
set m9_offset [expr {fmod(fmod(25.0 - $strap_gap / 2 - $core_left, $strap_pitch) + $strap_pitch, $strap_pitch)}]
set m8_offset [expr {fmod(fmod(25.0 - $strap_gap / 2 - $core_bottom, $strap_pitch) + $strap_pitch, $strap_pitch)}]

# standard-cell grid
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.3}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.8} -pitch {10.8} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M8} -width $strap_width -spacing [expr {$strap_gap - $strap_width}] \
  -pitch $strap_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid {core} -layer {M9} -width $strap_width -spacing [expr {$strap_gap - $strap_width}] \
  -pitch $strap_pitch -offset $m9_offset -starts_with POWER

add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
# Cut pitches wider than pdngen's own, which break the via spacing of the
# DRC deck above M6.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid {core} -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch 0.114

# macro grid
# M5 straps over the M4 supply pins of each SRAM, joined to the M6 mesh.
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro \
  -cells {fakeregfile_128x64 fakeram_256x64} -orient {R0} -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid {macros} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.16} -offset {0.6}
add_pdn_connect -grid {macros} -layers {M4 M5}
add_pdn_connect -grid {macros} -layers {M5 M6}
