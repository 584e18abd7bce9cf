source flow/backend_settings.tcl

proc fail {message} {
  puts "hold causes: FAIL, $message"
  exit 1
}

# the tree before repair, the stage after it and the table to write
set tree_db $stage_dir/6_cts_tree.odb
if {[info exists ::env(TREE_DB)]} { set tree_db $::env(TREE_DB) }
set cts_db $stage_dir/6_cts.odb
if {[info exists ::env(CTS_DB)]} { set cts_db $::env(CTS_DB) }
if {![info exists ::env(HOLD_TABLE)]} { fail "HOLD_TABLE names no file for the table" }
set table_file $::env(HOLD_TABLE)
foreach file [list $tree_db $cts_db] {
  if {![file readable $file]} { fail "no database $file" }
}

# instance names of the tree
read_db $tree_db
set tree_insts [dict create]
foreach inst [[ord::get_db_block] getInsts] { dict set tree_insts [$inst getName] 1 }
ord::clear

# new instances of the stage
read_db $cts_db
set block [ord::get_db_block]
set new_count 0
set buffers [dict create]
set other_new [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $tree_insts $name]} continue
  incr new_count
  if {[string match hold* $name]} {
    dict set buffers $name [dict create master [[$inst getMaster] getName]]
  } else {
    dict incr other_new [regsub {(_?[0-9]+)+$} $name ""]
  }
}
if {![dict size $buffers]} { fail "no new hold buffers in $cts_db against $tree_db" }

proc is_buffer_name {name} { dict exists $::buffers $name }
proc is_new {name} { expr {![dict exists $::tree_insts $name]} }

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

# loads below a buffer that the tree holds, through further hold buffers and through cells that the
# setup repair added, which the tree lacks
proc tree_loads {inst} {
  set loads {}
  set depth 0
  set seen [dict create [$inst getName] 1]
  set queue [list $inst 0]
  while {[llength $queue]} {
    set queue [lassign $queue current level]
    foreach net [output_nets $current] {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port [$bterm getName]] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set name [$load getName]
        if {[is_new $name]} {
          if {[is_buffer_name $name]} { set depth [expr {max($depth, $level + 1)}] }
          if {![dict exists $seen $name]} {
            dict set seen $name 1
            lappend queue $load [expr {$level + 1}]
          }
          continue
        }
        lappend loads [list pin $name [[$iterm getMTerm] getName]]
      }
    }
  }
  list [lsort -unique $loads] $depth
}

# the first driver above a chain of hold buffers
proc chain_driver {inst} {
  while {1} {
    set driver ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
      }
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate }
      }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![is_buffer_name [$inst getName]]} { return "[$inst getName]/[[$driver getMTerm] getName]" }
  }
}

dict for {name facts} $buffers {
  set inst [$block findInst $name]
  lassign [tree_loads $inst] loads depth
  dict set buffers $name loads $loads
  dict set buffers $name depth $depth
  dict set buffers $name driver [chain_driver $inst]
}
ord::clear

# timing of the tree as the repair saw it, port budgets against its mean arrival; read_scenes takes
# a stage name, so the tree's folder stands in for the stage folder
set stage_dir [file dirname $tree_db]
read_scenes [file rootname [file tail $tree_db]]
set block [ord::get_db_block]
estimate_parasitics -placement
resource_constraints
estimate_parasitics -placement
set scenes [lmap scene [get_scenes] { get_property $scene name }]
puts "hold causes: tree $tree_db, stage $cts_db"
foreach scene $scenes {
  puts [format "tree hold wns %-9s %8.1f ps, tns %10.1f ps" $scene [worst_slack -min -scene $scene] \
    [total_negative_slack -min -scene $scene]]
}

dict for {name facts} $buffers {
  set master [dict get $facts master]
  set cells [get_lib_cells -quiet */$master]
  if {![llength $cells] || ![get_property [lindex $cells 0] is_buffer]} { fail "$name is a $master, not a buffer" }
}

