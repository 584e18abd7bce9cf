source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/pin_order.tcl
read_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# south edge: the interfaces side by side over the whole core width
set pitch [expr {$core_width / [llength $south_pins]}]
set index 0
foreach pin $south_pins {
  place_pin -pin_name $pin -layer $pin_layer -location [list [expr {$core_lx + ($index + 0.5) * $pitch}] 0] \
    -force_to_die_boundary
  incr index
}

# north edge: clocks, resets and scan over the middle of the centre strip
set start [expr {($die_width - ([llength $north_pins] - 1) * $north_pin_pitch) / 2}]
set index 0
foreach pin $north_pins {
  place_pin -pin_name $pin -layer $pin_layer -location [list [expr {$start + $index * $north_pin_pitch}] $die_top] \
    -force_to_die_boundary
  incr index
}

write_db $stage_dir/2_pins.odb
