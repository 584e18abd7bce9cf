source [file dirname [info script]]/backend_settings.tcl
read_scenes 5_place
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $stage_dir/reports
file mkdir $reports

# the SRAMs leave the clock net while the tree is built, because the tree builder would give them
# a macro tree of their own, far earlier than the registers
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst findITerm clk] disconnect
  lappend srams $inst
}

# trees from the north pins
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
resource_constraints
estimate_parasitics -placement

proc point_distance {x0 y0 x1 y1} { expr {abs($x0 - $x1) + abs($y0 - $y1)} }

# clk registers by instance name
set clk_sinks [dict create]
foreach pin [all_registers -clock clk -clock_pins] { dict set clk_sinks [get_full_name [$pin instance]] $pin }

# nets of the ungated tree above a register clock pin, from its leaf net up to the port;
# nets below a clock gate are never taps, because the SRAM clock must not be gated
proc tree_nets {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set nets {}
      set net [[$inst findITerm CLK] getNet]
    } else {
      error "cts: [$inst getName] ($master) in the clock path"
    }
  }
  return $nets
}

# arrival and distance of the pin of a tree net nearest to a point
proc nearest_pin {net x y scene} {
  set dbu [[ord::get_db_block] getDefUnits]
  set best ""
  set reach 1e12
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found px py
    if {$found && [point_distance $x $y $px $py] < $reach} {
      set best $iterm
      set reach [point_distance $x $y $px $py]
    }
  }
  if {$best eq ""} { return {} }
  list [clock_arrival [sta::db_to_sta_pin $best] $scene] [expr {$reach / double($dbu)}]
}

proc sram_inputs {sram} {
  set pins {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend pins [sta::db_to_sta_pin $iterm]
    }
  }
  return $pins
}

proc sram_lead {sram launch scene} {
  expr {[mean_arrival $launch $scene] - [clock_arrival [sta::db_to_sta_pin [$sram findITerm clk]] $scene]}
}

proc hang_sram {sram net location} {
  set clock_iterm [$sram findITerm clk]
  $clock_iterm connect $net
  insert_buffer -buffer_cell $::sram_clock_buffer -load_pins [list [sta::db_to_sta_pin $clock_iterm]] \
    -location $location -buffer_name sram_clk -net_name sram_clk
}

# each SRAM hangs on the register tree through a buffer of its own beside its clock pin; the target is
# sram_clock_lead ahead of the mean clock of the registers that drive the SRAM, at FF where its hold
# binds. The port's net is never a tap, because stubs there slow the whole tree.
set hookups {}
foreach sram $srams {
  set launch {}
  foreach pin [get_fanin -to [sram_inputs $sram] -startpoints_only] {
    if {[$pin instance] eq ""} continue
    set name [get_full_name [$pin instance]]
    if {[dict exists $clk_sinks $name]} { lappend launch [dict get $clk_sinks $name] }
  }
  if {![llength $launch]} { error "cts: no clk register drives [$sram getName]" }
  set target [expr {[mean_arrival $launch func_ff] - $sram_clock_lead}]

  # taps are the nets above those registers but the port's, ranked by the arrival they would give
  lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
  set nets [dict create]
  foreach pin $launch {
    foreach net [tree_nets [sta::sta_to_db_pin $pin]] {
      if {![llength [$net getBTerms]]} { dict set nets [$net getName] $net }
    }
  }
  set ranked {}
  dict for {name net} $nets {
    set near [nearest_pin $net $pin_x $pin_y func_ff]
    if {![llength $near]} continue
    lassign $near arrival reach
    set estimate [expr {$arrival + $sram_buffer_delay + $tap_wire_cost * $reach}]
    lappend ranked [list [expr {abs($estimate - $target)}] $net]
  }
  set side [expr {$pin_x < [[$sram getBBox] xCenter] ? -1 : 1}]
  set location [list [expr {$pin_x / double($dbu) + $side * $sram_buffer_offset}] [expr {$pin_y / double($dbu)}]]
  set taps [lmap item [lrange [lsort -real -index 0 $ranked] 0 [expr {$tap_trials - 1}]] { lindex $item 1 }]
  dict set hookups $sram [dict create launch $launch location $location taps $taps tap 0 miss 1e9]
}

# the best few taps of every SRAM are tried at once, a round each, and the nearest to the target kept;
# after each round the buffers go and the SRAMs leave the tree again
for {set trial 0} {$trial < $tap_trials} {incr trial} {
  set hung {}
  dict for {sram hookup} $hookups {
    set taps [dict get $hookup taps]
    if {$trial >= [llength $taps]} continue
    lappend hung $sram [get_full_name [hang_sram $sram [lindex $taps $trial] [dict get $hookup location]]]
  }
  if {![llength $hung]} break
  estimate_parasitics -placement
  foreach {sram buffer} $hung {
    set miss [expr {abs([sram_lead $sram [dict get $hookups $sram launch] func_ff] - $sram_clock_lead)}]
    if {$miss < [dict get $hookups $sram miss]} {
      dict set hookups $sram tap $trial
      dict set hookups $sram miss $miss
    }
  }
  remove_buffers [dict values $hung]
  foreach {sram buffer} $hung { [$sram findITerm clk] disconnect }
}
dict for {sram hookup} $hookups {
  hang_sram $sram [lindex [dict get $hookup taps] [dict get $hookup tap]] [dict get $hookup location]
}
estimate_parasitics -placement