proc sta_pin {load} {
  set block [ord::get_db_block]
  if {[lindex $load 0] eq "port"} {
    set bterm [$block findBTerm [lindex $load 1]]
    if {$bterm eq "NULL"} { return "" }
    return [sta::db_to_sta $bterm]
  }
  set inst [$block findInst [lindex $load 1]]
  if {$inst eq "NULL"} { return "" }
  set iterm [$inst findITerm [lindex $load 2]]
  if {$iterm eq "NULL"} { return "" }
  sta::db_to_sta_pin $iterm
}

proc is_endpoint {load} {
  if {[lindex $load 0] eq "port"} { return 1 }
  set inst [[ord::get_db_block] findInst [lindex $load 1]]
  if {[[$inst getMaster] isBlock]} { return 1 }
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && [get_property $cell is_sequential]}
}

proc clock_pin {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return [sta::db_to_sta_pin $iterm] }
  }
  return ""
}

# early arrival of the rising clock at a register (ps), as the launch of a hold path sees it
set early_cache [dict create]
proc early_arrival {pin scene} {
  set key "[get_full_name $pin] $scene"
  if {![dict exists $::early_cache $key]} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):} $text -> early]} { fail "no rising clock at [get_full_name $pin] in $scene" }
    dict set ::early_cache $key $early
  }
  dict get $::early_cache $key
}

# a port's data starts at the reference register of its budget, the same for every port of a clock
set budget_cache [dict create]
proc budget_launch {end scene} {
  set clock [get_name [get_property $end startpoint_clock]]
  if {![dict exists $::budget_cache "$clock $scene"]} {
    with_output_to_variable text {
      report_checks -path_delay min -from [get_property $end startpoint] -to [get_property $end endpoint] \
        -scenes $scene -format full_clock_expanded -digits 3
    }
    if {![regexp {([-0-9.]+)\s+([-0-9.]+)\s+[v^]?\s*input external delay} $text -> delay time]} {
      fail "no input delay on the path from [get_full_name [get_property $end startpoint]] in $scene"
    }
    dict set ::budget_cache "$clock $scene" $time
  }
  dict get $::budget_cache "$clock $scene"
}

# mean clock arrival of a clock's registers, which the port budgets are measured from (ps)
set mean_cache [dict create]
proc register_mean {clock scene} {
  if {![dict exists $::mean_cache "$clock $scene"]} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![get_property [$pin instance] is_macro]} { lappend pins $pin }
    }
    dict set ::mean_cache "$clock $scene" [mean_arrival $pins $scene]
  }
  dict get $::mean_cache "$clock $scene"
}

# class of a path: 0 from an input port, 1 into a scan input, 2 into an SRAM, 3 any other
proc path_facts {end scene} {
  set start [get_property $end startpoint]
  set endpoint [get_property $end endpoint]
  set facts [dict create scene $scene slack [get_property $end slack] start [get_full_name $start] \
    endpoint [get_full_name $endpoint] class 3]
  set iterm [expr {[$endpoint is_top_level_port] ? "NULL" : [sta::sta_to_db_pin $endpoint]}]
  if {$iterm ne "NULL"} {
    set master [[$iterm getInst] getMaster]
    dict set facts endpoint_inst [[$iterm getInst] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [$master getName]]} {
      dict set facts class 1
    } elseif {[$master isBlock]} {
      dict set facts class 2
    }
  }
  set capture [expr {([sta::PathEnd_target_clk_arrival $end] + [sta::PathEnd_crpr $end]) * 1e12}]
  set capture_mean [clock_arrival [get_property $end endpoint_clock_pin] $scene]
  if {[$start is_top_level_port]} {
    dict set facts class 0
    set launch [budget_launch $end $scene]
    set clock [get_name [get_property $end endpoint_clock]]
    dict set facts late_on_mean [expr {$capture_mean - [register_mean $clock $scene]}]
    dict set facts nominal_skew [dict get $facts late_on_mean]
  } else {
    set launch_inst [sta::sta_to_db_inst [$start instance]]
    set pin [clock_pin $launch_inst]
    if {$pin eq ""} { fail "no clock pin on [$launch_inst getName]" }
    set launch [early_arrival $pin $scene]
    dict set facts launch_inst [$launch_inst getName]
    dict set facts nominal_skew [expr {$capture_mean - [clock_arrival $pin $scene]}]
  }
  dict set facts launch $launch
  dict set facts capture $capture
  dict set facts skew [expr {$capture - $launch}]
  return $facts
}

