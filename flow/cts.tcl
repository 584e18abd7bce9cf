source [file dirname [info script]]/backend_settings.tcl
read_scenes 5_place

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $stage_dir/reports
file mkdir $reports

# each SRAM's clock gate stands beside the SRAM's clock pin
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_iterm [$inst findITerm clk]
  set gate [[$clock_iterm getNet] getFirstOutput]
  if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
    error "cts: [$inst getName] has no clock gate of its own"
  }
  set gate [$gate getInst]
  lassign [$clock_iterm getAvgXY] found pin_x pin_y
  set side [expr {$pin_x < [[$inst getBBox] xCenter] ? -1 : 1}]
  set gate_width [[$gate getMaster] getWidth]
  $gate setLocation [expr {round($pin_x + $side * $sram_buffer_offset * $dbu - ($side < 0 ? $gate_width : 0))}] \
    [expr {$pin_y - [[$gate getMaster] getHeight] / 2}]
  lappend srams $inst
}
detailed_placement

# the SRAM clocks are built early by sram_clock_skew at SS, which the tree builder turns into skew
# and then drops; trim buffers below set the lead at FF
set sram_clock_pins [lmap sram $srams { sta::db_to_sta_pin [$sram findITerm clk] }]
set_clock_latency $sram_clock_skew $sram_clock_pins

# trees from the north pins
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -latency_as_skew
resource_constraints
estimate_parasitics -placement

# clk registers by instance name
set clk_sinks [dict create]
foreach pin [all_registers -clock clk -clock_pins] { dict set clk_sinks [get_full_name [$pin instance]] $pin }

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