# then small buffers in series, one a round, while an SRAM clock stays early by over half a step
for {set round 0} {$round < $sram_trim_limit} {incr round} {
  set added {}
  dict for {sram hookup} $hookups {
    set lead [sram_lead $sram [dict get $hookup launch] func_ff]
    if {$lead - $sram_clock_lead < $sram_trim_step / 2} continue
    set buffer [insert_buffer -buffer_cell $sram_trim_buffer -load_pins [list [sta::db_to_sta_pin [$sram findITerm clk]]] \
      -location [dict get $hookup location] -buffer_name sram_clk_trim -net_name sram_clk_trim]
    lappend added $sram $lead [get_full_name $buffer]
  }
  if {![llength $added]} break
  estimate_parasitics -placement
  set undone {}
  foreach {sram lead buffer} $added {
    set new_lead [sram_lead $sram [dict get $hookups $sram launch] func_ff]
    if {abs($new_lead - $sram_clock_lead) >= abs($lead - $sram_clock_lead)} { lappend undone $buffer }
  }
  if {[llength $undone]} {
    remove_buffers $undone
    estimate_parasitics -placement
  }
}

# lite_clk delayed at its root, roughly here and again on extracted wires after routing
set balance_buffers [balance_lite_clk [expr {round([lite_clk_gap] / $balance_step_estimate)}]]
estimate_parasitics -placement
set gap [lite_clk_gap]
puts [format "cts: %d buffers on the lite_clk root, lite_clk leads clk by %.1f ps" $balance_buffers $gap]

set lead_table {}
dict for {sram hookup} $hookups {
  set launch [dict get $hookup launch]
  lappend lead_table [list [$sram getName] [sram_lead $sram $launch func_ss] [sram_lead $sram $launch func_ff]]
}

# timing repair on the built tree, port budgets against its mean arrival
resource_constraints
estimate_parasitics -placement
report_scene_slack $reports/cts_before_repair.rpt
foreach scene {func_ss func_ff} {
  report_check_types -min_delay -violators -scenes $scene -format end > $reports/cts_hold_before_repair_$scene.rpt
}
repair_timing -setup -setup_margin $setup_margin
set before_hold [dict create]
foreach inst [$block getInsts] { dict set before_hold [$inst getName] 1 }
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# hold buffers on SRAM inputs, by the channel that the SRAM pins face
set spans {}
foreach sram $srams {
  set box [$sram getBBox]
  lappend spans [list [$box xMin] [$box xMax]]
}
set columns {}
foreach span [lsort -integer -index 0 $spans] {
  if {[llength $columns] && [lindex $span 0] <= [lindex $columns end 1]} {
    lset columns end 1 [expr {max([lindex $columns end 1], [lindex $span 1])}]
  } else {
    lappend columns $span
  }
}
set core [$block getCoreArea]
set edges [list [$core xMin]]
foreach column $columns { lappend edges {*}$column }
lappend edges [$core xMax]
set channel_hold [dict create]
foreach {west east} $edges { dict set channel_hold [list $west $east] {} }
foreach sram $srams {
  lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
  set channel ""
  foreach {west east} $edges {
    if {$pin_x >= $west - $dbu && $pin_x <= $east + $dbu} { set channel [list $west $east] }
  }
  set found {}
  foreach cell [get_fanin -to [sram_inputs $sram] -only_cells] {
    if {[get_full_name $cell] eq ""} continue
    set name [[sta::sta_to_db_inst $cell] getName]
    if {![dict exists $before_hold $name]} { lappend found $name }
  }
  dict lappend channel_hold $channel {*}$found
}

# reports
set out [open $reports/cts.rpt w]
puts $out "insertion delay and skew"
foreach scene {func_ss func_ff} {
  puts $out "\n$scene"
  with_output_to_variable latency { report_clock_latency -scenes $scene -digits 1 }
  with_output_to_variable setup_skew { report_clock_skew -scenes $scene -digits 1 }
  with_output_to_variable hold_skew { report_clock_skew -hold -scenes $scene -digits 1 }
  puts $out "$latency\n$setup_skew\n$hold_skew"
}
puts $out [format "\nlite_clk root: %d delay buffers, lite_clk leads the clk registers it meets by %.1f ps (mean of SS and FF)" \
  $balance_buffers $gap]
puts $out "\nSRAM clock lead on the registers that drive it (ps)"
puts $out [format "%-48s %8s %8s" sram ss ff]
foreach row $lead_table { puts $out [format "%-48s %8.1f %8.1f" {*}$row] }
puts $out "\nhold buffers on SRAM inputs by channel"
dict for {channel names} $channel_hold {
  lassign $channel west east
  puts $out [format "channel %7.2f to %7.2f um: %d" [expr {$west / double($dbu)}] [expr {$east / double($dbu)}] \
    [llength [lsort -unique $names]]]
}
set added 0
foreach inst [$block getInsts] { if {![dict exists $before_hold [$inst getName]]} { incr added } }
puts $out "\nhold buffers in all: $added"
close $out
report_scene_slack $reports/cts_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_checks -path_delay max -group_path_count 10 -scenes func_ss -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -scenes func_ff -digits 1 > $reports/cts_hold.rpt

write_db $stage_dir/6_cts.odb
write_def $stage_dir/6_cts.def
