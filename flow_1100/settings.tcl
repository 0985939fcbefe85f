# POWER GRID
# At 1.1 GHz the block may drop 2.2% of the supply, not 3%. The worst drop is at the WORK macros
# within one chip row pitch of the south and north edges, and more M6 there spreads their current
# over more M7 straps and vias. M6 may be at most 0.64 um wide, so each net gets two straps of 0.6 um
# in each M6 pitch there, against one of 0.544 um in 1.0.
set m6_edge_width 0.6
set m6_edge_straps 2

# PINS
# The grade replaces release 1.1 in the chip, so its signal pins stand where 1.1's LEF has them.
set pin_view views/1.1/ppe.lef

# TIMING REPAIR
# The chip balanced its hold at the ports to the 1.1 views, so the grade repairs hold with twice the
# margin, and keeps each port's buffer, which setup repair took from cap_valid.
set hold_margin 12
set keep_port_buffers 1
