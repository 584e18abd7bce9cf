# design
set top rsp_tile
set kit $::env(KIT)
set build $::env(BUILD)
set stage_dir $build/flow
set synth_netlist $build/synth/$top.v
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc
file mkdir $stage_dir

# libraries
set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $kit/lef/fakeram_256x64.lef $kit/lef/fakeram_256x128.lef]
set slow_libs {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend slow_libs {*}[glob $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
set macro_libs [list $kit/lib/NLDM/fakeram_256x64.lib $kit/lib/NLDM/fakeram_256x128.lib]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

proc read_libraries {} {
  foreach lef [list $::tech_lef {*}$::cell_lefs {*}$::macro_lefs] { read_lef $lef }
  foreach lib [list {*}$::slow_libs {*}$::macro_libs] { read_liberty $lib }
}

proc read_stage {name} {
  read_libraries
  read_db $::stage_dir/$name.odb
  read_sdc $::func_sdc
  source $::kit/setRC.tcl
  set_dont_use $::dont_use
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# floorplan
# the core follows the netlist until the RTL freezes, and core_size then holds it (width and height in um)
# for both revisions, the INT16 revision's netlist being held to 55% in the same core
set utilization 0.51
if {[info exists ::env(UTILIZATION)]} { set utilization $::env(UTILIZATION) }
set aspect_ratio 1.4
set core_size {198.774 141.75}
set core_margin 2.16
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
# flops map to their scan twins by name (DFFHQNx2_ASAP7_75t_L to SDFHx2_ASAP7_75t_L)
set scan_flop_pattern {^DFF([HL])QN(x[0-9])_}
set scan_twin {SDF\1\2_}

# macros
set pin_channel 6.0
set macro_halo 1.0
# a gap between stacked slots: each macro's lowest M4 pin sits 0.048 um above its edge, against the
# obstruction of the macro below, and without the gap the router left spacing faults and a short there
set slot_gap_tracks 42

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# pins
set pin_layer M5
set north_pin_pitch 1.0

# power grid
# straps under 0.5 um wide, so that the rail stacks beside them keep the narrow spacing rule
set rail_width 0.018
set strap_width 0.4
set strap_spacing 2.3
set strap_pitch 5.4
set strap_offset 2.0
set sram_strap_width 0.36
set sram_strap_spacing 2.61
set sram_strap_pitch 10.8
set sram_strap_offset 1.98
set cut_pitch 0.114

# scan
set scan_chain_count 16
set lite_chain 15

# placement
set place_density 0.62
set setup_margin 0

# spare cells, one cluster at each point of a 20 um grid that falls on the rows. The kit has no
# multiplexer, so an AO22 with a spare inverter stands in for one.
set spare_pitch 20.0
set spare_offset_x 10.0
set spare_offset_y 5.0
set spare_mix {
  INVx2_ASAP7_75t_L 2
  BUFx2_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  AOI22x1_ASAP7_75t_L 1
  OAI22x1_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_L 1
}
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L

# a speed grade's own settings, which its build names in GRADE_SETTINGS; sourced again at the end of
# backend_settings.tcl, so that they take over the back end's settings too
if {[info exists ::env(GRADE_SETTINGS)]} { source $::env(GRADE_SETTINGS) }
