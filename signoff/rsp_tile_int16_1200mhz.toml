# the 1.2 GHz speed grade of the INT16 revision with the SATURATED interrupt in its RTL
include = "signoff/rsp_tile_1200mhz.limits.toml"
design = "eco/design_int16_1200mhz.json"

[files]
synth = "build/int16_1200mhz/synth/rsp_tile.v"
def = "build/int16_1200mhz/flow/final.def"
gds = "build/int16_1200mhz/flow/final.gds"

[frozen]
start = "build/int16/flow/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the grade keeps the INT16 revision's ports, pin placement and outline, from its release 1.2 layout, and is placed and routed again inside them"

# the INT16 revision's outline, which is the base revision's, to within one database unit, and its macro area
[[goal]]
figure = "die_width_um"
min = 203.093
max = 203.095

[[goal]]
figure = "die_height_um"
min = 146.069
max = 146.071

[[goal]]
figure = "core_width_um"
min = 198.773
max = 198.775

[[goal]]
figure = "core_height_um"
min = 141.749
max = 141.751

[[goal]]
figure = "macro_area_um2"
min = 18258.23
max = 18258.25

# the constraints take the clk period from CLK_PERIOD_PS (ps), 1176 where it is unset
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the 16 chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each sampled by a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
modes = ["shift"]
reason = "the same synchronizers in shift mode, where scan_en is timed rather than held at 1, so their functional inputs stay live"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register file answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, and the specification ignores address bits 1:0"

[[coverage.exclude]]
module = "bank_xbar"
text = ["inplace_read[port]) begin"]
reason = "the arm sets read_repeated, which only feeds the read-to-write loop assertion, and is reached only by an in-place read of an address still waiting for its write, which the schedule never issues"

[[coverage.exclude]]
module = "addr_gen"
text = ["exponent = late ? entry1_exponent : entry0_exponent"]
reason = "every twiddle read of both schedules falls in the first period of its butterfly (radix-4 edges 0 to 2 of 7, radix-2 edge 0 of 2), so late is 0 on every twiddle tap. The valid select of the same taps is left counted, because its line reads like the read taps', whose entry 1 is used."

[[coverage.exclude]]
module = "element_array"
text = ["default: r4_operand = SOURCE_NEG_ZERO", "default: r2_operand = SOURCE_NEG_ZERO", "default: r4_hold_slot = 3'd7"]
reason = "the operand tables list every element, port and slot of their period, and the address generator keeps the slot below the period in each radix mode. Holds 10 to 15 serve only the radix-2 schedule, and their radix-4 load is gated by h < R4_HOLDS ahead of the table."
