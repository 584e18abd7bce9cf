# Timing of the nets that the INT16 ECO1 patch may tap, on the INT16 layout at its own extraction (SS):
# the latest arrival at each net's driver, the setup slack through it, and how much later the driver
# switches for each added fF (ps/fF), measured by loading the net. The patch generator reads the table.
# (make eco1-patch runs it, with ECO1_START, ECO1_TAPS and ECO1_TAP_TABLE set)
source [file dirname [info script]]/../flow/backend_settings.tcl

set start $::env(ECO1_START)
set stage_dir [file dirname $start]
read_scenes [file rootname [file tail $start]]
resource_constraints
foreach scene [get_scenes] {
  read_spef -corner [get_property $scene name] [file rootname $start].spef
}

proc driver_arrival {pin} {
  set path [lindex [find_timing_paths -through $pin -path_delay max -scene func_ss] 0]
  if {$path eq ""} { return [list "" ""] }
  set arrival ""
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} { set arrival [get_property $point arrival] }
  }
  return [list $arrival [get_property $path slack]]
}

set in [open $::env(ECO1_TAPS)]
set nets [split [string trim [read $in]] "\n"]
close $in
set out [open $::env(ECO1_TAP_TABLE) w]
puts $out "net\tdriver\tarrival_ps\tslack_ps\tps_per_ff"
foreach name $nets {
  set net [get_nets -quiet $name]
  if {$net eq ""} { set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]] }
  if {$net eq ""} { error "eco1_tap_timing: no net $name" }
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
  if {$driver eq ""} {
    puts $out "$name\tport\t0\t1000\t0"
    continue
  }
  lassign [driver_arrival $driver] arrival slack
  if {$arrival eq ""} {
    puts $out "$name\t[get_full_name $driver]\t0\t1000\t0"
    continue
  }
  set_load 4.0 $net
  lassign [driver_arrival $driver] loaded -
  set_load 0.0 $net
  puts $out [format "%s\t%s\t%.1f\t%.1f\t%.2f" $name [get_full_name $driver] $arrival $slack [expr {($loaded - $arrival) / 4.0}]]
}
close $out
