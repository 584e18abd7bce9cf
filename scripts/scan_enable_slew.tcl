# worst slew at the scan enable pins and over the scan_en tree, in each mode, at the slow corner, and the
# slack of the scan_en paths in shift mode
# SPEF names the parasitics to read (sign-off's extraction), else the flow's own final.spef
source flow/backend_settings.tcl
read_scenes final
resource_constraints
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$stage_dir/final.spef"}]
foreach scene [get_scenes] { read_spef -corner [get_property $scene name] $spef }

# the tree: scan_en and every buffer net below it
set block [ord::get_db_block]
set nets [list [[$block findBTerm scan_en] getNet]]
set tree_nets {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master getName] ne "" && [llength [$master getMTerms]] <= 4 && ([string match BUF* [$master getName]] || [string match HB* [$master getName]] || [string match INV* [$master getName]])} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
}

set limit [expr {[info exists ::env(SLEW_LIMIT)] ? $::env(SLEW_LIMIT) : 320.0}]
dict for {mode sdc} $modes {
  set_mode $mode
  set worst 0.0
  set worst_pin ""
  set over 0
  set pins 0
  foreach net $tree_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [sta::db_to_sta_pin $iterm]
      set slew [get_property $pin slew_max]
      incr pins
      if {$slew > $limit} { incr over }
      if {$slew > $worst} { set worst $slew; set worst_pin [$iterm getName] }
    }
  }
  puts [format "scan_en tree, %s mode at SS: %d nets, %d pins, %d over %.0f ps, worst %.1f ps at %s" \
    $mode [llength $tree_nets] $pins $over $limit $worst $worst_pin]
}

# slack from scan_en to the scan-enable and test-enable pins in shift mode, setup at SS and hold at FF;
# functional mode holds scan_en at 0
set_mode shift
foreach {scene check} {shift_ss max shift_ff min} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $check -scenes $scene -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $paths]} { error "scan_en: no $check path from scan_en in $scene" }
  set worst ""
  set endpoints 0
  foreach path $paths {
    set slack [get_property $path slack]
    incr endpoints
    if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack [get_full_name [get_property $path endpoint]]] }
  }
  puts [format "scan_en %s, shift mode at %s: %d endpoints, worst slack %.1f ps at %s" \
    [expr {$check eq "max" ? "setup" : "hold"}] [string toupper [lindex [split $scene _] 1]] $endpoints {*}$worst]
}
