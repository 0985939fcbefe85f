set build $::env(BUILD)
set def [file join $build 4_place.def]
if {[info exists ::env(LAYOUT_DEF)]} {
  set def $::env(LAYOUT_DEF)
}
set image [file join $build reports 4_place.png]
if {[info exists ::env(LAYOUT_IMAGE)]} {
  set image $::env(LAYOUT_IMAGE)
}

set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach vt {L SL R} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeregfile_128x64} {
  read_lef [file join $lef_dir $macro.lef]
}
read_def $def

# VIEW
# Lower layers and the supply grid are left out, so cells, regions, blockages and pins stay visible.
set options {}
foreach layer {M1 M2 M3 M4 V1 V2 V3 V4 V5 V6} {
  lappend options [list Layers/$layer false]
}
foreach kind {Power Ground} {
  lappend options [list Nets/$kind false]
}

file mkdir [file dirname $image]
set width 1400
if {[info exists ::env(LAYOUT_WIDTH)]} {
  set width $::env(LAYOUT_WIDTH)
}
save_image -width $width {*}[concat {*}[lmap option $options {list -display_option $option}]] $image
puts "wrote $image"