# the registers that drive each SRAM's inputs
set hookups {}
foreach sram $srams {
  set launch {}
  foreach pin [get_fanin -to [sram_inputs $sram] -startpoints_only] {
    if {[$pin instance] eq ""} continue
    set name [get_full_name [$pin instance]]
    if {[dict exists $clk_sinks $name]} { lappend launch [dict get $clk_sinks $name] }
  }
  if {![llength $launch]} { error "cts: no clk register drives [$sram getName]" }
  lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
  set side [expr {$pin_x < [[$sram getBBox] xCenter] ? -1 : 1}]
  set location [list [expr {($pin_x + $side * $sram_buffer_offset * $dbu) / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  dict set hookups $sram [dict create launch $launch location $location]
  puts [format "cts: %s lead %.1f ps at SS, %.1f ps at FF from the tree" [$sram getName] \
    [sram_lead $sram $launch func_ss] [sram_lead $sram $launch func_ff]]
}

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

# scan chains restitched after the tree, the flops of each leaf buffer together. Stitched by location
# alone, about every second link changed leaf, and
# the skew there took a hold buffer on most such scan inputs. A synchronizer's two stages stay together.
# Buffers and inverters that repair put on scan links are passed over, and removed once they drive
# nothing; a link that loses an inverter shifts inverted, which the chain's netlist then states.
proc scan_loads {net} {
  set flops {}
  set buffers {}
  set front [list $net]
  while {[llength $front]} {
    set front [lassign $front net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend front [[$inst findITerm Y] getNet]
      }
    }
  }
  list $flops $buffers
}

proc clock_leaf {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}
}

proc drop_unloaded {buffers} {
  set dropped 0
  set again 1
  while {$again} {
    set again 0
    set kept {}
    foreach buffer $buffers {
      set net [[$buffer findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        lappend kept $buffer
        continue
      }
      odb::dbInst_destroy $buffer
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr dropped
      set again 1
    }
    set buffers $kept
  }
  return $dropped
}

proc flop_center {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

proc leaf_arrival {leaf flop} {
  if {![dict exists $::leaf_arrivals $leaf]} {
    dict set ::leaf_arrivals $leaf [clock_arrival [sta::db_to_sta_pin [$flop findITerm CLK]] func_ff]
  }
  dict get $::leaf_arrivals $leaf
}

# from the chain's first flop, each next flop is the nearest one left on the same leaf. When a leaf is
# done, the chain moves to the nearest flop left on a leaf clocked no later, if one lies within
# scan_hop_allowance of the nearest flop of all, since a later leaf would need hold buffers there.
proc chain_order {groups first} {
  set order {}
  set leaf [clock_leaf [lindex $first 0]]
  set next $first
  while {1} {
    set members [dict get $groups $leaf]
    set index [lsearch -exact $members $next]
    dict set groups $leaf [lreplace $members $index $index]
    if {![llength [dict get $groups $leaf]]} { dict unset groups $leaf }
    lappend order $next
    if {![dict size $groups]} break
    set tail [lindex $next end]
    lassign [flop_center $tail] x y
    if {[dict exists $groups $leaf]} {
      set candidates [list $leaf [dict get $groups $leaf]]
    } else {
      set candidates $groups
    }
    set tail_arrival [leaf_arrival [clock_leaf $tail] $tail]
    set nearest ""
    set nearest_safe ""
    dict for {candidate_leaf members} $candidates {
      set safe [expr {[leaf_arrival $candidate_leaf [lindex $members 0 0]] <= $tail_arrival}]
      foreach item $members {
        lassign [flop_center [lindex $item 0]] item_x item_y
        set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $item $candidate_leaf] }
        if {$safe && ($nearest_safe eq "" || $distance < [lindex $nearest_safe 0])} {
          set nearest_safe [list $distance $item $candidate_leaf]
        }
      }
    }
    set choice $nearest
    if {$nearest_safe ne "" && [lindex $nearest_safe 0] <= [lindex $nearest 0] + $::scan_hop_allowance * [[ord::get_db_block] getDefUnits]} {
      set choice $nearest_safe
    }
    lassign $choice distance next leaf
  }
  return $order
}

set leaf_arrivals [dict create]
set chain_buffers {}
set leaf_changes_before 0
set leaf_changes_after 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net $head
  set items {}
  set flops {}
  while {1} {
    lassign [scan_loads $net] found buffers
    lappend chain_buffers {*}$buffers
    if {![llength $found]} break
    if {[llength $found] > 1} { error "cts: scan net [$net getName] feeds [llength $found] scan inputs" }
    set flop [lindex $found 0]
    if {[string match *stage2_q* [$flop getName]]} {
      lset items end [list {*}[lindex $items end] $flop]
    } else {
      lappend items [list $flop]
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  set old_tail $net
  set head [[[lindex $flops 0] findITerm SI] getNet]

  set groups [dict create]
  foreach item $items { dict lappend groups [clock_leaf [lindex $item 0]] $item }
  set order [chain_order $groups [lindex $items 0]]
  if {[llength $order] != [llength $items]} { error "cts: chain $chain restitched with [llength $order] of [llength $items] flops" }

  set previous_leaf ""
  foreach flop $flops {
    if {$previous_leaf ne "" && [clock_leaf $flop] ne $previous_leaf} { incr leaf_changes_before }
    set previous_leaf [clock_leaf $flop]
  }

  # the stages of a synchronizer keep their own link
  foreach item $order { [[lindex $item 0] findITerm SI] disconnect }
  set net $head
  set previous_leaf ""
  foreach item $order {
    [[lindex $item 0] findITerm SI] connect $net
    set net [[[lindex $item end] findITerm QN] getNet]
    foreach flop $item {
      if {$previous_leaf ne "" && [clock_leaf $flop] ne $previous_leaf} { incr leaf_changes_after }
      set previous_leaf [clock_leaf $flop]
    }
  }

  # scan_out moves to the new last flop. Only the port's own buffer is moved, because a repair buffer
  # between it and the old last flop may serve functional loads too.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$net ne $old_tail} {
    set port_net [$scan_out getNet]
    set driver [$port_net getFirstOutput]
    if {$port_net eq $old_tail} {
      $scan_out disconnect
      $scan_out connect $net
    } elseif {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      $input disconnect
      $input connect $net
    } else {
      error "cts: scan_out\[$chain\] has neither the last flop nor a buffer as its driver"
    }
  }
}
set dropped [drop_unloaded [lsort -unique $chain_buffers]]
puts "cts: scan chains restitched by leaf, $leaf_changes_before leaf changes before and $leaf_changes_after after, $dropped unloaded scan buffers removed"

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
write_db $stage_dir/6_cts_tree.odb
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
