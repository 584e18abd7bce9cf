{
  "top": "rsp_tile",
  "files": [
    "build/int16_1200mhz/src/rtl/sync_2ff.v",
    "build/int16_1200mhz/src/rtl/clock_gate.v",
    "build/int16_1200mhz/src/rtl/sram_256x64.v",
    "build/int16_1200mhz/src/rtl/sram_256x128.v",
    "build/int16_1200mhz/src/rtl/fma32.v",
    "build/int16_1200mhz/src/rtl/element_array.v",
    "build/int16_1200mhz/src/rtl/bank_map.v",
    "build/int16_1200mhz/src/rtl/digit_rev.v",
    "build/int16_1200mhz/src/rtl/addr_gen.v",
    "build/int16_1200mhz/src/rtl/twiddle_unit.v",
    "build/int16_1200mhz/src/rtl/bank_xbar.v",
    "build/int16_1200mhz/src/rtl/int16_to_fp32.v",
    "build/int16_1200mhz/src/rtl/fp32_to_int16.v",
    "build/int16_1200mhz/src/rtl/stream_in.v",
    "build/int16_1200mhz/src/rtl/stream_out.v",
    "build/int16_1200mhz/src/rtl/sequencer.v",
    "build/int16_1200mhz/src/rtl/ctrl_regs.v",
    "build/int16_1200mhz/src/rtl/lite_slave.v",
    "build/int16_1200mhz/src/rtl/rsp_tile.v"
  ],
  "inc": ["build/int16_1200mhz/src/rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "lite_clk", "period_ns": 1.666, "target_ns": 1.666}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "lite_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rsp_tile_tb",
    "files": ["build/int16_1200mhz/src/tb/rsp_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fft_sizes +lite_phase=1 +saturation",
      "+test=ifft_sizes",
      "+test=fir_corr +lite_phase=1",
      "+test=int16",
      "+test=pulse",
      "+test=table_reload +lite_phase=1",
      "+test=flow_control +seed=2",
      "+test=reset_core +lite_phase=0",
      "+test=reset_core +lite_phase=1 +seed=3",
      "+test=reset_lite +lite_phase=1",
      "+test=errors +saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rsp_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "fft2048_element_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "Floating-point Operation Based Reconfigurable Architecture for Radar Processing",
    "A radiation tolerant processor for space-based radar"
  ]}
}
