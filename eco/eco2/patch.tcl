set corners {slow}
source [file join $::env(FLOW) setup.tcl]
read_def $::env(ECO_START)
set block [ord::get_db_block]
source $::env(ECO_PLAN)

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco2: no net $name"
  }
  return $net
}

# SPARE CELLS
# The spare stage left each spare gate and its tie net dont_touch. Both are cleared for the gates in
# use, and the ties go back to dont_touch for the spares that stay.
set ties {}
foreach gate [dict get $plan gates] {
  set inst [$block findInst [dict get $gate spare]]
  if {$inst eq "NULL" || ![string match spare_* [$inst getName]]} {
    error "eco2: no spare cell [dict get $gate spare]"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      $net setDoNotTouch 0
      dict set ties [$net getName] 1
    } elseif {$net ne "NULL" && [$iterm isOutputSignal]} {
      error "eco2: spare [$inst getName] already drives [$net getName]"
    }
  }
  dict for {pin name} [dict get $gate pins] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
}

# REWIRED PINS
foreach rewire [dict get $plan rewired] {
  set inst [$block findInst [dict get $rewire instance]]
  set iterm [$inst findITerm [dict get $rewire pin]]
  if {[[$iterm getNet] getName] ne [dict get $rewire old]} {
    error "eco2: [dict get $rewire instance]/[dict get $rewire pin] is not on [dict get $rewire old]"
  }
  $iterm disconnect
  $iterm connect [net_named [dict get $rewire new]]
}
foreach name [dict keys $ties] {
  [net_named $name] setDoNotTouch 1
}

# WIRES OF THE CHANGED NETS
# Every net whose pins changed is routed again, and no other.
set changed 0
foreach name [dict get $plan nets] {
  set net [net_named $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr changed
  }
}
puts "eco2: [llength [dict get $plan gates]] spare cells in use, [llength [dict get $plan rewired]] pins rewired,\
      [llength [dict get $plan nets]] nets to route, $changed of them had wires"

# The netlist leaves out the fill and taps, which have no function.
set physical [concat {TAPCELL*} {*}[lmap vt {L SL R} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
write_def [file join $build 6_eco2.def]
write_verilog -remove_cells $physical [file join $build 6_eco2.v]

# NETLIST FOR THE EQUIVALENCE PROOF
# The proof holds scan_en low and compares no scan output.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
file mkdir [file join $build equiv]
write_verilog -remove_cells $physical [file join $build equiv 6_eco2.v]
