source flow/backend_settings.tcl

proc fail {message} {
  puts "clock arrivals: FAIL, $message"
  exit 1
}

# inputs
if {![info exists ::env(ARRIVAL_TABLE)]} { fail "ARRIVAL_TABLE names no file for the table" }
set table_file $::env(ARRIVAL_TABLE)
set text_file [file rootname $table_file].txt
set points {tree global}
if {[info exists ::env(ARRIVAL_POINTS)]} { set points $::env(ARRIVAL_POINTS) }
foreach point $points {
  if {$point ni {tree global final}} { fail "unknown point $point, not tree, global or final" }
}
if {"final" in $points && [llength $points] > 1} { fail "the final point takes a run of its own" }
set cts_db $stage_dir/6_cts.odb
if {[info exists ::env(CTS_DB)]} { set cts_db $::env(CTS_DB) }
set final_db $stage_dir/final.odb
if {[info exists ::env(FINAL_DB)]} { set final_db $::env(FINAL_DB) }

# final parasitics from the flow's SPEF beside the database, or from sign-off's SS.spef and FF.spef
set flow_spef [file dirname $final_db]/final.spef
set final_spef [dict create func_ss $flow_spef func_ff $flow_spef]
if {[info exists ::env(FINAL_PARASITICS)]} {
  set final_spef [dict create func_ss $::env(FINAL_PARASITICS)/SS.spef func_ff $::env(FINAL_PARASITICS)/FF.spef]
}

set needed {}
if {"tree" in $points || "global" in $points} { lappend needed $cts_db }
if {"final" in $points} { lappend needed $final_db {*}[dict values $final_spef] }
foreach file $needed {
  if {![file readable $file]} { fail "no file $file" }
}

set scenes {func_ss func_ff}

# clock port and first clock gate above a sink, through buffers, inverters and gates
set source_cache [dict create]
proc clock_source {net} {
  set start [$net getName]
  if {[dict exists $::source_cache $start]} { return [dict get $::source_cache $start] }
  set gate ""
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set root ""
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
      }
      if {$root eq ""} { fail "clock net [$net getName] has no driver" }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} { set gate $inst }
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set input ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm }
      }
    } else {
      fail "clock net [$net getName] is driven by [$inst getName], a $master"
    }
    if {$input eq "" || $input eq "NULL" || [$input getNet] eq "NULL"} { fail "[$inst getName] on a clock path has no input net" }
    set net [$input getNet]
  }
  dict set ::source_cache $start [list $root $gate]
  return [list $root $gate]
}

# tree of a sink: an SRAM gate by macro type, another gate by name, else the top-level unit
proc tree_name {inst gate} {
  if {$gate ne "" && [[$inst getMaster] isBlock]} { return "sram gates [[$inst getMaster] getName]" }
  if {$gate ne ""} { return "gate [string map {\\ ""} [$gate getName]]" }
  if {![regexp {^([^.]+)\.} [$inst getName] -> unit]} { return top }
  regsub -all {\\?\[[0-9]+\\?\]} $unit {} unit
  return $unit
}

# every register and SRAM clock pin, by clock port and tree
proc sink_trees {} {
  set trees [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    # spare flops are clocked from their tie cell until an ECO uses them
    if {[string match spare_* [$inst getName]]} continue
    if {[$iterm getNet] eq "NULL"} { fail "[get_full_name $pin] has no clock net" }
    lassign [clock_source [$iterm getNet]] root gate
    if {$root ni {clk lite_clk}} { fail "[get_full_name $pin] is clocked from port $root" }
    dict lappend trees [list $root [tree_name $inst $gate]] $pin
  }
  foreach clock {clk lite_clk} {
    if {![llength [dict filter $trees key [list $clock *]]]} { fail "$clock reaches no sink" }
  }
  return $trees
}

