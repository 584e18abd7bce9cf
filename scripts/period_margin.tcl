source flow/backend_settings.tcl

# worst setup and hold slack of the final layout at sign-off's parasitics, with the clk period taken from
# CLK_PERIOD_PS as the constraints read it, so that a layout signed off at one period can be timed at
# another without a new layout: same cells, wires and port budgets in ns
#   PERIOD_PARASITICS  folder with SS.spef and FF.spef of a sign-off run

proc fail {message} {
  puts "period margin: FAIL, $message"
  exit 1
}

if {![info exists ::env(PERIOD_PARASITICS)]} { fail "PERIOD_PARASITICS names no sign-off parasitics folder" }
if {![info exists ::env(CLK_PERIOD_PS)]} { fail "CLK_PERIOD_PS is unset" }
set spef [dict create func_ss $::env(PERIOD_PARASITICS)/SS.spef func_ff $::env(PERIOD_PARASITICS)/FF.spef \
  shift_ss $::env(PERIOD_PARASITICS)/SS.spef shift_ff $::env(PERIOD_PARASITICS)/FF.spef]
foreach file [lsort -unique [dict values $spef]] {
  if {![file readable $file]} { fail "no file $file" }
}
if {![file readable $stage_dir/final.odb]} { fail "no file $stage_dir/final.odb" }

read_scenes final
resource_constraints
dict for {scene file} $spef { read_spef -corner $scene $file }

set period [get_property [get_clocks clk] period]
puts [format "period margin: clk period %.1f ps, lite_clk %.1f ps" $period [get_property [get_clocks lite_clk] period]]
foreach scene {func_ss func_ff} {
  set setup [worst_slack -max -scene $scene]
  set hold [worst_slack -min -scene $scene]
  puts [format "period margin: %s setup %+.1f ps, hold %+.1f ps" $scene $setup $hold]
}
set paths [find_timing_paths -path_delay max -scenes func_ss -sort_by_slack -group_path_count 1]
if {![llength $paths]} { fail "no timed path at SS" }
set path [lindex $paths 0]
puts [format "period margin: worst at SS from %s to %s" [get_full_name [get_property $path startpoint]] \
  [get_full_name [get_property $path endpoint]]]