# worst hold path of each endpoint that a load leads to, over all scenes; a load inside the logic leads
# to the endpoints that miss the repair's margin through it, or else to its worst one
set path_cache [dict create]
proc load_paths {load} {
  if {[dict exists $::path_cache $load]} { return [dict get $::path_cache $load] }
  set pin [sta_pin $load]
  if {$pin eq ""} { fail "[join [lrange $load 1 end] /] is not in the tree database" }
  set endpoint [is_endpoint $load]
  set worst [dict create]
  foreach scene $::scenes {
    if {$endpoint} {
      set ends [find_timing_paths -path_delay min -to $pin -scenes $scene]
    } else {
      set ends [find_timing_paths -path_delay min -through $pin -scenes $scene -endpoint_path_count 1 \
        -group_path_count 10000 -slack_max $::hold_margin]
      if {![llength $ends]} { set ends [find_timing_paths -path_delay min -through $pin -scenes $scene] }
    }
    foreach end $ends {
      set name [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {[dict exists $worst $name] && [dict get $worst $name slack] <= $slack} continue
      dict set worst $name [path_facts $end $scene]
    }
  }
  dict set ::path_cache $load $worst
  return $worst
}

set class_names {"input ports" "scan-in pins" "SRAM inputs" other}

proc register_group {endpoint} {
  set inst_name [lindex [split $endpoint /] 0]
  if {[string first / $endpoint] < 0} { return "port [regsub {\[[0-9]+\]$} $endpoint {}]" }
  regsub {(\[[0-9]+\])?\$_.*$} $inst_name {} base
  return $base
}

# the register that feeds a scan input through buffers, the chain's previous flop
proc chain_predecessor {inst_name} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm SI]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} { return [$inst getName] }
    set iterm ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} { set iterm $candidate }
    }
    if {$iterm eq ""} { return "" }
  }
}

# buffers by the first class they serve
set endpoints [dict create]
set shared 0
dict for {name facts} $buffers {
  set loads [dict get $facts loads]
  if {![llength $loads]} { fail "$name drives no load that the tree holds" }
  set served [dict create]
  foreach load $loads {
    dict for {endpoint path} [load_paths $load] {
      if {![dict exists $served $endpoint] || [dict get $served $endpoint class] > [dict get $path class]} {
        dict set served $endpoint $path
      }
    }
  }
  if {![dict size $served]} { fail "$name leads to no endpoint with a hold check" }
  set classes [lsort -integer -unique [lmap path [dict values $served] { dict get $path class }]]
  if {[llength $classes] > 1} { incr shared }
  dict set buffers $name class [lindex $classes 0]
  dict set buffers $name classes $classes
  dict set buffers $name served $served
  dict for {endpoint path} $served {
    if {![dict exists $endpoints $endpoint] || [dict get $endpoints $endpoint class] > [dict get $path class]} {
      dict set endpoints $endpoint $path
    }
  }
}

# endpoints by class: failing in the tree, and failing only for skew
set counts [dict create]
foreach class {0 1 2 3} {
  foreach key {buffers endpoints failing tree nominal violation late links predecessor skew nominal_skew} { dict set counts $class $key 0 }
}
proc count {class key {amount 1}} {
  dict set ::counts $class $key [expr {[dict get $::counts $class $key] + $amount}]
}
dict for {name facts} $buffers { count [dict get $facts class] buffers }
dict for {endpoint path} $endpoints {
  set class [dict get $path class]
  count $class endpoints
  set slack [dict get $path slack]
  if {$slack < 0} {
    count $class failing
    count $class violation [expr {-$slack}]
    if {[dict get $path skew] > -$slack} { count $class tree }
    if {[dict get $path nominal_skew] > -$slack} { count $class nominal }
    if {$class == 0} { count $class late [expr {min(max([dict get $path late_on_mean], 0.0), -$slack)}] }
    count $class skew [dict get $path skew]
    count $class nominal_skew [dict get $path nominal_skew]
  }
  if {$class == 1} {
    set previous [chain_predecessor [dict get $path endpoint_inst]]
    dict set endpoints $endpoint predecessor $previous
    count $class links
    if {$previous eq [dict get $path launch_inst]} { count $class predecessor }
  }
}

