# clocks
# the functional clk period (ps), which bounds the reset paths below: 1176 in the 850 MHz revisions, and
# 1000 in the 1.0 GHz grade, which sets CLK_PERIOD_PS in its build and in its sign-off modes
if {[info exists ::env(CLK_PERIOD_PS)]} { set clk_period $::env(CLK_PERIOD_PS) } else { set clk_period 1176 }
# the tester drives both clock ports at 100 MHz with their edges aligned
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name lite_clk -period 10000 [get_ports lite_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAMs have a typical view only, so they take twice the derate of the cells
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set lite_edge [at_mean_arrival lite_clk]

# scan ports
# chain 15 holds the lite_clk registers and chains 0 to 14 the clk registers
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max 4000 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 4000 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$lite_edge -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$lite_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$lite_edge -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$lite_edge -min 0 [get_ports {scan_out[15]}]

# scan enable
# scan_en is timed to every scan-enable and clock-gate test-enable pin rather than held at 1, because it
# must settle between the last shift edge and the capture edge, within the same 4.0 ns as the scan ports
set_input_delay {*}$core_edge -max 4000 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$lite_edge -max 4000 [get_ports scan_en] -add_delay
set_input_delay {*}$lite_edge -min 0 [get_ports scan_en] -add_delay

# functional ports
# the tester holds them within the same 4.0 ns as the scan ports
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast irq}]
set lite_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                            s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                             s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set_input_delay {*}$lite_edge -max 4000 $lite_inputs
set_input_delay {*}$lite_edge -min 0 $lite_inputs
set_output_delay {*}$lite_edge -max 4000 $lite_outputs
set_output_delay {*}$lite_edge -min 0 $lite_outputs

# resets
# rst_n and lite_rst_n are asynchronous and reach only the first stage of their synchronizers,
# so the path to that stage is bounded to half the functional clk period (588 ps at 850 MHz, 500 ps at
# 1.0 GHz), and not timed to a clock
set_max_delay [expr {$clk_period / 2}] -ignore_clock_latency -from [get_ports {rst_n lite_rst_n}]
# no hold check on the asynchronous resets, because the synchronizer's first stage may go metastable anyway
set_false_path -hold -from [get_ports {rst_n lite_rst_n}]
