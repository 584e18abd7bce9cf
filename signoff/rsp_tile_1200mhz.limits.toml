# 1.2 GHz speed grade
# the neighbours' input and output delays are logic and wire outside the tile, so they keep their values in ns
# each SRAM draws 2 mW at full access rate at 850 MHz, so 2.824 mW at 1.2 GHz
kind = "block"
kit = "asap7"
cells = 100000
related_clocks = [["clk", "lite_clk"]]

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 2.824, fakeram_256x128 = 2.824 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "fft2048_element_cycles"
value = "bench_fft2048_cycles * bench_elements"
max = 84000

[[goal]]
figure = "die_area_um2"
max = 29666

# 75 mW at 850 MHz, scaled with the clock and rounded down
[[goal]]
figure = "power_mw"
max = 105.0
