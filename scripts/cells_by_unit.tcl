#!/usr/bin/env tclsh
# tclsh scripts/cells_by_unit.tcl NETLIST: cells and flops of each unit of a flat netlist, by instance name;
# cells that the layout adds or that stand in the top module count under rsp_tile
set channel [open [lindex $argv 0]]
set cells [dict create]
set flops [dict create]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s*\(} $line -> master name]} continue
  if {$master in {module input output wire assign}} continue
  if {[string match TAPCELL* $master]} continue
  if {![regexp {^((?:g_[A-Za-z0-9_]+\[[0-9]+\]\.)*u_[A-Za-z0-9_]+)[./]} $name -> unit]} { set unit rsp_tile }
  regsub -all {\[[0-9]+\]} $unit {[*]} unit
  dict incr cells $unit
  if {[regexp {^(DFF|SDF)} $master]} { dict incr flops $unit } else { dict incr flops $unit 0 }
}
close $channel
set total 0
set total_flops 0
puts [format "%-40s %8s %8s" unit cells flops]
foreach unit [lsort [dict keys $cells]] {
  puts [format "%-40s %8d %8d" $unit [dict get $cells $unit] [dict get $flops $unit]]
  incr total [dict get $cells $unit]
  incr total_flops [dict get $flops $unit]
}
puts [format "%-40s %8d %8d" total $total $total_flops]
