source [file dirname [info script]]/settings.tcl

# corners and modes
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
set modes [dict create func $func_sdc shift $shift_sdc]

# every stage from the clock tree on times both modes, setup at SS and hold at SS and FF
proc read_scenes {name} {
  foreach lef [list $::tech_lef {*}$::cell_lefs {*}$::macro_lefs] { read_lef $lef }
  foreach lib [list {*}$::slow_libs {*}$::fast_libs {*}$::macro_libs] { read_liberty $lib }
  read_db $::stage_dir/$name.odb
  dict for {mode sdc} $::modes {
    set_mode $mode
    read_sdc $sdc
    define_scene ${mode}_ss -mode $mode -liberty [list {*}$::slow_libs {*}$::macro_libs]
    define_scene ${mode}_ff -mode $mode -liberty [list {*}$::fast_libs {*}$::macro_libs]
  }
  set_mode func
  source $::kit/setRC.tcl
  # estimates follow the extraction rules that routing and sign-off extract with. On the values of
  # setRC.tcl alone the global routes put every clock tree 24 to 38 ps later at SS than sign-off's
  # extraction, and the route stage's hold repair padded that skew. A set_wire_rc or set_layer_rc
  # after this line turns the rules off again.
  set_extraction_rules_file $::kit/rcx_patterns.rules
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use
}

proc resource_constraints {} {
  set ::clock_tree_built 1
  dict for {mode sdc} $::modes {
    set_mode $mode
    read_sdc $sdc
  }
  set_mode func
}

# clock arrivals
# mean of the early and late arrival of the rising clock edge at a pin (ps)
proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2}
}

proc mean_arrival {pins scene} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [clock_arrival $pin $scene]}] }
  expr {$sum / [llength $pins]}
}

# how far lite_clk leads the clk registers that exchange data with its own, as the mean of SS and
# FF, because the buffers at its root and the wires of the clk tree scale apart (ps)
proc lite_clk_gap {} {
  set clk_sinks [dict create]
  foreach pin [all_registers -clock clk -clock_pins] { dict set clk_sinks [get_full_name [$pin instance]] $pin }
  set meeting [dict create]
  foreach pin [concat [get_fanout -from [all_registers -clock lite_clk -output_pins] -endpoints_only] \
                      [get_fanin -to [all_registers -clock lite_clk -data_pins] -startpoints_only]] {
    if {[$pin instance] eq ""} continue
    set name [get_full_name [$pin instance]]
    if {[dict exists $clk_sinks $name]} { dict set meeting $name [dict get $clk_sinks $name] }
  }
  if {![dict size $meeting]} { error "no clk register meets a lite_clk register" }
  set lite_sinks [all_registers -clock lite_clk -clock_pins]
  set gap 0.0
  foreach scene {func_ss func_ff} {
    set gap [expr {$gap + ([mean_arrival [dict values $meeting] $scene] - [mean_arrival $lite_sinks $scene]) / 2}]
  }
  return $gap
}

# buffers added to the lite_clk root beside its pin (count over 0) or taken off it; returns how many
# it holds
proc balance_lite_clk {count} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set port [$block findBTerm lite_clk]
  set box [[lindex [$port getBPins] 0] getBBox]
  set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[[$block getCoreArea] yMax] / double($dbu) - 2.0}]]
  set chain {}
  foreach inst [$block getInsts] {
    if {[string match lite_clk_delay* [$inst getName]]} { lappend chain [$inst getName] }
  }
  for {set added 0} {$added < $count && [llength $chain] < $::lite_balance_limit} {incr added} {
    set buffer [insert_buffer -buffer_cell $::clock_balance_buffer -net [[$port getNet] getName] -location $location \
      -buffer_name lite_clk_delay -net_name lite_clk_delay]
    lappend chain [get_full_name $buffer]
  }
  if {$count < 0 && [llength $chain]} {
    remove_buffers [lrange [lsort -dictionary $chain] 0 [expr {min(-$count, [llength $chain]) - 1}]]
    set chain [lrange [lsort -dictionary $chain] [expr {-$count}] end]
  }
  return [llength $chain]
}

# legalize with the given cells held in place, so that only new and resized cells move
proc place_around {kept} {
  set locked {}
  foreach inst $kept {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_balance_buffer BUFx4_ASAP7_75t_L
set lite_balance_limit 8
# delay of one such buffer at the lite_clk root, mean of SS and FF, before routing (ps)
set balance_step_estimate 20
set sram_trim_buffer BUFx2_ASAP7_75t_L
# the SRAM clock arrives this much before the mean clock of the flops that drive its inputs (ps, FF)
set sram_clock_lead 50
# skew asked of the tree builder at each SRAM clock pin (ps, SS), beyond the lead because the builder
# works at SS and the lead binds at FF, where delays are about two thirds; at -85 one macro came out
# 38.5 ps early at FF, and trim buffers can only take lead away
set sram_clock_skew -90
# FF delay of one trim buffer (ps), and the most trim buffers an SRAM gets
set sram_trim_step 12
set sram_trim_limit 4
set sram_buffer_offset 1.5
# a scan link may run this much further (um) to reach a leaf clocked no later than its own
set scan_hop_allowance 20
set hold_margin 5

# routing
# the first routes crowded only horizontal layers, M6 above all, the only one over the macro columns;
# the detailed router closed routes that stood 1,900 tracks over a reserve of 0.2, so global routing
# keeps no reserve, and any overflow it reports is over the real track count
set layer_adjustments {M2 0.0 M3 0.0 M4 0.0 M5 0.0 M6 0.0 M7 0.0}
set congestion_iterations 100
# detailed routing starts only if global routing has no overflow and setup WNS is within this (ps)
set route_setup_limit -35
# setup slack (ps) that the repair on the global routes works towards, and again after the hold repair.
# The global routes now read about as sign-off extracts, so the slack they leave is about what sign-off
# finds, and the release holds setup at SS within 10 ps of the previous release (+96.9 and +85.6 ps).
set route_setup_margin 100
set antenna_margin 10
# percent of the slew and capacitance limits kept in hand, because extraction reads some nets slower
# than the global routes; the crossbar's write data nets, which span the macro columns, read up to 10%
# over the slew limit after routing with a margin of 10
set slew_margin 20
set cap_margin 10

# eco, at the parasitics of the last sign-off run of this revision
set eco_parasitics $build/signoff/$top/parasitics
if {[info exists ::env(ECO_PARASITICS)]} { set eco_parasitics $::env(ECO_PARASITICS) }

# fill
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# slack of each scene, one line a scene, in ps
proc report_scene_slack {file} {
  set out [open $file w]
  foreach scene [get_scenes] {
    set name [get_property $scene name]
    puts $out [format "%-9s setup wns %8.1f tns %10.1f   hold wns %8.1f tns %10.1f" $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
  close $out
}

# the speed grade's settings again, after the back end's own
if {[info exists ::env(GRADE_SETTINGS)]} { source $::env(GRADE_SETTINGS) }
