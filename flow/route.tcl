source [file dirname [info script]]/backend_settings.tcl
read_scenes 6_cts
resource_constraints

set reports $stage_dir/reports
file mkdir $reports

# global routing
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# the router accepts a route over the adjusted capacity while tracks are left, so the report of
# crowded gcells decides
proc overflow_count {file} {
  set count 0
  if {![file exists $file]} { return 0 }
  set source [open $file]
  foreach line [split [read $source] \n] {
    if {[string match "violation type:*" $line]} { incr count }
  }
  close $source
  return $count
}
file delete -force $reports/congestion.rpt $reports/congestion_repaired.rpt
global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/congestion.rpt -verbose
set overflow [overflow_count $reports/congestion.rpt]
if {$overflow} {
  error "route: global routing overflows on $overflow gcells, see $reports/congestion.rpt; detailed routing skipped"
}
estimate_parasitics -global_routing
report_scene_slack $reports/global_route_slack.rpt

# antennas on the global routes
repair_antennas -ratio_margin $antenna_margin

# repair on the global routes, then all nets routed again, because the incremental update leaves
# overflow that a full route clears
# scan_en is freed in functional mode for the electrical repair, because under its case analysis the
# repair skips its tree, whose pins sign-off still holds to the slew limit; the shift mode is repaired too
proc repair_electrical {} {
  set_mode func
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  set_mode shift
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  resource_constraints
}
repair_electrical
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $route_setup_margin

# again, because the setup repair's rebuffering can drive a net across the macro columns from one
# buffer, which left 6 pins of the crossbar's write data over the slew limit after routing
repair_electrical
detailed_placement
global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/congestion_repaired.rpt
set overflow [overflow_count $reports/congestion_repaired.rpt]
if {$overflow} {
  error "route: global routing overflows on $overflow gcells after repair, see $reports/congestion_repaired.rpt"
}
estimate_parasitics -global_routing
report_scene_slack $reports/global_route_repaired_slack.rpt
report_checks -path_delay max -group_path_count 20 -scenes func_ss -digits 1 > $reports/global_route_setup.rpt

# detailed routing only on timing that is nearly met
set setup_wns [worst_slack -max -scene func_ss]
if {$setup_wns < $route_setup_limit} {
  error [format "route: setup WNS %.1f ps at SS after global routing is worse than %.1f ps; fix timing before detailed routing" \
    $setup_wns $route_setup_limit]
}
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# lite_clk balanced again on extracted wires, where the two trees can differ from the estimate; the
# buffers at its root change by the gap over their own delay, and their nets are routed again
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $stage_dir/7_route.spef
read_spef $stage_dir/7_route.spef
set block [ord::get_db_block]
proc lite_root_nets {block} {
  set nets [list [[$block findBTerm lite_clk] getNet]]
  foreach inst [$block getInsts] {
    if {![string match lite_clk_delay* [$inst getName]]} continue
    foreach pin {A Y} { lappend nets [[$inst findITerm $pin] getNet] }
  }
  lsort -unique $nets
}
set delays {}
foreach inst [$block getInsts] {
  if {![string match lite_clk_delay* [$inst getName]]} continue
  foreach scene {func_ss func_ff} {
    lappend delays [expr {[clock_arrival [sta::db_to_sta_pin [$inst findITerm Y]] $scene] \
      - [clock_arrival [sta::db_to_sta_pin [$inst findITerm A]] $scene]}]
  }
}
set step [expr {[llength $delays] ? [tcl::mathop::+ {*}$delays] / [llength $delays] : $balance_step_estimate}]
set gap [lite_clk_gap]
set change [expr {round($gap / $step)}]
puts [format "route: lite_clk leads clk by %.1f ps on extracted wires, %+d buffers of %.1f ps at its root" $gap $change $step]
if {$change != 0} {
  set kept {}
  foreach inst [$block getInsts] {
    if {![string match lite_clk_delay* [$inst getName]]} { lappend kept $inst }
  }
  global_route -start_incremental
  balance_lite_clk $change
  place_around $kept
  foreach net [lite_root_nets $block] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
}
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"

# slew, capacitance and fanout in each mode on the extracted wires
dict for {mode sdc} $modes {
  set_mode $mode
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical_$mode.rpt
  puts [format "route: %s mode, %d slew, %d capacitance and %d fanout violations" $mode \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}
set_mode func

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $stage_dir/7_route.odb
write_def $stage_dir/7_route.def
