source [file dirname [info script]]/settings.tcl
read_stage 4_scan

# buffers at the ports, then global placement timed at the mission clock
buffer_ports -inputs -outputs

# the nets between ports and their buffers are held, because timing repair once moved a gate onto
# m_axis_tready ahead of its buffer
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL"} continue
  set pins [$net getITerms]
  if {[llength $pins] == 1 && [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
  }
}
global_placement -timing_driven -routability_driven -density $place_density
source [file dirname [info script]]/spares.tcl
estimate_parasitics -placement

# scan_en is freed while the design is repaired, because under its case analysis the repair would leave
# its net, which reaches every flop, without buffers
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# every supply pin on its net, the new buffers' too
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
  }
}
if {$unconnected} { error "place: $unconnected supply pins are on no net" }
check_power_grid -net VDD
check_power_grid -net VSS

write_db $stage_dir/5_place.odb
write_def $stage_dir/5_place.def
write_verilog -remove_cells [list $tap_master] $stage_dir/5_place.v

# reports
set reports $stage_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_worst_slack -max -digits 1 > $reports/place_summary.rpt
report_tns -digits 1 >> $reports/place_summary.rpt
report_worst_slack -min -digits 1 >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt
check_setup -verbose > $reports/place_check_setup.rpt

# endpoints that no clock and no path delay reaches
set unconstrained 0
set channel [open $reports/place_check_setup.rpt]
set endpoints 0
foreach line [split [read $channel] \n] {
  if {[string match Warning* $line]} { set endpoints [string match *unconstrained* $line] }
  if {![regexp {^  (\S+)$} $line -> name] || !$endpoints} continue
  set pattern [string map {[ \\[ ] \\]} $name]
  set object [expr {[string first / $name] >= 0 ? [get_pins $pattern] : [get_ports $pattern]}]
  if {[get_property $object slack_max] > 1e20} { incr unconstrained }
}
close $channel
set channel [open $reports/place_constrained.rpt w]
puts $channel "$unconstrained unconstrained endpoints"
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# threshold mix: SLVT may take up to 35% of the cells
set cells 0
set fast_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || $master eq $tap_master} continue
  incr cells
  if {[string match *_SL $master]} { incr fast_cells }
}
set channel [open $reports/place_summary.rpt a]
puts $channel [format "cells %d, SLVT %d (%.1f%%)" $cells $fast_cells [expr {100.0 * $fast_cells / $cells}]]
close $channel

# congestion of a trial global route, which is not saved
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
