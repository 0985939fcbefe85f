add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set core_x [expr {[$core_box xMin] / double($dbu)}]
set core_width [expr {[$core_box dx] / double($dbu)}]
set core_height [expr {[$core_box dy] / double($dbu)}]
set chip_row_pitch 40.0    ;# the chip's M8 rows of each net, at any offset

# STANDARD CELLS
# The M7 straps are the block's supply pins, under the chip's M8.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54 -snap_to_grid

# M6 EDGE BANDS
# Below the chip's first row and above its last, up to one row pitch of the core hangs from a single
# row. M6 is wider there, so that the corner macros' current spreads over more M7 straps.
set m6_pitch 4.32
set m6_offset 1.08
set m6_pairs [expr {int(($core_height - $m6_offset) / $m6_pitch) + 1}]
set edge_pairs [expr {int(ceil($chip_row_pitch / $m6_pitch))}]
foreach {first count width straps} [list 0 $edge_pairs $m6_edge_width $m6_edge_straps \
                                      $edge_pairs [expr {$m6_pairs - 2 * $edge_pairs}] 0.288 1 \
                                      [expr {$m6_pairs - $edge_pairs}] $edge_pairs $m6_edge_width $m6_edge_straps] {
  add_pdn_stripe -grid core -layer M6 -width $width -spacing 0.096 -pitch [expr {$m6_pitch / $straps}] \
    -offset [expr {$m6_offset + $first * $m6_pitch}] -number_of_straps [expr {$count * $straps}] -snap_to_grid
}

# M7
set m7_pitch 8.64
set m7_offset 2.16
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset $m7_offset -snap_to_grid

# M7 FILL OVER THE MACRO COLUMNS
# Each macro draws its current through the few M7 straps above it, so the gaps between the regular
# pairs over a macro take three more pairs. The WORK macros draw the most for their width, and their
# fill reaches into the cells beside them, where that current spreads.
set fill_pitch 2.16
set spread_cells {fakeregfile_128x64}
set fill_gaps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set reach [expr {[$master getName] in $spread_cells ? $fill_reach * $m7_pitch : 0.0}]
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu) - $core_x - $reach}]
  set right [expr {[$box xMax] / double($dbu) - $core_x + $reach}]
  for {set gap 0} {$m7_offset + ($gap + 1) * $m7_pitch <= $core_width} {incr gap} {
    set gap_left [expr {$m7_offset + $gap * $m7_pitch}]
    if {$gap_left < $right && $gap_left + $m7_pitch > $left} {
      lappend fill_gaps $gap
    }
  }
}
foreach gap [lsort -integer -unique $fill_gaps] {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$fill_pitch / 2 - 0.544}] -pitch $fill_pitch \
    -offset [expr {$m7_offset + $gap * $m7_pitch + $fill_pitch}] \
    -number_of_straps [expr {round($m7_pitch / $fill_pitch) - 1}] -snap_to_grid
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock V6 arrays put the cuts 34 nm apart, under the 45 nm that the deck asks for.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# MACROS
# Nearly solid M5 straps cross the macros' M4 supply rails, and the core's M6 and M7 pass above. The
# core grid's M6 to M7 vias serve over the macros too: a second set from this grid overlapped them
# and broke V6 cut spacing.
define_pdn_grid -name macros -macro -cells $macro_cells -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.984 -spacing 0.096 -pitch 2.16 -offset 0.54 -snap_to_grid
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
