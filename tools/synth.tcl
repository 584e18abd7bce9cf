# gatesyn tools/synth.tcl OUT_DIR SDC SOURCES.., with KIT, SYNTH_THREADS and RTL_INCLUDE set
lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set kit $::env(KIT)
set top rsp_tile
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# slow corner, LVT first so that flops, ties and buffers default to it, SLVT for late paths
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
# macros last, because the first library sets the time unit
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_liberty $kit/lib/NLDM/fakeram_256x128.lib
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeram_256x64.lef
read_lef $kit/lef/fakeram_256x128.lef

# cells
# every flop must have a scan twin, so DFFHQx4, the reset flops and the latches are barred.
# Scan flops and clock gates come only from layout and the RTL's wrappers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers as written, so that the netlist pairs with the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n lite_rst_n}

# units stay apart in the netlist's names for the counts, with logic optimised across them
set_keep_hierarchy -all -across

set includes {}
foreach folder $::env(RTL_INCLUDE) { lappend includes -include $folder }
read_rtl -top $top {*}$includes {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# the RTL's clock gates stay as written, an always-enabled one too
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*} *]
puts "synth: [llength $clock_gates] clock gates kept"
set_dont_touch $clock_gates
synthesize -effort high -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v
report_results > $out_dir/results.rpt
report_estimate > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
