source flow/backend_settings.tcl

# worst setup slack at SS in functional mode by class of path and by unit, from the worst path into
# each endpoint: at placement (ideal clocks), on a global route of the clock tree database before its
# repair, or on a routed database with its extracted parasitics
#   CLASS_POINT   place, global or final
#   CLASS_TABLE   table to write (tab-separated); a text copy goes beside it
#   CLASS_DB      database (default: 5_place, 6_cts or final of the build)
#   CLASS_SPEF    parasitics at SS for the final point (default: final.spef beside the database)

proc fail {message} {
  puts "path classes: FAIL, $message"
  exit 1
}

if {![info exists ::env(CLASS_POINT)] || $::env(CLASS_POINT) ni {place global final}} {
  fail "CLASS_POINT must be place, global or final"
}
if {![info exists ::env(CLASS_TABLE)]} { fail "CLASS_TABLE names no file for the table" }
set point $::env(CLASS_POINT)
set table_file $::env(CLASS_TABLE)
set db [dict get {place 5_place global 6_cts final final} $point]
set db_file $stage_dir/$db.odb
if {[info exists ::env(CLASS_DB)]} { set db_file $::env(CLASS_DB) }
if {![file readable $db_file]} { fail "no file $db_file" }
set spef_file [file rootname $db_file].spef
if {[info exists ::env(CLASS_SPEF)]} { set spef_file $::env(CLASS_SPEF) }
if {$point eq "final" && ![file readable $spef_file]} { fail "no file $spef_file" }

# the database by its path, in the scenes of the back end
# (placement as the place stage times it: the slow corner, func mode, the kit's wire values; the other
# points in the back end's scenes)
set stage_dir [file dirname $db_file]
if {$point eq "place"} {
  read_stage [file rootname [file tail $db_file]]
  set scene_option {}
} else {
  read_scenes [file rootname [file tail $db_file]]
  resource_constraints
  set_mode func
  set scene_option {-scenes func_ss}
}
switch $point {
  place { estimate_parasitics -placement }
  global {
    foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
    global_route -congestion_iterations $congestion_iterations -allow_congestion
    estimate_parasitics -global_routing
  }
  final { read_spef -corner func_ss $spef_file }
}

