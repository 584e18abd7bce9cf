source [file dirname [info script]]/settings.tcl

read_libraries
read_verilog $synth_netlist
link_design $top
read_sdc $func_sdc
source $kit/setRC.tcl

# cell area as it will be once every flop is a scan flop
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regsub $scan_flop_pattern [$master getName] $scan_twin twin_name]} {
    set twin [$db findMaster $twin_name]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# core on a 1.4:1 rectangle, long edge south, whole rows and sites
set site_master [[$db findMaster $tap_master] getSite]
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
if {[llength $core_size]} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {$cell_area / $utilization + $macro_area}]
  set core_height [expr {sqrt($core_area / $aspect_ratio)}]
  set core_height [expr {round($core_height / $row_height) * $row_height}]
  set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
}
puts [format "floorplan: cells %.1f um2 (scan), macros %.1f um2, core %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source [file dirname [info script]]/macros.tcl

# taps and end caps, rows cut around the macros' keep-outs
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $stage_dir/1_floorplan.odb
