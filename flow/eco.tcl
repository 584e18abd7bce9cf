source [file dirname [info script]]/backend_settings.tcl
read_scenes final
resource_constraints

set block [ord::get_db_block]
set reports $stage_dir/reports
file mkdir $reports

# timing at the parasitics that sign-off extracted for each corner, else at the flow's own
foreach scene [get_scenes] {
  set name [get_property $scene name]
  set spef $eco_parasitics/[string toupper [lindex [split $name _] end]].spef
  if {![file exists $spef]} { set spef $stage_dir/final.spef }
  puts "eco: $name timed on $spef"
  read_spef -corner $name $spef
}
report_scene_slack $reports/eco_before_slack.rpt

# every cell as it stands, with the net on each pin
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend pins [[$iterm getMTerm] getName] [$net getName] }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
  }
  return $states
}

# repair
remove_fillers
set before [cell_states $block]
global_route -start_incremental
# scan_en is freed in functional mode for the slew repair, as in placement, because under its case
# analysis the repair skips its nets, whose leaves sign-off still holds to the slew limit
set_mode func
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
resource_constraints
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# only new and resized cells move while they are legalized
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    lappend unchanged $inst
  }
}
place_around $unchanged

# the wires of every net whose pins changed or moved are routed again: all nets of a new, resized,
# moved or removed cell, and both nets of a pin that changed net
set after [cell_states $block]
set touched [dict create]
dict for {name state} $after {
  if {![dict exists $before $name]} {
    foreach {pin net} [lindex $state 2] { dict set touched $net 1 }
    continue
  }
  set old [dict get $before $name]
  if {[lrange $old 0 1] ne [lrange $state 0 1]} {
    foreach {pin net} [concat [lindex $old 2] [lindex $state 2]] { dict set touched $net 1 }
    continue
  }
  set old_pins [lindex $old 2]
  set new_pins [lindex $state 2]
  foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $new_pins]]] {
    set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
    set new_net [expr {[dict exists $new_pins $pin] ? [dict get $new_pins $pin] : ""}]
    if {$old_net ne $new_net} {
      foreach net [list $old_net $new_net] { if {$net ne ""} { dict set touched $net 1 } }
    }
  }
}
dict for {name state} $before {
  if {[dict exists $after $name]} continue
  foreach {pin net} [lindex $state 2] { dict set touched $net 1 }
}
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
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

# a speed grade can give back the setup slack beyond its margin (flow/vt_recovery.tcl)
if {[info exists vt_recovery_margin]} {
  source [file dirname [info script]]/vt_recovery.tcl
}

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $stage_dir/8_eco.odb
write_def $stage_dir/8_eco.def