# mean, least and greatest arrival over each tree
proc tree_arrivals {point} {
  set trees [sink_trees]
  dict for {key pins} $trees {
    foreach scene $::scenes {
      set arrivals {}
      foreach pin $pins {
        if {[catch {clock_arrival $pin $scene} arrival]} { fail "$point: $arrival" }
        if {$arrival <= 0} { fail "$point: [get_full_name $pin] has no propagated clock in $scene" }
        lappend arrivals $arrival
      }
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      dict set ::results $key $scene $point [list $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
      dict set ::results $key sinks $point [llength $pins]
    }
  }
  puts "clock arrivals: $point, [dict size $trees] trees"
}

# rows of other points from an earlier run into the same table, each with the database it came from
set results [dict create]
set sources [dict create]
if {[file exists $table_file]} {
  set source [open $table_file]
  gets $source
  while {[gets $source line] >= 0} {
    lassign [split $line \t] point clock tree scene sinks mean least greatest database
    if {$point in $points} continue
    dict set results [list $clock $tree] $scene $point [list $mean $least $greatest]
    dict set results [list $clock $tree] sinks $point $sinks
    dict set sources $point $database
  }
  close $source
}

# tree stage, on the placement's estimate as cts.tcl times it
if {"tree" in $points || "global" in $points} {
  set stage_dir [file dirname $cts_db]
  read_scenes [file rootname [file tail $cts_db]]
  resource_constraints
  if {"tree" in $points} {
    estimate_parasitics -placement
    tree_arrivals tree
    dict set sources tree $cts_db
  }

  # global routes as the route stage makes them, before its repair
  if {"global" in $points} {
    foreach {layer adjustment} $layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations $congestion_iterations
    estimate_parasitics -global_routing
    tree_arrivals global
    dict set sources global $cts_db
  }
}

# routed layout on extracted parasitics, a file per corner. The scenes of a session are read once,
# so this point takes a run of its own, which adds its rows to the table.
if {"final" in $points} {
  set stage_dir [file dirname $final_db]
  read_scenes [file rootname [file tail $final_db]]
  resource_constraints
  dict for {scene spef} $final_spef { read_spef -corner $scene $spef }
  tree_arrivals final
  dict set sources final "$final_db [lsort -unique [dict values $final_spef]]"
}

# table, a line a point, tree and scene
set all_points {}
foreach point {tree global final} {
  if {[dict exists $sources $point]} { lappend all_points $point }
}
set keys [lsort -index 0 [lsort -index 1 [dict keys $results]]]
set table [open $table_file w]
puts $table [join {point clock tree scene sinks mean min max database} \t]
foreach point $all_points {
  foreach key $keys {
    foreach scene $scenes {
      if {![dict exists $results $key $scene $point]} { fail "[join $key { tree }] has no sinks at the $point point" }
      lassign [dict get $results $key $scene $point] mean least greatest
      puts $table [join [list $point {*}$key $scene [dict get $results $key sinks $point] [format %.1f $mean] \
        [format %.1f $least] [format %.1f $greatest] [dict get $sources $point]] \t]
    }
  }
}
close $table

# readable text, the points side by side and the mean's change from the tree stage
set text [open $text_file w]
dict for {point database} $sources { puts $text "$point: $database" }
set heading [format "\n%-8s %-44s %-8s" clock tree scene]
foreach point $all_points { append heading [format " %25s" "$point sinks mean min max"] }
foreach point $all_points {
  if {$point ne "tree" && "tree" in $all_points} { append heading [format " %8s" "$point"] }
}
puts $text $heading
foreach key $keys {
  foreach scene $scenes {
    set line [format "%-8s %-44s %-8s" {*}$key $scene]
    foreach point $all_points {
      append line [format " %5d %6.1f %6.1f %6.1f" [dict get $results $key sinks $point] {*}[dict get $results $key $scene $point]]
    }
    foreach point $all_points {
      if {$point eq "tree" || "tree" ni $all_points} continue
      append line [format " %+8.1f" [expr {[lindex [dict get $results $key $scene $point] 0] - [lindex [dict get $results $key $scene tree] 0]}]]
    }
    puts $text $line
  }
}
close $text
set source [open $text_file]
puts [read $source]
close $source
puts "clock arrivals: table in $table_file, text in $text_file"
