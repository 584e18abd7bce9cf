# SLVT cells swapped back to LVT where setup keeps vt_recovery_margin (ps), sourced by the ECO round
# after its routing. The twins have the same footprint and pins, so no wire changes.

# The sign-off parasitics that the round reads predate its own routing, and judged on them the swaps
# took a crossbar write path, which they read at +30 ps, to +17.2 ps at sign-off (r28). The swaps are
# judged on the flow's own extraction of the routed layout instead, which read that path at -1.7 ps.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $stage_dir/8_eco_vt.spef
read_spef $stage_dir/8_eco_vt.spef

proc output_slack {name} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc slvt_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match *_SL [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}

# candidates, most slack first; cells of the clock network keep their Vt
set fast_before [slvt_count $block]
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match *_SL [$master getName]]} continue
  set twin [[ord::get_db] findMaster [regsub {_SL$} [$master getName] _L]]
  if {$twin eq "NULL"} continue
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clocked 1 }
  }
  if {$clocked} continue
  set slack [output_slack [$inst getName]]
  if {$slack > $vt_recovery_margin} { lappend candidates [list $slack $inst $master $twin] }
}
set candidates [lsort -real -decreasing -index 0 $candidates]

# Swaps go in batches of 500. Every path that a batch slows runs through one of its cells, so a cell
# of the batch whose worst path falls under the margin goes back, until none does.
for {set first 0} {$first < [llength $candidates]} {incr first 500} {
  set batch {}
  foreach item [lrange $candidates $first [expr {$first + 499}]] {
    lassign $item slack inst master twin
    if {[output_slack [$inst getName]] < $vt_recovery_margin + 10} continue
    $inst swapMaster $twin
    lappend batch $item
  }
  while {[llength $batch]} {
    set kept {}
    foreach item $batch {
      lassign $item slack inst master twin
      if {[output_slack [$inst getName]] < $vt_recovery_margin} {
        $inst swapMaster $master
      } else {
        lappend kept $item
      }
    }
    if {[llength $kept] == [llength $batch]} break
    set batch $kept
  }
}

puts [format "eco: %d of %d SLVT cells swapped for LVT at a margin of %.1f ps" \
  [expr {$fast_before - [slvt_count $block]}] $fast_before $vt_recovery_margin]
report_scene_slack $reports/eco_vt_slack.rpt