# table, a line a buffer
set groups [dict create]
set out [open $table_file w]
puts $out [join {buffer master class classes chain_depth driver endpoint endpoints slack scene startpoint launch capture
  skew nominal_skew tree_caused late_on_mean chain_predecessor group} \t]
dict for {name facts} $buffers {
  set served [dict get $facts served]
  set worst [lindex [lsort -real -index 1 [lmap {endpoint path} $served { list $endpoint [dict get $path slack] }]] 0 0]
  set path [dict get $served $worst]
  set predecessor [expr {[dict exists $endpoints $worst predecessor] ? [dict get $endpoints $worst predecessor] : ""}]
  set slack [dict get $path slack]
  set group [register_group $worst]
  if {[dict get $facts class] == 3} { dict incr groups $group }
  puts $out [join [list $name [dict get $facts master] [lindex $class_names [dict get $facts class]] \
    [join [lmap class [dict get $facts classes] { lindex $class_names $class }] ,] [dict get $facts depth] \
    [string map {\\ ""} [dict get $facts driver]] $worst [dict size $served] [format %.2f $slack] [dict get $path scene] \
    [dict get $path start] [format %.2f [dict get $path launch]] [format %.2f [dict get $path capture]] \
    [format %.2f [dict get $path skew]] [format %.2f [dict get $path nominal_skew]] [expr {$slack < 0 && [dict get $path skew] > -$slack}] \
    [expr {[dict exists $path late_on_mean] ? [format %.2f [dict get $path late_on_mean]] : ""}] \
    [string map {\\ ""} $predecessor] $group] \t]
}
close $out

# summary
set total 0
foreach class {0 1 2 3} {
  set number [dict get $counts $class buffers]
  incr total $number
  puts [format "hold buffers: %s %d (endpoints %d, tree-caused %d)" [lindex $class_names $class] $number \
    [dict get $counts $class failing] [dict get $counts $class tree]]
  puts [format "  %d endpoints served, %d failing in the tree by %.1f ps in all, %d of them by less than the skew before derates" \
    [dict get $counts $class endpoints] [dict get $counts $class failing] [dict get $counts $class violation] \
    [dict get $counts $class nominal]]
  if {$class == 0 && [dict get $counts $class violation] > 0} {
    puts [format "  capture clock later than the mean arrival: %.1f ps of the violation (%.0f%%)" \
      [dict get $counts $class late] [expr {100.0 * [dict get $counts $class late] / [dict get $counts $class violation]}]]
  }
  if {$class == 1} {
    puts "  launched by the chain's previous flop: [dict get $counts 1 predecessor] of [dict get $counts 1 links] endpoints"
  }
  if {[dict get $counts $class failing]} {
    puts [format "  mean skew on the failing endpoints: %.1f ps, %.1f ps before derates" \
      [expr {[dict get $counts $class skew] / [dict get $counts $class failing]}] \
      [expr {[dict get $counts $class nominal_skew] / [dict get $counts $class failing]}]]
  }
}
foreach {group count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $groups] 0 23] {
  puts [format "  other: %-48s %d" $group $count]
}
puts "hold buffers: $shared serve endpoints of several classes and are counted in the first"
set others [tcl::mathop::+ 0 {*}[dict values $other_new]]
set named [expr {$others ? ": [join [dict keys $other_new] {, }]" : ""}]
puts "hold buffers: total $total of $new_count new instances ($others from other repairs$named)"
if {$total != [dict size $buffers]} { fail "the classes hold $total buffers of [dict size $buffers]" }
if {$total + $others != $new_count} { fail "$total hold buffers and $others other cells make no $new_count new instances" }
puts "hold causes: table in $table_file"
