# macros by master and instance name
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set macros [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {$master eq "fakeram_256x64" && [regexp {g_group\[(\d)\]\.g_bank\[(\d)\]\.u_sample_bank} $name -> group bank]} {
    dict set macros sample$group$bank $inst
  } elseif {$master eq "fakeram_256x64" && [regexp {g_twiddle\[(\d)\]\.u_twiddle_bank} $name -> index]} {
    dict set macros twiddle$index $inst
  } elseif {$master eq "fakeram_256x128" && [regexp {g_coef\[(\d)\]\.u_coef_bank} $name -> index]} {
    dict set macros coef$index $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macros: $name ($master) has no place in the plan"
  }
}
if {[dict size $macros] != 22} {
  error "macros: found [dict size $macros] of the 22 SRAMs"
}

# column and slot of each macro, slots counted down from the north edge
# group 0 fills columns 1 to 4, group 1 mirrors it in columns 9 to 6
set plan {
  coef0    1 1    sample00 1 3
  sample01 2 1    sample02 2 2    sample03 2 3
  coef1    3 1    sample04 3 3
  sample05 4 1    sample06 4 2    sample07 4 3
  twiddle0 5 1    twiddle1 5 2
  sample15 6 1    sample16 6 2    sample17 6 3
  coef2    7 1    sample14 7 3
  sample11 8 1    sample12 8 2    sample13 8 3
  coef3    9 1    sample10 9 3
}
# R0 has the pins on the west edge and MY on the east, so each pin edge faces a channel or the centre strip
set orientation {1 R0 2 MY 3 R0 4 MY 5 R0 6 R0 7 MY 8 R0 9 MY}

# column edges from the core and the macro sizes
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
# rows of M4 pins must meet the M4 tracks, so the columns hang from the north edge on the track grid
set track_pitch [expr {[[[[ord::get_db] getTech] findLayer M4] getPitch] / double($dbu)}]
set column_top [expr {floor($core_uy / $track_pitch) * $track_pitch}]
set bank_master [[dict get $macros sample00] getMaster]
set macro_width [expr {[$bank_master getWidth] / double($dbu)}]
set slot_height [expr {[$bank_master getHeight] / double($dbu)}]
set centre_strip [expr {$core_ux - $core_lx - 8 * $macro_width - 4 * $pin_channel}]
set column_x [dict create]
dict set column_x 1 [expr {$core_lx + $pin_channel}]
dict set column_x 2 [expr {[dict get $column_x 1] + $macro_width}]
dict set column_x 3 [expr {[dict get $column_x 2] + $macro_width + $pin_channel}]
dict set column_x 4 [expr {[dict get $column_x 3] + $macro_width}]
dict set column_x 5 [expr {[dict get $column_x 4] + $macro_width + ($centre_strip - $macro_width) / 2}]
dict set column_x 6 [expr {[dict get $column_x 4] + $macro_width + $centre_strip}]
dict set column_x 7 [expr {[dict get $column_x 6] + $macro_width}]
dict set column_x 8 [expr {[dict get $column_x 7] + $macro_width + $pin_channel}]
dict set column_x 9 [expr {[dict get $column_x 8] + $macro_width}]
puts [format "macros: columns %.2f um wide, channels %.2f um, centre strip %.2f um" \
  $macro_width $pin_channel $centre_strip]

# place, then keep the halo clear of cells
foreach {key column slot} $plan {
  set inst [dict get $macros $key]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [dict get $column_x $column]
  set y [expr {$column_top - ($slot - 1) * ($slot_height + $slot_gap_tracks * $track_pitch) - $height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $orientation $column]
  set box [$inst getBBox]
  create_blockage -inst [$inst getName] -region [list \
    [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
    [expr {min([$box xMax] / double($dbu) + $macro_halo, $core_ux)}] [expr {min([$box yMax] / double($dbu) + $macro_halo, $core_uy)}]]
}
