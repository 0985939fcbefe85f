# FLOORPLAN
# The derivative's outline is its own: 1.5 times as tall as wide at 52% starting utilization (cells,
# taps and macros over the core), computed by the floorplan from the derivative's first synthesis
# (62,291 cells, 9,385.1 um2 of cells and 3,591.5 um2 of macros) and frozen then.
set core_outline {129.654 194.400} ;# die 132.462 x 198.720 um

# At four lanes each lane sits beside its own WORK macro, so the east column's macros stand apart,
# with equal gaps, instead of in two abutted pairs.
set work_layout spread

# POWER GRID
# The derivative may drop 2.2% of the supply, as the grade, so its grid starts from the grade's: two
# M6 straps of 0.6 um for each net in each M6 pitch within one chip row pitch of the south and north
# edges.
set m6_edge_width 0.6
set m6_edge_straps 2

# PINS
# The derivative keeps the signal pins of its released LEF.
set pin_view views/l4/ppe.lef

# SPARE CELLS
# Islands of spare cells for later metal-only fixes, about 1.5% of the cell area.
set spare_share 0.015
