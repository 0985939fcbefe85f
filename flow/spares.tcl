# SPARE CELLS
# Islands of one fixed mix of spare cells, for later metal-only fixes, on a regular grid over the
# standard-cell area that skips the macros with their halos, the interface bands and the blockages.
# Sourced by the placement stage after global placement and before the chains are stitched. Every
# logic input of an island is tied low by the island's tie cell, and its outputs stay open. The spare
# flops are scan flops (D tied, SE on scan_en) clocked from core_clk through the island's clock gate,
# whose enable is tied low and whose test enable is scan_en, so that they join the chains and stay
# quiet. Every cell is named spare_<island>_<role>.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# role, cell and count of the island's mix, in the order they stand in its row
set spare_mix {
  tie   TIELOx1_ASAP7_75t_L  1
  nand2 NAND2x1_ASAP7_75t_L  2
  nor2  NOR2x1_ASAP7_75t_L   2
  inv   INVx2_ASAP7_75t_L    2
  buf   BUFx2_ASAP7_75t_L    2
  xor2  XOR2x1_ASAP7_75t_L   1
  aoi22 AOI22x1_ASAP7_75t_L  1
  oai22 OAI22x1_ASAP7_75t_L  1
  icg   ICGx1_ASAP7_75t_L    1
  flop  SDFHx1_ASAP7_75t_L   2
}

# AREA
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set island_width 0.0
foreach {role cell count} $spare_mix {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spare cell $cell not found"
  }
  set island_width [expr {$island_width + $count * [$master getWidth] / double($dbu)}]
}
set island_area [expr {$island_width * $row_height}]
set island_count [expr {int(ceil($spare_share * $cell_area / $island_area))}]

# KEEP-OUTS
# Macros with their halos, the interface bands' fences and the placement blockages, each widened by
# one island so that no island reaches into them.
set core_box [$block getCoreArea]
foreach name {core_lx core_ly core_ux core_uy} value [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] {
  set $name [expr {$value / double($dbu)}]
}
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
                       [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_outs [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                         [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                       [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set free_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
foreach box $keep_outs {
  lassign $box lx ly ux uy
  set free_area [expr {$free_area - max(0.0, min($ux, $core_ux) - max($lx, $core_lx)) * max(0.0, min($uy, $core_uy) - max($ly, $core_ly))}]
}

# An island's row, with one row of margin above and below and one site at each end.
proc island_free {x y} {
  global keep_outs island_width row_height site_width core_lx core_ly core_ux core_uy
  set lx [expr {$x - $site_width}]
  set ux [expr {$x + $island_width + $site_width}]
  set ly [expr {$y - $row_height}]
  set uy [expr {$y + 2 * $row_height}]
  if {$lx < $core_lx || $ly < $core_ly || $ux > $core_ux || $uy > $core_uy} {
    return 0
  }
  foreach box $keep_outs {
    lassign $box bx1 by1 bx2 by2
    if {$lx < $bx2 && $bx1 < $ux && $ly < $by2 && $by1 < $uy} {
      return 0
    }
  }
  return 1
}

# GRID
# The pitch starts where the islands would share the free area evenly and shrinks until the grid's
# free points hold them all.
set pitch [expr {sqrt($free_area / $island_count)}]
for {set attempt 0} {$attempt < 100} {incr attempt} {
  set columns [expr {max(1, int(($core_ux - $core_lx) / $pitch))}]
  set rows [expr {max(1, int(($core_uy - $core_ly) / $pitch))}]
  set pitch_x [expr {($core_ux - $core_lx) / $columns}]
  set pitch_y [expr {($core_uy - $core_ly) / $rows}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$core_lx + round((($column + 0.5) * $pitch_x - $island_width / 2) / $site_width) * $site_width}]
      set y [expr {$core_ly + round(($row + 0.5) * $pitch_y / $row_height) * $row_height}]
      if {[island_free $x $y]} {
        lappend points [list $row $column $x $y]
      }
    }
  }
  if {[llength $points] >= $island_count} break
  set pitch [expr {$pitch * 0.97}]
}
if {[llength $points] < $island_count} {
  error "spare cells: $island_count islands asked, the grid holds [llength $points]"
}

# ISLANDS
set clock_net [[$block findBTerm core_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set shift_input [$block findNet scan_tie_low]
$shift_input setDoNotTouch 0
set spare_cells 0
set spare_area 0.0
foreach point $points {
  lassign $point row column x y
  set island [format "r%02dc%02d" $row $column]
  set low [odb::dbNet_create $block "spare_${island}_low"]
  set gated [odb::dbNet_create $block "spare_${island}_gclk"]
  set cursor $x
  foreach {role cell count} $spare_mix {
    set master [$db findMaster $cell]
    for {set index 0} {$index < $count} {incr index} {
      set name [expr {$count > 1 ? "spare_${island}_${role}$index" : "spare_${island}_$role"}]
      set inst [odb::dbInst_create $block $master $name]
      switch -- $role {
        tie {
          [$inst findITerm L] connect $low
        }
        icg {
          [$inst findITerm CLK] connect $clock_net
          [$inst findITerm ENA] connect $low
          [$inst findITerm SE] connect $scan_enable
          [$inst findITerm GCLK] connect $gated
        }
        flop {
          [$inst findITerm CLK] connect $gated
          [$inst findITerm D] connect $low
          [$inst findITerm SE] connect $scan_enable
          [$inst findITerm SI] connect $shift_input
          [$inst findITerm QN] connect [odb::dbNet_create $block "${name}_qn"]
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $low
            }
          }
          $inst setDoNotTouch 1
        }
      }
      $inst setLocation [expr {round($cursor * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      set cursor [expr {$cursor + [$master getWidth] / double($dbu)}]
      incr spare_cells
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  $low setDoNotTouch 1
}
$shift_input setDoNotTouch 1
global_connect
set spare_note [format "spare cells: %d islands of %.2f um2 on a %.1f x %.1f um grid, %d cells, %.1f um2, %.2f%% of %.1f um2 of cells" \
                  [llength $points] $island_area $pitch_x $pitch_y $spare_cells $spare_area \
                  [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts $spare_note
set channel [open [file join $build reports spare_cells.txt] w]
puts $channel $spare_note
close $channel

# NETLIST WITH THE SPARES
# The spare flops are registers that synthesis never saw, so the netlist written here, before the chains
# are stitched, is the one that the final layout is proved equal to, register by register. The shared tie
# of the shift inputs has its net's name, which Verilog can't hold twice, and goes with the stitching.
[$block findInst scan_tie_low] rename scan_tie_low_cell
write_verilog [file join $build 4_spares.v]