# class of a path from its start and end pin names and clocks
proc port_group {name} {
  foreach {pattern group} {
    s_axis_* "s_axis" m_axis_tready "m_axis_tready" m_axis_* "m_axis" s_axil_* "s_axil" irq "irq"
    scan_* "scan" rst_n "rst_n" lite_rst_n "lite_rst_n"
  } {
    if {[string match $pattern $name]} { return $group }
  }
  return $name
}
proc unit_of {name} {
  if {[regexp {^u_element_array\.g_element\[(\d+)\]\.} $name -> element]} { return "u_element_array element $element" }
  if {[regexp {^(g_[a-z]+)\[} $name -> group]} { return "SRAM wrappers $group" }
  return [lindex [split $name ./] 0]
}
proc classify {start end start_clock end_clock} {
  set start_port [expr {[string first / $start] < 0}]
  set end_port [expr {[string first / $end] < 0}]
  if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
    return "clock crossing $start_clock to $end_clock"
  }
  if {[regexp {^u_stream_out\.(g_slot\[\d+\]\.slot_q|low_q)} $end] || [string match u_stream_in.load_data_q* $end]} {
    return [expr {$start_port ? "converter from input port" : "converter"}]
  }
  if {$start_port} { return "input port [port_group $start]" }
  if {$end_port} { return "output port [port_group $end]" }
  if {[string match *.u_macro/* $end]} { return "SRAM inputs" }
  if {[string match *.u_macro/* $start]} { return "SRAM outputs" }
  if {[regexp {^u_element_array\.g_element\[(\d+)\]\.u_element\.s(\d)_} $end -> element stage]} {
    return "element $element FMA stage $stage"
  }
  if {[string match u_bank_xbar.* $end] || [string match u_bank_xbar.* $start]} { return "crossbar" }
  if {[string match u_twiddle_unit.* $start] || [string match u_twiddle_unit.* $end]} { return "twiddle fan-out" }
  return "other [unit_of $end]"
}

set paths [find_timing_paths -path_delay max {*}$scene_option -group_path_count 1000000 -endpoint_path_count 1]
if {![llength $paths]} { fail "no timed path" }
set classes [dict create]
set units [dict create]
set unread 0
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {$slack eq "" || ![string is double $slack]} { incr unread; continue }
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
  # unclocked bounds (the asynchronous reset ports) are kept apart
  if {$end_clock eq ""} {
    set class "bound [port_group $start]"
  } else {
    set class [classify $start $end $start_clock $end_clock]
  }
  set unit [expr {[string first / $end] < 0 ? "ports" : [unit_of $end]}]
  foreach {table key} [list classes $class units $unit] {
    if {![dict exists [set $table] $key]} {
      dict set $table $key [list $slack 0 0 $start $end]
    }
    lassign [dict get [set $table] $key] worst count negative worst_start worst_end
    incr count
    if {$slack < 0} { incr negative }
    if {$slack < $worst} { set worst $slack; set worst_start $start; set worst_end $end }
    dict set $table $key [list $worst $count $negative $worst_start $worst_end]
  }
}
if {$unread} { fail "$unread paths without a readable slack" }

# worst path of a few starts and ends whatever the class of the endpoints they reach
set queries [dict create]
foreach {name selection} {
  "from the SRAM outputs" {-from {get_cells *.u_macro}}
  "from the twiddle unit" {-from {get_cells u_twiddle_unit.*}}
  "from the crossbar" {-from {get_cells u_bank_xbar.*}}
  "from core_rst_q" {-from {get_cells core_rst_q*}}
  "from core_rst_q to m_axis_tlast" {-from {get_cells core_rst_q*} -to {get_ports m_axis_tlast}}
  "to m_axis_tlast" {-to {get_ports m_axis_tlast}}
  "to m_axis_tvalid" {-to {get_ports m_axis_tvalid}}
  "to m_axis_tdata" {-to {get_ports m_axis_tdata*}}
  "to s_axis_tready" {-to {get_ports s_axis_tready}}
  "to irq" {-to {get_ports irq}}
} {
  set arguments {}
  foreach {option objects} $selection {
    set found [{*}$objects]
    if {![llength $found]} { fail "$name: [lrange $objects 1 end] matches nothing" }
    lappend arguments $option $found
  }
  set worst [find_timing_paths -path_delay max {*}$scene_option {*}$arguments -group_path_count 1]
  if {![llength $worst]} { fail "$name: no timed path" }
  set path [lindex $worst 0]
  dict set queries $name [list [get_property $path slack] 1 [expr {[get_property $path slack] < 0}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set out [open $table_file w]
set text [open [file rootname $table_file].txt w]
puts $out "kind\tname\tworst_slack_ps\tendpoints\tnegative\tstart\tend"
puts $text "worst setup slack at SS, func mode, at $point ($db_file), from the worst path into each endpoint"
foreach {kind table} {class classes unit units query queries} {
  puts $text ""
  puts $text [format "%-40s %10s %9s %8s  %s" $kind "slack ps" endpoints negative "worst path"]
  if {$kind eq "query"} { puts $text "(the worst path from or to these, whatever class its endpoint has; endpoints not counted)" }
  foreach key [lsort [dict keys [set $table]]] {
    lassign [dict get [set $table] $key] worst count negative start end
    set ps $worst
    puts $out [format "%s\t%s\t%.1f\t%d\t%d\t%s\t%s" $kind $key $ps $count $negative $start $end]
    puts $text [format "%-40s %10.1f %9d %8d  %s -> %s" $key $ps $count $negative $start $end]
  }
}
close $out
close $text
puts "path classes: [llength $paths] endpoints, table in $table_file"
