name,figure,value
rsp_tile,bench_elements,4
rsp_tile,bench_fft2048_cycles,20084
rsp_tile,cell_area_um2,5807.35
rsp_tile,core_area_um2,28176.2
rsp_tile,die_area_um2,29665.9
rsp_tile,excepted_endpoints,8
rsp_tile,exceptions,6
rsp_tile,fft2048_element_cycles,80336
rsp_tile,hold_slack_ns,0.005714
rsp_tile,max_delays_ns,0.588
rsp_tile,period_ns,1.176
rsp_tile,power_mw,66.1525
rsp_tile,setup_slack_ns,0.096908
rsp_tile,synth_cells,33177
rsp_tile,timed_endpoints,26040
rsp_tile,wire_length_um,615661
rsp_tile_int16,bench_elements,4
rsp_tile_int16,bench_fft2048_cycles,20084
rsp_tile_int16,cell_area_um2,6134.96
rsp_tile_int16,core_area_um2,28176.2
rsp_tile_int16,die_area_um2,29665.9
rsp_tile_int16,excepted_endpoints,8
rsp_tile_int16,exceptions,6
rsp_tile_int16,fft2048_element_cycles,80336
rsp_tile_int16,hold_slack_ns,0.007774
rsp_tile_int16,max_delays_ns,0.588
rsp_tile_int16,period_ns,1.176
rsp_tile_int16,power_mw,66.3221
rsp_tile_int16,setup_slack_ns,0.085592
rsp_tile_int16,synth_cells,35514
rsp_tile_int16,timed_endpoints,27150
rsp_tile_int16,wire_length_um,630093
