source [file dirname [info script]]/settings.tcl
read_stage 3_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flop becomes its scan twin under the same name, with the shift enable on scan_en.
# The twin has two more pins, so it is a new instance rather than a swapped master.
set swapped 0
foreach inst [$block getInsts] {
  if {![regsub $scan_flop_pattern [[$inst getMaster] getName] $scan_twin twin_name]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  foreach {pin net} $nets { [$flop findITerm $pin] connect $net }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops"

# a rough placement to stitch by
global_placement -density $place_density -overflow 0.2

# scan flops by clock, a synchronizer's two stages together with the first leading
proc flop_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set domains [dict create]
set synchronizers 0
foreach clock {clk lite_clk} {
  set items {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[string match *stage2_q* $name]} continue
    if {[string match *stage1_q* $name]} {
      set second [$block findInst [string map {stage1_q stage2_q} $name]]
      if {$second eq "NULL"} { error "scan: no second stage beside $name" }
      lappend items [list {*}[flop_location $inst] $inst $second]
      incr synchronizers
      continue
    }
    lappend items [list {*}[flop_location $inst] $inst]
  }
  dict set domains $clock $items
}
puts "scan: [llength [dict get $domains clk]] clk items, [llength [dict get $domains lite_clk]] lite_clk items, $synchronizers synchronizers"

# chains 0 to 14 share the clk flops in strips of equal count from west to east, and chain 15 takes lite_clk.
# Each strip runs down its west half and back up its east half, so that both ends lie near the north pins.
set chains {}
set clk_items [lsort -integer -index 0 [dict get $domains clk]]
set strip_count $lite_chain
set total [llength $clk_items]
for {set strip 0} {$strip < $strip_count} {incr strip} {
  set first [expr {$strip * $total / $strip_count}]
  set last [expr {($strip + 1) * $total / $strip_count - 1}]
  lappend chains [lrange $clk_items $first $last]
}
lappend chains [lsort -integer -index 0 [dict get $domains lite_clk]]

set chain_index 0
foreach strip $chains {
  set half [expr {[llength $strip] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 1 [lrange $strip $half end]]
  set flops {}
  foreach item [concat $down $up] { lappend flops {*}[lrange $item 2 end] }

  # the chain starts at scan_in and each flop shifts in from the one before
  set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
    $scan_in connect $previous_net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $previous_net
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block "[$inst getName]_scan"] }
    set previous_net [$output getNet]
  }

  # scan_out leaves its tie cell for the last flop
  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
  set tied_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous_net
  if {$tied_net ne "NULL" && [llength [$tied_net getBTerms]] == 0 && [llength [$tied_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tied_net getITerms] 0] getInst]
    odb::dbNet_destroy $tied_net
  }
  puts "scan: chain $chain_index holds [llength $flops] flops"
  incr chain_index
}

write_db $stage_dir/4_scan.odb
