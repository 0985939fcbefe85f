# BAND MEMBERS
# The interface bands are exclusive regions, so a tree or repair buffer that lands in one is pushed
# out by the legalizer unless it joins the band's group first.
proc adopt_band_cells {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} continue
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box lx ly ux uy group
      if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "bands: $adopted cells joined their band"
}

# TIMING SUMMARY
# One line a corner: setup and hold WNS and TNS in ps, as the stages' logs and reports quote them.
proc report_corner_slack {stage {file ""}} {
  set lines {}
  foreach scene [sta::scenes] {
    set values {}
    foreach side {max min} {
      lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    lappend lines [format "%-6s %-5s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f" \
                     $stage [$scene name] {*}$values]
  }
  foreach line $lines {
    puts $line
  }
  if {$file ne ""} {
    set channel [open $file a]
    puts $channel [join $lines \n]
    close $channel
  }
}


# EXTRACTION
# The rules hold no via resistance, so the cuts get the platform's values (those of its setRC.tcl, in
# ohms) first. Extraction drops the router's patches: write the database before this.
proc extract_wires {args} {
  set rules [file join $::env(FLOW_HOME) platforms asap7 rcx_patterns.rules]
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
  set_extraction_rules_file $rules
  extract_parasitics -ext_model_file $rules {*}$args
}

# MACRO PIN EDGES
# Where an M5 track runs over the memories' pins (the east column), the router enters each pin by a
# via from M5, whose M4 pad then ends too near the memory's M4 supply rails. An M5 obstruction over
# each pin column, for the time of routing, sends the wires in on M4 as at the west column.
proc fence_macro_pins {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M5]
  set margin [$layer getWidth]
  set fences {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set x1 1e12
    set y1 1e12
    set x2 -1e12
    set y2 -1e12
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set box [$iterm getBBox]
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
    lappend fences [odb::dbObstruction_create $block $layer [expr {int($x1 - $margin)}] [expr {int($y1 - $margin)}] \
                      [expr {int($x2 + 2 * $margin)}] [expr {int($y2 + $margin)}]]
  }
  return $fences
}

proc remove_fences {fences} {
  foreach fence $fences {
    odb::dbObstruction_destroy $fence
  }
}
