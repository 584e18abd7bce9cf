# spare cell clusters on a regular grid over the standard-cell rows, after global placement and ahead of
# legalization, which moves the logic around them. Each cluster is fixed at sites found from the rows,
# taps and keep-outs alone, so both revisions get the same sites from the same floorplan.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# free runs of each row in sites, between taps, macros' keep-outs and other fixed cells
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] { lappend obstacles [$blockage getBBox] }

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set cuts {}
  foreach obstacle $obstacles {
    if {[$obstacle yMax] <= [$box yMin] || [$obstacle yMin] >= [$box yMax]} continue
    if {[$obstacle xMax] <= [$box xMin] || [$obstacle xMin] >= [$box xMax]} continue
    lappend cuts [list [$obstacle xMin] [$obstacle xMax]]
  }
  lappend rows [dict create index [llength $rows] row $row y [$box yMin] x_min [$box xMin] x_max [$box xMax] cuts $cuts]
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_at [dict create]
foreach row $rows { dict lappend rows_at [dict get $row y] [dict get $row index] }

# whether [from, from + width) of a row is free (dbu)
proc run_free {row from width} {
  if {$from < [dict get $row x_min] || $from + $width > [dict get $row x_max]} { return 0 }
  foreach cut [dict get $row cuts] {
    if {$from < [lindex $cut 1] && $from + $width > [lindex $cut 0]} { return 0 }
  }
  return 1
}

# nearest legal start to x on a row for a run of the given width, or "" within the reach
proc nearest_start {row x width reach} {
  set origin [dict get $row x_min]
  set step $::site_width
  set start [expr {$origin + round(double($x - $origin) / $step) * $step}]
  for {set offset 0} {$offset <= $reach} {incr offset $step} {
    foreach candidate [list [expr {$start - $offset}] [expr {$start + $offset}]] {
      if {[run_free $row $candidate $width]} { return $candidate }
    }
  }
  return ""
}

# cluster content
set spare_masters {}
foreach {master count} $spare_mix {
  for {set index 0} {$index < $count} {incr index} { lappend spare_masters [$db findMaster $master] }
}
set cluster_width 0
foreach master $spare_masters { incr cluster_width [$master getWidth] }
set tie_low [$db findMaster $spare_tie_low]
set tie_high [$db findMaster $spare_tie_high]
set cluster [list $tie_low $tie_high {*}$spare_masters]
set cluster_width [expr {$cluster_width + [$tie_low getWidth] + [$tie_high getWidth]}]

# grid points from the south-west corner of the core, the first row in the south band
set pitch [expr {round($spare_pitch * $dbu)}]
set reach [expr {$pitch / 2}]
set placed_clusters {}
set spare_count 0
set y [expr {[$core yMin] + round($spare_offset_y * $dbu)}]
while {$y < [$core yMax]} {
  set x [expr {[$core xMin] + round($spare_offset_x * $dbu)}]
  while {$x < [$core xMax]} {
    # the nearest row with room for the cluster in one or two runs, within half a pitch of the point
    set best ""
    foreach row $rows {
      set dy [expr {abs([dict get $row y] - $y)}]
      if {$dy > $reach} continue
      set start [nearest_start $row [expr {$x - $cluster_width / 2}] $cluster_width $reach]
      if {$start eq ""} continue
      set distance [expr {$dy + abs($start + $cluster_width / 2 - $x)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [list $row] [list $start] 0] }
    }
    if {$best eq ""} {
      # split over two neighbouring rows
      set half 0
      set split 0
      foreach master $cluster {
        if {$half >= $cluster_width / 2} break
        incr half [$master getWidth]
        incr split
      }
      set other [expr {$cluster_width - $half}]
      foreach low $rows {
        set middle [expr {[dict get $low y] + $row_height / 2}]
        if {abs($middle - $y) > $reach || ![dict exists $rows_at [expr {[dict get $low y] + $row_height}]]} continue
        set low_start [nearest_start $low [expr {$x - $half / 2}] $half $reach]
        if {$low_start eq ""} continue
        foreach high_index [dict get $rows_at [expr {[dict get $low y] + $row_height}]] {
          set high [lindex $rows $high_index]
          set high_start [nearest_start $high [expr {$x - $other / 2}] $other $reach]
          if {$high_start eq "" || abs($low_start - $high_start) > $half} continue
          set distance [expr {abs($middle - $y) + abs($low_start + $half / 2 - $x)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [list $low $high] [list $low_start $high_start] $split]
          }
        }
      }
    }
    # a point whose cluster would stand within half a pitch of another is left out
    if {$best ne ""} {
      lassign $best distance chosen starts split
      set row [lindex $chosen 0]
      set anchor [list [expr {[lindex $starts 0] + $cluster_width / 2}] [dict get $row y]]
      foreach placed $placed_clusters {
        if {abs([lindex $placed 0] - [lindex $anchor 0]) + abs([lindex $placed 1] - [lindex $anchor 1]) < $reach} {
          set best ""
          break
        }
      }
    }
    if {$best ne ""} {
      set name [format "spare_%02d" [llength $placed_clusters]]
      lappend placed_clusters $anchor
      set low_net [odb::dbNet_create $block ${name}_low]
      set parts [expr {[llength $chosen] == 1 ? [list [list $cluster [lindex $chosen 0] [lindex $starts 0]]] : \
        [list [list [lrange $cluster 0 [expr {$split - 1}]] [lindex $chosen 0] [lindex $starts 0]] \
              [list [lrange $cluster $split end] [lindex $chosen 1] [lindex $starts 1]]]}]
      set serial [dict create]
      foreach part $parts {
        lassign $part masters row start
        set at $start
        foreach master $masters {
          set kind [string tolower [regsub {x[0-9]+(p[0-9]+)?$} [lindex [split [$master getName] _] 0] {}]]
          dict incr serial $kind
          set inst [odb::dbInst_create $block $master ${name}_${kind}_[expr {[dict get $serial $kind] - 1}]]
          $inst setOrient [[dict get $row row] getOrient]
          $inst setLocation $at [dict get $row y]
          $inst setPlacementStatus FIRM
          incr at [$master getWidth]
          if {$master eq $tie_low} {
            [$inst getFirstOutput] connect $low_net
          } elseif {$master ne $tie_high} {
            foreach iterm [$inst getITerms] {
              if {[$iterm isInputSignal]} { $iterm connect $low_net }
            }
          }
          # flops stay free of dont_touch, because the tree builder stops on a dont_touch flop
          if {![$master isSequential]} { $inst setDoNotTouch 1 }
          incr spare_count
        }
        # the run is taken from the row
        set index [dict get $row index]
        set updated [lindex $rows $index]
        dict lappend updated cuts [list $start $at]
        lset rows $index $updated
      }
      $low_net setDoNotTouch 1
    }
    incr x $pitch
  }
  incr y $pitch
}
puts [format "spares: %d clusters of %d cells, %d cells in all, %.2f um of row each" [llength $placed_clusters] \
  [llength $cluster] $spare_count [expr {$cluster_width / double($dbu)}]]
