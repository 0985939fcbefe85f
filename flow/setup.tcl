set platform [file join $::env(FLOW_HOME) platforms asap7]
set build $::env(BUILD)
file mkdir [file join $build reports]

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# FLOORPLAN
set core_utilization 0.52        ;# cells, taps and macros over the core
set core_aspect 1.5              ;# height over width
set core_outline {125.334 187.920} ;# {width height} in um, frozen at RTL freeze: die 128.142 x 192.240 um
set core_margin {1.404 2.16}     ;# die to core, on the site and row grids
set work_layout pairs            ;# WORK macros in the east column: abutted pairs, or spread with equal gaps
set macro_halo 2.0
set row_halo_y 2.0              ;# rows cut above and below each macro
set macro_x_grid 0               ;# east column x on this grid as well as the site grid, if above 0
set macro_band 5.0               ;# interface registers along each macro pin edge
set narrow_gap 14.0              ;# rows in a narrower gap get no taps
set tap_distance 25.0
set tap_cell TAPCELL_ASAP7_75t_R
set site asap7sc7p5t
set pin_view views/ppe.lef      ;# the released LEF whose signal pins a new run keeps
set pin_layer_sides M6
set pin_layer_ends M5
set signal_layers M2-M7

# CLOCK TREES
set clock_root_delay {}          ;# clock port and buffer cell, for each buffer ahead of a tree

# SPARE CELLS
set spare_share 0.0              ;# islands of spare cells, as a share of the cell area after global placement

# TIMING REPAIR
set keep_port_buffers 0          ;# hold the port buffers through repair
set hold_margin 6                ;# ps, at the tree and on global routes
set eco_hold_margin 2            ;# ps, in the round on extracted wires

# POWER GRID
set m6_edge_width 0.544          ;# M6 straps within one chip row pitch of the south and north edges
set m6_edge_straps 1             ;# and their number of each net in one M6 pitch
set fill_reach 2                 ;# M7 fill beside the WORK macros, in M7 pitches

# LIBRARIES
set lib_dir [file join $platform lib NLDM]
set lef_dir [file join $platform lef]
set macro_cells {fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeregfile_128x64}
set corner_process {slow SS fast FF}
if {![info exists corners]} {
  set corners {slow}
}

# A stage that starts from a database has its LEFs in it already. The RVT LEF is read for its tap cell alone.
if {[llength [[ord::get_db] getLibs]] == 0} {
  read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
  foreach vt {L SL R} {
    read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach macro $macro_cells {
    read_lef [file join $lef_dir $macro.lef]
  }
}

define_corners {*}$corners
foreach corner $corners {
  set process [dict get $corner_process $corner]
  foreach vt {LVT SLVT} {
    foreach lib [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                   OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                   SEQ_${vt}_${process}_nldm_220123.lib] {
      read_liberty -corner $corner [file join $lib_dir asap7sc7p5t_$lib]
    }
  }
  # The macros have a typical view only, so it stands in at every corner.
  foreach macro $macro_cells {
    read_liberty -corner $corner [file join $lib_dir $macro.lib]
  }
}

# RC ESTIMATES
source [file join $platform setRC.tcl]
set_wire_rc -clock -layer M5

# CELL CHOICE
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*}

# GRADE SETTINGS
# A speed grade's settings file overrides the values above.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
