# POWER GRID
# At 1.1 GHz the block may drop 2.2% of the supply, not 3%. The WORK macros within one chip row pitch
# of the south and north edges draw their current through the M6 to M7 vias above them, so M6 is
# nearly three times as wide there as in 1.0.
set m6_edge_width 1.5

# PINS
# The grade replaces release 1.1 in the chip, so its signal pins stand where 1.1's LEF has them.
set pin_view views/1.1/ppe.lef
