# INT16 ECO1 (SATURATED), a metal-only change on the INT16 revision's final database: the spare cells
# and tie cells that eco/eco1_patch.tcl names are connected anew, the wires of every net whose pins
# changed are routed again, and no cell is added, removed, resized or moved, fill included.
source [file dirname [info script]]/backend_settings.tcl

set start $::env(ECO1_START)
set patch $::env(ECO1_PATCH)
set eco_dir $stage_dir
set reports $eco_dir/reports
file mkdir $reports

# the start database with the flow's corners and modes
set stage_dir [file dirname $start]
read_scenes [file rootname [file tail $start]]
set stage_dir $eco_dir
resource_constraints
set block [ord::get_db_block]

# every cell with its master, place and orientation, to compare at the end
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}
set before [cell_places $block]

# pins over the slew limit at the flow's extraction, before the change
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set pins [dict create]
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
      if {![dict exists $pins $pin] || [dict get $pins $pin] < $slew} { dict set pins $pin $slew }
    }
  }
  close $in
  return $pins
}
read_spef [file rootname $start].spef
set slew_before [slew_violators $reports/eco1_start_slew.rpt]

# nets whose pins change, whose wires are routed again
set touched [dict create]
set spares_used [dict create]

# the netlist's names, as the database may hold them with escaped brackets
proc eco1_plain {name} { string map [list "\\" ""] $name }
proc eco1_find {kind name} {
  set block [ord::get_db_block]
  set found [$block find$kind $name]
  if {$found eq "NULL"} { set found [$block find$kind [string map {[ \\[ ] \\]} $name]] }
  return $found
}

proc eco1_net {name} {
  set block [ord::get_db_block]
  set net [eco1_find Net $name]
  if {$net eq "NULL"} {
    if {![string match eco1_* $name] && ![string match spare_*_high $name]} {
      error "eco1: net $name is in neither the layout nor the patch"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# moves one pin to a net; the pin's old net and its new one are routed again
proc eco1_connect {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco1: [$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $old setDoNotTouch 0
    $iterm disconnect
  }
  set net [eco1_net $net_name]
  $net setDoNotTouch 0
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

proc eco1_spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} { error "eco1: $name is no spare cell" }
  if {[dict exists $::spares_used $name]} { error "eco1: $name is used twice" }
  dict set ::spares_used $name 1
  $inst setDoNotTouch 0
  return $inst
}

# a tie-high net for a cluster, from the cluster's TIEHI, made when first named
proc eco1_high {net_name} {
  set block [ord::get_db_block]
  if {[$block findNet $net_name] ne "NULL"} return
  regexp {^(spare_[0-9]+)_high$} $net_name -> cluster
  set tie [$block findInst ${cluster}_tiehi_0]
  if {$tie eq "NULL"} { error "eco1: no tie-high cell for $net_name" }
  $tie setDoNotTouch 0
  set net [odb::dbNet_create $block $net_name]
  [$tie findITerm H] connect $net
  dict set ::touched $net_name 1
}

proc eco1_gate {name args} {
  set inst [eco1_spare $name]
  foreach pair $args {
    lassign $pair pin net
    if {[string match spare_*_high $net]} { eco1_high $net }
    eco1_connect $inst $pin $net
  }
}

proc eco1_flop {name args} {
  set inst [eco1_spare $name]
  foreach pair $args {
    lassign $pair pin net
    if {$pin in {register like}} continue
    eco1_connect $inst $pin $net
  }
}

proc eco1_rewire {inst_name pin net} {
  set inst [eco1_find Inst $inst_name]
  if {$inst eq "NULL"} { error "eco1: no instance $inst_name" }
  eco1_connect $inst $pin $net
}

# the new flop takes the scan input of the chain link it follows, and that link takes the flop's output
proc eco1_scan {name se_net si_net next_name} {
  set inst [eco1_find Inst $name]
  set next [eco1_find Inst $next_name]
  if {$inst eq "NULL" || $next eq "NULL"} { error "eco1: scan link $name to $next_name" }
  if {[[$next findITerm SI] getNet] eq "NULL" || [eco1_plain [[[$next findITerm SI] getNet] getName]] ne $si_net} {
    error "eco1: $next_name takes its scan input from another net than $si_net"
  }
  eco1_connect $inst SE [[eco1_net $se_net] getName]
  eco1_connect $inst SI [[eco1_net $si_net] getName]
  eco1_connect $next SI [[[$inst findITerm QN] getNet] getName]
}

source $patch

# dont_touch again on the tie nets and on every spare, used or not
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]] || [string match spare_*_high [$net getName]]} { $net setDoNotTouch 1 }
}
puts "eco1: [dict size $spares_used] spare cells used, [dict size $touched] nets touched"

