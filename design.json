{
  "top": "rsp_tile",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/clock_gate.v",
    "rtl/sram_256x64.v",
    "rtl/sram_256x128.v",
    "rtl/fma32.v",
    "rtl/element_array.v",
    "rtl/bank_map.v",
    "rtl/digit_rev.v",
    "rtl/addr_gen.v",
    "rtl/twiddle_unit.v",
    "rtl/bank_xbar.v",
    "rtl/stream_in.v",
    "rtl/stream_out.v",
    "rtl/sequencer.v",
    "rtl/ctrl_regs.v",
    "rtl/lite_slave.v",
    "rtl/rsp_tile.v"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "lite_clk", "period_ns": 2.352, "target_ns": 2.352}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "lite_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rsp_tile_tb",
    "files": ["tb/rsp_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fft_sizes +lite_phase=1",
      "+test=ifft_sizes",
      "+test=fir_corr +lite_phase=1",
      "+test=cmul",
      "+test=pulse",
      "+test=table_reload +lite_phase=1",
      "+test=flow_control +seed=2",
      "+test=reset_core +lite_phase=0",
      "+test=reset_core +lite_phase=1 +seed=3",
      "+test=reset_lite +lite_phase=1",
      "+test=errors"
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
