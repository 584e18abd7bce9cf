source [file dirname [info script]]/backend_settings.tcl

# one corner a session, because with several loaded the fast model takes the slow clock to output
set corner $::env(VIEW_CORNER)
set typical_libs [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]
set corner_libs [dict get [dict create ss $slow_libs tt $typical_libs ff $fast_libs] $corner]
foreach lef [list $tech_lef {*}$cell_lefs {*}$macro_lefs] { read_lef $lef }
foreach lib [list {*}$corner_libs {*}$macro_libs] { read_liberty $lib }
read_db $stage_dir/final.odb

set views $build/views
file mkdir $views

# the functional constraints without the driving cells, which the model would count into every arc
set source [open $func_sdc]
set lines [split [read $source] \n]
close $source
set target [open $views/func_no_driver.sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\s} $line]} { puts $target $line }
}
close $target

set ::clock_tree_built 1
read_sdc $views/func_no_driver.sdc
source $kit/setRC.tcl
read_spef $stage_dir/final.spef
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib

# the abstract, and the constraints of each mode as timed on the built tree, once; the first mode
# named takes the place of the model's
if {$corner eq "ss"} {
  write_abstract_lef $views/$top.lef
  dict for {mode sdc} $modes {
    set_mode $mode
    read_sdc $sdc
    write_sdc -mode $mode $views/${top}_$mode.sdc
  }
}