# timing of the patch on placement estimates, before any wire
estimate_parasitics -placement
report_scene_slack $reports/eco1_placed_slack.rpt
set flops {}
foreach name [dict keys $spares_used] {
  if {[[[$block findInst $name] getMaster] isSequential]} { lappend flops $name }
}
report_checks -path_delay max -scenes func_ss -through [get_nets eco1_*] -group_path_count 10 -digits 1 \
  > $reports/eco1_placed_setup.rpt
report_checks -path_delay min -scenes func_ff -through [get_nets eco1_*] -group_path_count 10 -digits 1 \
  > $reports/eco1_placed_hold.rpt
report_checks -path_delay max -scenes func_ss -group_path_count 5 -digits 1 > $reports/eco1_placed_setup_all.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/eco1_placed_electrical.rpt
report_checks -path_delay min -scenes {func_ss func_ff shift_ss shift_ff} -group_path_count 5 -digits 1 \
  > $reports/eco1_placed_hold_all.rpt
if {[info exists ::env(ECO1_TRIAL)]} {
  puts "eco1: trial ends before routing"
  exit 0
}

# the touched nets are routed again, from their global routes on
global_route -start_incremental
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco1: $rerouted nets lose their wires"
global_route -end_incremental
detailed_route -output_drc $reports/eco1_drc.rpt -verbose 1

# nets that the router moved aside and that now pass the slew limit are routed once more
proc extract_again {file} {
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $file
  read_spef $file
}
extract_again $reports/eco1_routed.spef
set moved {}
dict for {pin slew} [slew_violators $reports/eco1_route_slew.rpt] {
  # a pin already over the limit counts only if it got worse
  if {[dict exists $slew_before $pin] && $slew < [dict get $slew_before $pin] + 5.0} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net eq ""} continue
  set name [get_full_name $net]
  set db_net [eco1_find Net $name]
  if {$db_net ne "NULL" && ![dict exists $touched [$db_net getName]]} { lappend moved $db_net }
}
set moved [lsort -unique $moved]
puts "eco1: [llength $moved] nets moved aside by the router pass the slew limit"
if {[llength $moved]} {
  global_route -start_incremental
  foreach net $moved {
    puts "eco1: routed again: [$net getName]"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco1_drc_again.rpt -verbose 1
  extract_again $reports/eco1_routed.spef
  puts "eco1: [dict size [slew_violators $reports/eco1_route_slew_again.rpt]] pins over the slew limit after"
}

# no cell was added, removed, resized or moved
set after [cell_places $block]
set changed {}
dict for {name state} $before {
  if {![dict exists $after $name]} { lappend changed "$name removed"; continue }
  if {[dict get $after $name] ne $state} { lappend changed "$name changed from $state to [dict get $after $name]" }
}
dict for {name state} $after {
  if {![dict exists $before $name]} { lappend changed "$name added" }
}
if {[llength $changed]} {
  foreach line [lrange $changed 0 20] { puts "eco1: $line" }
  error "eco1: [llength $changed] cells differ from the start"
}
set out [open $reports/eco1_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $out $name }
close $out
write_db $stage_dir/9_eco1.odb
write_def $stage_dir/9_eco1.def
