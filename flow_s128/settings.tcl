# FLOORPLAN
# The outline is 1.5 times as tall as wide at 52% starting utilization (cells, taps and macros over the
# core), computed by the floorplan from the first synthesis (62,157 cells, 9,372.8 um2 of cells and
# 3,932.5 um2 of macros) and frozen then.
set core_outline {131.112 196.560} ;# die 133.920 x 200.880 um

# Each lane sits beside its own WORK macro, as in the four-lane derivative.
set work_layout spread

# The core's M5 straps end at the macros' halo, so a rail that lies just outside it gets no via up. One
# more row is cut above and below each macro, so that the first rail lies 0.27 um inside the straps.
set row_halo_y 2.27

# The WORK macros stand on the M5 track grid, so the macro grid's straps meet their M4 supply rails
# as they do in the four-lane derivative.
set macro_x_grid 0.048

# POWER GRID
# The drop may reach 2.2% of the supply, so the grid starts from the four-lane derivative's: two M6
# straps of 0.6 um for each net in each M6 pitch within one chip row pitch of the south and north edges.
set m6_edge_width 0.6
set m6_edge_straps 2

# PINS
# The deeper derivative keeps the signal pins of its released LEF.
set pin_view views/s128/ppe.lef

# SPARE CELLS
# Islands of spare cells for later metal-only fixes, about 1.5% of the cell area.
set spare_share 0.015

# TIMING REPAIR
# Setup repair took the port buffer from cap_valid, as in the grade, so each port's buffer is held.
set keep_port_buffers 1
