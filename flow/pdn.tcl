source [file dirname [info script]]/settings.tcl
read_stage 2_pins

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, joined by via stacks to the M9 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
# the stacks keep their cuts 0.114 um apart, because the default arrays break the V6 and V8 spacing in the GDS,
# and the rail stacks are at most two cuts wide, so that they block few vertical tracks
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch $cut_pitch

# the M8 straps run over the SRAMs only, because over the rows they would block the rail stacks beneath them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_.*}
add_pdn_stripe -grid sram -layer M8 -width $sram_strap_width -spacing $sram_strap_spacing -pitch $sram_strap_pitch \
  -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 2 -cut_pitch $cut_pitch
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch $cut_pitch

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $stage_dir/3_pdn.odb
