add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELLS
# The M7 straps are the block's supply pins, under the chip's M8.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08 -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 8.64 -offset 2.16 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock V6 arrays put the cuts 34 nm apart, under the 45 nm that the deck asks for.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# MACROS
# M5 straps cross the macros' M4 supply rails, and the core's M6 and M7 pass above. The core grid's
# M6 to M7 vias serve over the macros too: a second set from this grid overlapped them and broke V6
# cut spacing.
define_pdn_grid -name macros -macro -cells $macro_cells -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54 -snap_to_grid
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
