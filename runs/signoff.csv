name,figure,value
rsp_tile,bench_elements,4
rsp_tile,bench_fft2048_cycles,20084
rsp_tile,cell_area_um2,5804.18
rsp_tile,core_area_um2,28176.2
rsp_tile,die_area_um2,29665.9
rsp_tile,excepted_endpoints,8
rsp_tile,exceptions,5
rsp_tile,fft2048_element_cycles,80336
rsp_tile,hold_slack_ns,0.007142
rsp_tile,max_delays_ns,0.588
rsp_tile,period_ns,1.176
rsp_tile,power_mw,65.5609
rsp_tile,setup_slack_ns,0.124125
rsp_tile,synth_cells,33972
rsp_tile,timed_endpoints,31594
rsp_tile,wire_length_um,603710
rsp_tile_int16,bench_elements,4
rsp_tile_int16,bench_fft2048_cycles,20084
rsp_tile_int16,cell_area_um2,6074.01
rsp_tile_int16,core_area_um2,28176.2
rsp_tile_int16,die_area_um2,29665.9
rsp_tile_int16,excepted_endpoints,8
rsp_tile_int16,exceptions,5
rsp_tile_int16,fft2048_element_cycles,80336
rsp_tile_int16,hold_slack_ns,0.007143
rsp_tile_int16,max_delays_ns,0.588
rsp_tile_int16,period_ns,1.176
rsp_tile_int16,power_mw,65.6821
rsp_tile_int16,setup_slack_ns,0.127928
rsp_tile_int16,synth_cells,35262
rsp_tile_int16,timed_endpoints,32982
rsp_tile_int16,wire_length_um,626544
rsp_tile_int16_1200mhz,bench_elements,4
rsp_tile_int16_1200mhz,bench_fft2048_cycles,20084
rsp_tile_int16_1200mhz,cell_area_um2,6367.54
rsp_tile_int16_1200mhz,core_area_um2,28176.2
rsp_tile_int16_1200mhz,die_area_um2,29665.9
rsp_tile_int16_1200mhz,excepted_endpoints,8
rsp_tile_int16_1200mhz,exceptions,5
rsp_tile_int16_1200mhz,fft2048_element_cycles,80336
rsp_tile_int16_1200mhz,hold_slack_ns,0.005171
rsp_tile_int16_1200mhz,max_delays_ns,0.416
rsp_tile_int16_1200mhz,period_ns,0.833
rsp_tile_int16_1200mhz,power_mw,93.5298
rsp_tile_int16_1200mhz,setup_slack_ns,0.03069
rsp_tile_int16_1200mhz,synth_cells,36657
rsp_tile_int16_1200mhz,timed_endpoints,33007
rsp_tile_int16_1200mhz,wire_length_um,628733
rsp_tile_int16_1g,bench_elements,4
rsp_tile_int16_1g,bench_fft2048_cycles,20084
rsp_tile_int16_1g,cell_area_um2,6295.4
rsp_tile_int16_1g,core_area_um2,28176.2
rsp_tile_int16_1g,die_area_um2,29665.9
rsp_tile_int16_1g,excepted_endpoints,8
rsp_tile_int16_1g,exceptions,5
rsp_tile_int16_1g,fft2048_element_cycles,80336
rsp_tile_int16_1g,hold_slack_ns,0.004539
rsp_tile_int16_1g,max_delays_ns,0.5
rsp_tile_int16_1g,period_ns,1
rsp_tile_int16_1g,power_mw,77.729
rsp_tile_int16_1g,setup_slack_ns,0.103154
rsp_tile_int16_1g,synth_cells,35990
rsp_tile_int16_1g,timed_endpoints,33027
rsp_tile_int16_1g,wire_length_um,637571
rsp_tile_int16_eco1,bench_elements,4
rsp_tile_int16_eco1,bench_fft2048_cycles,20084
rsp_tile_int16_eco1,cell_area_um2,6074.01
rsp_tile_int16_eco1,core_area_um2,28176.2
rsp_tile_int16_eco1,die_area_um2,29665.9
rsp_tile_int16_eco1,excepted_endpoints,8
rsp_tile_int16_eco1,exceptions,5
rsp_tile_int16_eco1,fft2048_element_cycles,80336
rsp_tile_int16_eco1,hold_slack_ns,0.007143
rsp_tile_int16_eco1,max_delays_ns,0.588
rsp_tile_int16_eco1,period_ns,1.176
rsp_tile_int16_eco1,power_mw,65.7111
rsp_tile_int16_eco1,setup_slack_ns,0.067497
rsp_tile_int16_eco1,synth_cells,35210
rsp_tile_int16_eco1,timed_endpoints,33027
rsp_tile_int16_eco1,wire_length_um,632629
