source flow/backend_settings.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
read_scenes $stage
resource_constraints
read_spef $stage_dir/final.spef

# limits on skew at the registers and on lite_clk against clk (ps)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set balance_limit $::env(CLOCK_BALANCE_LIMIT)

set failures 0
set means [dict create]
puts [format "%-9s %-9s %8s %8s %8s %8s %7s" clock scene registers first last mean skew]
foreach clock {clk lite_clk} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match fakeram* [get_property [$pin instance] ref_name]]} { lappend pins $pin }
  }
  if {![llength $pins]} {
    puts "clock tree: FAIL, $clock reaches no register"
    incr failures
    continue
  }
  foreach scene {func_ss func_ff} {
    set arrivals {}
    foreach pin $pins {
      if {[catch {clock_arrival $pin $scene} arrival] || $arrival <= 0} {
        puts "clock tree: FAIL, [get_full_name $pin] has no propagated $clock in $scene"
        incr failures
        continue
      }
      lappend arrivals $arrival
      dict set means $clock $scene [get_full_name $pin] $arrival
    }
    if {![llength $arrivals]} continue
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "%-9s %-9s %8d %8.1f %8.1f %8.1f %7.1f" $clock $scene [llength $arrivals] $first $last $mean \
      [expr {$last - $first}]]
    if {$last - $first > $skew_limit} {
      puts [format "clock tree: FAIL, %s skew %.1f ps in %s over %s ps" $clock [expr {$last - $first}] $scene $skew_limit]
      incr failures
    }
  }
}

# lite_clk against the clk registers that it exchanges data with
set lite_outputs [all_registers -clock lite_clk -output_pins]
set lite_inputs [all_registers -clock lite_clk -data_pins]
set meeting [dict create]
foreach pin [concat [get_fanout -from $lite_outputs -endpoints_only] [get_fanin -to $lite_inputs -startpoints_only]] {
  if {[$pin instance] eq ""} continue
  set name [get_full_name [$pin instance]]/CLK
  if {[dict exists $means clk func_ss $name]} { dict set meeting $name 1 }
}
if {![dict size $meeting]} {
  puts "clock tree: FAIL, no clk register meets a lite_clk register"
  incr failures
} else {
  foreach scene {func_ss func_ff} {
    set clk_mean [expr {[tcl::mathop::+ {*}[lmap name [dict keys $meeting] { dict get $means clk $scene $name }]] \
      / [dict size $meeting]}]
    set lite_arrivals [dict values [dict get $means lite_clk $scene]]
    set lite_mean [expr {[tcl::mathop::+ {*}$lite_arrivals] / [llength $lite_arrivals]}]
    puts [format "lite_clk against %d clk registers in %s: %.1f against %.1f ps" [dict size $meeting] $scene \
      $lite_mean $clk_mean]
    if {abs($lite_mean - $clk_mean) > $balance_limit} {
      puts [format "clock tree: FAIL, lite_clk %.1f ps off clk in %s, over %s ps" [expr {$lite_mean - $clk_mean}] \
        $scene $balance_limit]
      incr failures
    }
  }
}

# lead of each SRAM clock pin over the mean clock of the clk registers that drive the macro's inputs
set lead_limit $::env(SRAM_LEAD_LIMIT)
puts [format "%-48s %8s %8s" "sram lead (ps)" ss ff]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend inputs [sta::db_to_sta_pin $iterm]
    }
  }
  set launch {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[$pin instance] eq ""} continue
    set name [get_full_name [$pin instance]]/CLK
    if {[dict exists $means clk func_ss $name]} { lappend launch $name }
  }
  if {![llength $launch]} {
    puts "clock tree: FAIL, no clk register drives [$inst getName]"
    incr failures
    continue
  }
  set leads {}
  foreach scene {func_ss func_ff} {
    set mean [expr {[tcl::mathop::+ {*}[lmap name $launch { dict get $means clk $scene $name }]] / [llength $launch]}]
    lappend leads [expr {$mean - [clock_arrival [sta::db_to_sta_pin [$inst findITerm clk]] $scene]}]
  }
  puts [format "sram %-43s %8.1f %8.1f" [$inst getName] {*}$leads]
  if {[lindex $leads 1] < $lead_limit} {
    puts [format "clock tree: FAIL, %s clock leads its registers by %.1f ps at FF, under %s ps" [$inst getName] \
      [lindex $leads 1] $lead_limit]
    incr failures
  }
}

if {$failures} {
  puts "clock tree: FAIL, $failures faults"
  exit 1
}
puts "clock tree: PASS"
