# openroad -exit scripts/check_floorplan.tcl: the placed design (CHECK_DEF, else the flow's own) and the flow's
# settings against the floorplan and scan targets; exits 1 with the list of faults
source flow/settings.tcl
source flow/pin_order.tcl
set def_file $stage_dir/5_place.def
if {[info exists ::env(CHECK_DEF)]} { set def_file $::env(CHECK_DEF) }

foreach lef [list $tech_lef {*}$cell_lefs {*}$macro_lefs] { read_lef $lef }
read_def $def_file
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set faults {}
proc fault {text} { lappend ::faults $text }
proc microns {value} { expr {$value / $::dbu} }

# utilization of the scan-inserted base netlist, the synthesized cells with each flop as its scan twin
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] ne $tap_master} {
    set placed_area [expr {$placed_area + $area}]
  }
}
set base_area 0.0
set channel [open $synth_netlist]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(} $line -> name]} continue
  regsub $scan_flop_pattern $name $scan_twin name
  set master [$db findMaster $name]
  if {$master eq "NULL" || [$master isBlock]} continue
  set base_area [expr {$base_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
close $channel
set free_area [expr {$core_area - $macro_area}]
set base_utilization [expr {100 * $base_area / $free_area}]
puts [format "utilization: %.2f%% of the base netlist, %.2f%% as placed" $base_utilization \
  [expr {100 * $placed_area / $free_area}]]
if {abs($base_utilization - 100 * $utilization) > 1.0} {
  fault [format "utilization %.2f%% is off the %.0f%% target by over 1 point" $base_utilization [expr {100 * $utilization}]]
}

# macros in R0 or MY, inside the core and apart, each with its keep-out clear of cells
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 22} { fault "[llength $macros] macros, not 22" }
set keepouts [dict create]
foreach blockage [$block getBlockages] {
  set owner [$blockage getInstance]
  if {$owner ne "NULL"} { dict set keepouts [$owner getName] [$blockage getBBox] }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} { fault "$name is placed [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "$name leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
        [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      fault "$name overlaps [$other getName]"
    }
  }
  if {![dict exists $keepouts $name]} {
    fault "$name has no keep-out"
    continue
  }
  set keepout [dict get $keepouts $name]
  if {[$keepout xMin] >= [$box xMin] && [$keepout xMax] <= [$box xMax] && [$keepout yMin] >= [$box yMin] && [$keepout yMax] <= [$box yMax]} {
    fault "$name has a keep-out no larger than itself"
  }
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} continue
  set box [$inst getBBox]
  dict for {name keepout} $keepouts {
    if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
      incr intruders
    }
  }
}
if {$intruders} { fault "$intruders cells stand in macro keep-outs" }

# signal pins on their edges, west to east in the order of the interface table
set die [$block getDieArea]
foreach {edge pins y} [list south $south_pins [$die yMin] north $north_pins [$die yMax]] {
  set last_x -1
  foreach pin $pins {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      fault "$pin is no port of the block"
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {[$box yMin] != $y && [$box yMax] != $y} { fault "$pin is not on the $edge edge" }
    if {[$layer getRoutingLevel] > 7} { fault "$pin is on [$layer getName], above M7" }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x <= $last_x} { fault "$pin is out of order on the $edge edge" }
    set last_x $x
  }
}

# routing layers, signals within M1 to M7 and supplies on M1 and M2 rails and M8 and M9 straps
# (the via stacks between them leave short pads on the layers in between)
lassign [split $signal_layers -] low high
foreach layer [list $low $high] {
  set level [[[$db getTech] findLayer $layer] getRoutingLevel]
  if {$level < 1 || $level > 7} { fault "signal layer $layer lies outside M1 to M7" }
}
if {$high ne "M7"} { fault "signals stop at $high, not M7" }
foreach net {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || max([$box getDX], [$box getDY]) < 10 * $dbu} continue
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  foreach layer [dict keys $layers] {
    if {$layer ni {M1 M2 M8 M9}} { fault "$net has straps on $layer" }
  }
  foreach layer {M1 M2 M8 M9} {
    if {![dict exists $layers $layer]} { fault "$net has nothing on $layer" }
  }
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} { fault "$net has a pin on [[$box getTechLayer] getName]" }
      }
    }
  }
}

# scan chains run from scan_in to scan_out through SI, with every flop once and each chain on one clock port.
# The clk chains are balanced, and no chain ends on a synchronizer's first stage.
# repair may carry a chain on through buffers and inverter pairs
proc is_buffer {inst} { regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName] }

# input pins and ports that a net reaches through buffers and inverters, as {pin ITERM} or {port BTERM}
proc sinks {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {![is_buffer $inst]} {
      lappend found [list pin $term]
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal]} { lappend found {*}[sinks [$out getNet]] }
    }
  }
  foreach bterm [$net getBTerms] { lappend found [list port $bterm] }
  return $found
}

# the port that a clock pin hangs on, through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

set chained [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set clocks {}
  set ends_at_port 0
  while {1} {
    set next ""
    foreach sink [sinks $net] {
      lassign $sink kind object
      if {$kind eq "port" && [$object getName] eq "scan_out\[$chain\]"} { set ends_at_port 1 }
      if {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} { set next [$object getInst] }
    }
    if {$next eq ""} break
    if {[dict exists $chained [$next getName]]} {
      fault "chain $chain meets [$next getName] a second time"
      break
    }
    dict set chained [$next getName] $chain
    lappend flops $next
    dict set clocks [clock_port [$next findITerm CLK]] 1
    set net [[$next findITerm QN] getNet]
  }
  if {!$ends_at_port} { fault "chain $chain does not end at scan_out\[$chain\]" }
  if {[dict size $clocks] != 1} { fault "chain $chain runs on the clocks [dict keys $clocks]" }
  if {[llength $flops] && [string match *stage1_q* [[lindex $flops end] getName]]} {
    fault "chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
  }
  if {$chain != $lite_chain} { lappend lengths [llength $flops] }
  puts "scan: chain $chain holds [llength $flops] flops on [dict keys $clocks]"
}
# spare flops stay off the chains until an ECO uses them (Floorplan, section Spare cells)
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    incr spare_flops
    continue
  }
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} { fault "[$inst getName] is in no chain" }
  }
  if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} { fault "[$inst getName] is no scan flop" }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > 2} { fault "clk chains hold $shortest to $longest flops" }

if {[llength $faults]} {
  foreach text [lrange $faults 0 49] { puts "FAULT: $text" }
  puts "check_floorplan: [llength $faults] faults"
  exit 1
}
puts "check_floorplan: passed ([llength $macros] macros, [llength $south_pins] south and [llength $north_pins] north pins, $scan_flops scan flops, $spare_flops spare flops)"
