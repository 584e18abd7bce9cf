source [file dirname [info script]]/backend_settings.tcl
set stage [expr {[info exists ::env(FINISH_STAGE)] ? $::env(FINISH_STAGE) : "7_route"}]
read_scenes $stage
resource_constraints

set reports $stage_dir/reports
file mkdir $reports

# final database, DEF and netlist, written ahead of extraction, which drops the router's patches
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog -remove_cells [list {*}$filler_cells $tap_master] $stage_dir/final.v

# parasitics
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $stage_dir/final.spef
read_spef $stage_dir/final.spef

# reports
report_scene_slack $reports/final_slack.rpt
report_checks -path_delay max -group_path_count 20 -scenes func_ss -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -scenes func_ff -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area > $reports/final_area.rpt
