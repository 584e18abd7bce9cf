#!/usr/bin/env python3
"""The INT16 ECO1 change (SATURATED) mapped onto the spare cells of the INT16 layout.

Reads the INT16 revision's final netlist and DEF, finds the existing nets that carry the terms the
change needs by simulating the netlist on biased random states and comparing each net with the terms
of a model (both polarities), checks by the same simulation that the patch computes the RTL's next
state of every new register, and maps each patch gate and flip-flop onto the nearest free spare of a
type that can stand for it. It writes the patch as Tcl, one line per spare or rewired pin, which the
ECO stage (flow/eco1.tcl) carries out.

    python3 scripts/eco1_patch.py --netlist build/int16/flow/final.v --def build/int16/flow/final.def \
        --kit $KIT --out eco/eco1_patch.tcl --report eco/eco1_patch.rpt
"""

import argparse
import collections
import math
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netsim  # noqa: E402

PARTS = 4
SLOTS = 5
WORDS = 512
N = 64 * WORDS


def pack(bits):
    return np.packbits(np.asarray(bits, dtype=bool), bitorder="little").view(np.uint64)


# ---------------------------------------------------------------------------------------------
# the patch, gate by gate. Inputs: t:TERM is an existing net equal to a model term, n:TERM one equal
# to its complement, g:GATE a patch gate's output, q:FLOP a new flip-flop's QN, d:REG the net on an
# existing register's D pin today, @0 the cluster's tie-low net. Kinds NAND2 and NOR2 may also be taken
# by an AOI22 or OAI22 with a pair tied low or its inputs joined in pairs, and AND2 by an AO22. No tie-high
# cell is used: one that drives nothing has no pin in the start netlist, and sign-off counts it as added.

def part_gates(p):
    """One part's flag but for the clamp: X = not (least or NaN or vanish), so that flag = ovf_or_sat and X.
    The terms of the mantissa come first (early, from registers), the shift's last (late)."""
    t = f"p{p}."
    g = f"p{p}_"
    early = [
        # the fraction below the integer at shift -1 rounds up: value[7] and value[6:0] not zero
        (g + "z01", "NOR2", ["t:" + t + "m0", "t:" + t + "m1"], "value[1:0] zero"),
        (g + "z23", "NOR2", ["t:" + t + "m2", "t:" + t + "m3"], "value[3:2] zero"),
        (g + "z45", "NOR2", ["t:" + t + "m4", "t:" + t + "m5"], "value[5:4] zero"),
        (g + "o03", "NAND2", ["g:" + g + "z01", "g:" + g + "z23"], "value[3:0] not zero"),
        (g + "z036", "NOR2", ["t:" + t + "m6", "g:" + g + "o03"], "value[3:0] and value[6] zero"),
        (g + "lo7", "NAND2", ["g:" + g + "z036", "g:" + g + "z45"], "value[6:0] not zero"),
        (g + "nd", "NAND2", ["t:" + t + "m7", "g:" + g + "lo7"], "no round-up below the integer"),
        # least but for the shift: negative, value[22:8] zero, no round-up, not special
        (g + "sz", "NAND2", ["t:" + t + "sign", "t:" + t + "zhi"], "not (negative and value[22:8] zero)"),
        (g + "dn", "NAND2", ["g:" + g + "nd", "n:" + t + "special"], "not (no round-up and not special)"),
        (g + "lc3", "NOR2", ["g:" + g + "sz", "g:" + g + "dn"], "least but for the shift"),
        # NaN or vanish, from the converter's own term for neither
        (g + "vn", "INV", ["t:" + t + "nvn"], "NaN or vanish"),
    ]
    late = [
        # least: shift -1. With shift[9] set (the clamp taken, not special) shift[7:0] all ones means -1, and
        # with value[22:8] zero the shifter's round bit is set exactly when shift[3:0] is all ones
        (g + "c", "NAND2", ["t:" + t + "shift5", "t:" + t + "shift7"], "not shift[5] and shift[7]"),
        (g + "j", "NOR2", ["n:" + t + "shift4", "n:" + t + "shift6"], "shift[4] and shift[6]"),
        (g + "q", "NAND2", ["t:" + t + "r24", "g:" + g + "lc3"], "not (round bit and least but for the shift)"),
        (g + "u", "NOR2", ["g:" + g + "c", "g:" + g + "q"], "shift[5], shift[7], round bit and least but for the shift"),
        (g + "x", "AOI22", ["g:" + g + "u", "g:" + g + "j", "g:" + g + "vn", "g:" + g + "vn"],
         "neither least nor NaN nor vanish: saturates if the clamp is taken"),
    ]
    return early, late


def control_gates():
    """Gates in the order they are placed: the path from the clamp into the slots first."""
    final = [
        ("so_a01", "AOI22", ["t:p0.ovf_or_sat", "g:p0_x", "t:p1.ovf_or_sat", "g:p1_x"], "neither part 0 nor 1 saturated"),
        ("so_a23", "AOI22", ["t:p2.ovf_or_sat", "g:p2_x", "t:p3.ovf_or_sat", "g:p3_x"], "neither part 2 nor 3 saturated"),
        ("so_rs", "NAND2", ["g:so_a01", "g:so_a23"], "read_saturated"),
        ("so_low", "INV", ["q:low"], "low_saturated_q"),
        ("so_beat_w", "AO22", ["t:int16", "g:so_rs", "t:int16", "g:so_low"], "beat_saturated, to the slot flags nearest it"),
        ("so_beat_c", "AO22", ["t:int16", "g:so_rs", "t:int16", "g:so_low"], "beat_saturated, to the slot flags nearest it"),
        ("so_beat_e", "AO22", ["t:int16", "g:so_rs", "t:int16", "g:so_low"], "beat_saturated, to the slot flags nearest it"),
    ]
    lates, earlies = [], []
    for p in range(PARTS):
        early, late = part_gates(p)
        lates += late
        earlies += early
    rest = [
        # the taken beat's flag: the read slot's flag, two slots to a gate
        ("so_t01", "OAI22", ["q:slot0", "n:rslot0", "q:slot1", "n:rslot1"], "slot 0 or 1 saturated and read"),
        ("so_t23", "OAI22", ["q:slot2", "n:rslot2", "q:slot3", "n:rslot3"], "slot 2 or 3 saturated and read"),
        ("so_t4", "NOR2", ["q:slot4", "n:rslot4"], "slot 4 saturated and read"),
        ("so_u", "AO22", ["g:so_t01", "g:so_t01", "g:so_t23", "g:so_t23"], "slot 0 to 3 saturated and read"),
        ("so_evt", "AO22", ["t:pop", "g:so_u", "t:pop", "g:so_t4"], "saturated_beat_q next"),
        # ctrl_regs: IRQ_STATUS and IRQ_ENABLE bit 4, irq, and the read data of bits 4 and 17
        ("cr_s4", "INV", ["q:status4"], "irq_status_q[4]"),
        ("cr_e4", "INV", ["q:enable4"], "irq_enable_q[4]"),
        ("cr_clr", "NOR2", ["n:clear_enable", "n:wdata4"], "bit 4 cleared by a write"),
        ("cr_nx", "OAI22", ["q:status4", "g:cr_clr", "q:event", "q:event"], "bit 4 kept or set"),
        ("cr_sd", "AND2", ["t:nrst", "g:cr_nx"], "irq_status_q[4] next"),
        ("cr_ne", "AOI22", ["t:enable_write", "t:wdata4", "n:enable_write", "g:cr_e4"], "not enable bit 4 next"),
        ("cr_ed", "NOR2", ["n:nrst", "g:cr_ne"], "irq_enable_q[4] next"),
        ("cr_se", "NOR2", ["q:status4", "q:enable4"], "bit 4 set and enabled"),
        ("cr_irq", "AO22", ["t:nrst", "g:cr_se", "d:u_ctrl_regs.irq_q", "d:u_ctrl_regs.irq_q"], "irq_q next"),
        ("cr_rv", "AO22", ["t:sel_st", "g:cr_s4", "t:sel_en", "g:cr_e4"], "read value bit 4 of IRQ_STATUS or IRQ_ENABLE"),
        ("cr_r4", "AO22", ["t:read_access", "g:cr_rv", "d:u_ctrl_regs.rdata_q[4]", "d:u_ctrl_regs.rdata_q[4]"],
         "rdata_q[4] next"),
        ("cr_c", "NOR2", ["n:read_access", "n:sel_cap"], "CAPABILITY read"),
        ("cr_r17", "AO22", ["g:cr_c", "g:cr_c", "d:u_ctrl_regs.rdata_q[17]", "d:u_ctrl_regs.rdata_q[17]"],
         "rdata_q[17] next: CAPABILITY bit 17"),
    ]
    return final + lates + earlies + rest


# new flip-flops: name, D, the register whose clock it takes, the RTL register it is
# the slot flags first, since five of them share the latest signal; each takes the nearest copy of
# beat_saturated
FLOPS = [("low", "g:so_rs", "u_stream_out.low_q[0]", "u_stream_out.low_saturated_q")]
FLOPS += [(f"slot{s}", "g:so_beat_*", f"u_stream_out.g_slot[{s}].slot_q[0]", f"u_stream_out.g_slot[{s}].saturated_q")
          for s in range(SLOTS)]
FLOPS += [
    ("event", "g:so_evt", "u_stream_out.unload_finish_q", "u_stream_out.saturated_beat_q"),
    ("status4", "g:cr_sd", "u_ctrl_regs.irq_status_q[3]", "u_ctrl_regs.irq_status_q[4]"),
    ("enable4", "g:cr_ed", "u_ctrl_regs.irq_enable_q[3]", "u_ctrl_regs.irq_enable_q[4]"),
]

# the path from the clamp into the slot flags, pinned to the two clusters beside the converters' outputs
# and the slot registers (the INT16 layout's clusters 06 and 07), where the clamp arrives last
PINNED = {"so_a01": "spare_06_aoi22_0", "so_a23": "spare_07_aoi22_0", "so_rs": "spare_07_nand2_0",
          "so_beat_w": "spare_06_ao22_0", "so_beat_c": "spare_07_ao22_0", "so_beat_e": "spare_08_ao22_0",
          "so_low": "spare_07_inv_0",
          # each part's last term beside the gate that takes it, on the clusters' four-input gates
          "p0_x": "spare_05_aoi22_0", "p1_x": "spare_13_aoi22_0", "p2_x": "spare_14_aoi22_0", "p3_x": "spare_08_aoi22_0"}

# existing register D pins that move to a patch gate's output
REWIRES = [("u_ctrl_regs.irq_q", "D", "cr_irq"), ("u_ctrl_regs.rdata_q[4]", "D", "cr_r4"),
           ("u_ctrl_regs.rdata_q[17]", "D", "cr_r17")]

# what each kind may be built from: master prefix, pin map, pins tied off
REALIZE = {
    "NAND2": [("NAND2x1", {"A": 0, "B": 1}, {}), ("AOI22x1", {"A1": 0, "A2": 1}, {"B1": "@0", "B2": "@0"}),
              ("OAI22x1", {"A1": 0, "A2": 0, "B1": 1, "B2": 1}, {})],
    "NOR2": [("NOR2x1", {"A": 0, "B": 1}, {}), ("AOI22x1", {"A1": 0, "A2": 0, "B1": 1, "B2": 1}, {})],
    "AND2": [("AO22x1", {"A1": 0, "A2": 1}, {"B1": "@0", "B2": "@0"})],
    "AO22": [("AO22x1", {"A1": 0, "A2": 1, "B1": 2, "B2": 3}, {})],
    "AOI22": [("AOI22x1", {"A1": 0, "A2": 1, "B1": 2, "B2": 3}, {})],
    "OAI22": [("OAI22x1", {"A1": 0, "A2": 1, "B1": 2, "B2": 3}, {})],
    "INV": [("INVx2", {"A": 0}, {})],
}
# the cell that each kind is, where a four-input gate with a pair of inputs joined or tied stands in for it
NATURAL = {"NAND2": "NAND2x1", "NOR2": "NOR2x1", "AND2": "AO22x1", "AO22": "AO22x1", "AOI22": "AOI22x1",
           "OAI22": "OAI22x1", "INV": "INVx2"}
FUNCTIONS = {
    "NAND2": lambda a: ~(a[0] & a[1]), "NOR2": lambda a: ~(a[0] | a[1]), "AND2": lambda a: a[0] & a[1],
    "AO22": lambda a: (a[0] & a[1]) | (a[2] & a[3]), "AOI22": lambda a: ~((a[0] & a[1]) | (a[2] & a[3])),
    "OAI22": lambda a: ~((a[0] | a[1]) & (a[2] | a[3])), "INV": lambda a: ~a[0],
}


# ---------------------------------------------------------------------------------------------
# random states and the model's terms

class State:
    def __init__(self, netlist, rng):
        self.netlist = netlist
        self.rng = rng
        self.flop_qn = {}
        for inst, master in netlist.masters.items():
            if master.startswith("SDFH") and "QN" in netlist.insts[inst]:
                self.flop_qn[inst] = netlist.insts[inst]["QN"]
        self.by_register = {}
        for inst in self.flop_qn:
            self.by_register.setdefault(inst.split("$")[0], inst)
        self.value = {inst: rng.integers(0, 2, N).astype(bool) for inst in self.flop_qn}
        self.ports = {"m_axis_tready": rng.integers(0, 2, N).astype(bool), "scan_en": np.zeros(N, bool)}

    def instance(self, register):
        if register not in self.by_register:
            raise SystemExit(f"eco1_patch: no register {register} in the netlist")
        return self.by_register[register]

    def set(self, register, bits):
        self.value[self.instance(register)] = np.asarray(bits, dtype=bool)

    def get(self, register):
        return self.value[self.instance(register)]

    def sources(self):
        sources = {net: pack(~self.value[inst]) for inst, net in self.flop_qn.items()}
        for port, bits in self.ports.items():
            sources[port] = pack(bits)
        return sources


def converter_terms(state, rng):
    """Biased FP32 parts and exponents, and the converter's terms of each part."""
    e = rng.integers(-128, 128, N)
    mask = rng.random(N) < 0.5
    e[mask] = rng.integers(-20, 21, mask.sum())
    for k in range(8):
        state.set(f"u_stream_out.exponent_q[{k}]", (e >> k) & 1)
    terms = {}
    for p in range(PARTS):
        sign = rng.integers(0, 2, N)
        s = rng.integers(-3, 18, N)
        mask = rng.random(N) < 0.3
        s[mask] = rng.choice([-1, 0], mask.sum())
        biased = np.clip(141 + e - s, 0, 254)
        r = rng.random(N)
        biased[r < 0.08] = 255
        biased[(r >= 0.08) & (r < 0.12)] = 0
        mask = (r >= 0.12) & (r < 0.2)
        biased[mask] = rng.integers(0, 256, mask.sum())
        m = rng.integers(0, 1 << 23, N)
        w = rng.integers(0, 24, N)
        mode = rng.random(N)
        low = mode < 0.25
        m[low] &= (1 << w[low]) - 1
        top = (mode >= 0.25) & (mode < 0.45)
        m[top] |= ((1 << 23) - 1) & ~((1 << w[top]) - 1)
        r2 = rng.random(N) + (mode < 0.45)
        m[r2 < 0.3] &= 0xFF
        m[(r2 >= 0.3) & (r2 < 0.4)] = 0x80
        m[(r2 >= 0.4) & (r2 < 0.45)] = 0
        m[(r2 >= 0.45) & (r2 < 0.5)] &= 0x7F
        value = (sign << 31) | (biased << 23) | m
        for k in range(32):
            state.set(f"u_bank_xbar.unload_data_q[{32 * p + k}]", (value >> k) & 1)

        # the converter of the INT16 revision (rtl/fp32_to_int16.v after the INT16 patch)
        special = biased == 255
        nan = special & (m != 0)
        shift = (141 + e - biased) & 0x3FF
        shift9 = ((shift >> 9) & 1).astype(bool)
        saturate = special | shift9
        vanish = (biased == 0) | (~shift9 & (((shift >> 4) & 0x1F) != 0))
        shifted = ((1 << 39) | (m << 16)) >> (shift & 15)
        whole = (shifted >> 25) & 0x7FFF
        increment = ((shifted >> 24) & 1).astype(bool) & (((shifted & 0xFFFFFF) != 0) | (whole & 1).astype(bool))
        rounded = ((whole ^ (0xFFFF * sign)) + (increment.astype(int) ^ sign)) & 0xFFFF
        overflow = (sign == 0) & ((rounded >> 15) & 1).astype(bool)
        # the ECO1 flag (eco/saturation.patch)
        least = (sign == 1) & (shift == 0x3FF) & (((m >> 8) & 0x7FFF) == 0) & ~(((m >> 7) & 1).astype(bool) & ((m & 0x7F) != 0))
        flag = (special & ~nan) | (~special & shift9 & ~least) | (~saturate & ~vanish & overflow)
        t = {"sign": sign == 1, "special": special, "vanish": vanish, "ovf_or_sat": overflow | saturate,
             "r24": ((shifted >> 24) & 1).astype(bool), "nvn": ~(vanish | nan),
             "zhi": ((m >> 8) & 0x7FFF) == 0, "or_m7_0": (m & 0xFF) != 0, "flag": flag}
        for k in range(8):
            t[f"shift{k}"] = ((shift >> k) & 1).astype(bool)
            t[f"m{k}"] = ((m >> k) & 1).astype(bool)
        for name, bits in t.items():
            terms[f"p{p}.{name}"] = bits
    return terms


def control_terms(state, rng):
    """Biased register-file and stream states, and the terms of the control logic."""
    addr = rng.integers(0, 16, N)
    mask = rng.random(N) < 0.15
    addr[mask] = rng.integers(0, 1024, mask.sum())
    write = rng.integers(0, 2, N).astype(bool)
    state.set("u_lite_slave.req_write_q", write)
    for k in range(10):
        state.set(f"u_lite_slave.aw_addr_q[{k}]", np.where(write, (addr >> k) & 1, rng.integers(0, 2, N)))
        state.set(f"u_lite_slave.ar_addr_q[{k}]", np.where(~write, (addr >> k) & 1, rng.integers(0, 2, N)))
    state.set("u_lite_slave.req_q", rng.random(N) < 0.8)
    state.set("u_ctrl_regs.ack_q", rng.random(N) < 0.2)
    state.set("u_ctrl_regs.armed_q", rng.random(N) < 0.8)
    state.set("core_rst_q", rng.random(N) < 0.2)
    perform = state.get("u_lite_slave.req_q") & ~state.get("u_ctrl_regs.ack_q") & state.get("u_ctrl_regs.armed_q")
    rst = state.get("core_rst_q")
    in_range = (addr >> 4) == 0
    word = addr & 15
    wdata = [state.get(f"u_lite_slave.w_data_q[{k}]") for k in range(32)]
    strobe0 = state.get("u_lite_slave.w_strb_q[0]")
    tvalid = np.zeros(N, bool)
    for s in range(SLOTS):
        tvalid |= state.get(f"u_stream_out.full_q[{s}]") & state.get(f"u_stream_out.read_slot_q[{s}]")
    tvalid &= ~rst
    t = {
        "read_access": perform & ~write,
        "sel_st": in_range & (word == 3), "sel_en": in_range & (word == 4), "sel_cap": in_range & (word == 1),
        "clear_enable": perform & write & in_range & (word == 3) & strobe0,
        "enable_write": perform & write & in_range & (word == 4) & strobe0,
        "wdata4": wdata[4], "nrst": ~rst, "pop": tvalid & state.ports["m_axis_tready"],
        "int16": state.get("u_stream_out.int16_q"),
    }
    for s in range(SLOTS):
        t[f"rslot{s}"] = state.get(f"u_stream_out.read_slot_q[{s}]")
    return t


# ---------------------------------------------------------------------------------------------
# layout

def read_def(path):
    """Component locations (um, lower-left corner) and placement status, and the die's size."""
    place_re = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED|FIRM)\s+"
                          r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000.0
    locations = {}
    masters = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = place_re.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(4)) / units, int(match.group(5)) / units)
                    masters[name] = match.group(2)
    return locations, masters


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    points = [p for p in points if p is not None]
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# ---------------------------------------------------------------------------------------------

def trace_chains(netlist, functions):
    """Each scan chain as the list of (flop, net on its SI pin), from scan_in[i] through buffers and inverters."""
    loads = collections.defaultdict(list)
    for inst, pins in netlist.insts.items():
        master = netlist.masters[inst]
        if master.startswith("SDF") and pins.get("SI") and pins.get("QN"):
            loads[pins["SI"]].append(("flop", inst))
        elif master.startswith(("BUF", "HB", "INV")) and pins.get("A") and pins.get("Y"):
            loads[pins["A"]].append(("buffer", inst))
    chains = {}
    for chain in range(16):
        net = f"scan_in[{chain}]"
        links = []
        while True:
            reached = []
            pending = [net]
            while pending:
                here = pending.pop()
                for kind, inst in loads.get(here, []):
                    if kind == "flop":
                        reached.append(inst)
                    else:
                        pending.append(netlist.insts[inst]["Y"])
            if len(reached) != 1:
                break
            flop = reached[0]
            links.append((flop, netlist.insts[flop]["SI"]))
            net = netlist.insts[flop]["QN"]
        chains[chain] = links
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--list-taps", help="write every net the patch may tap, for the timing table, and stop")
    parser.add_argument("--tap-table", help="the taps' timing on the INT16 layout (scripts/eco1_tap_timing.tcl)")
    parser.add_argument("--seed", type=int, default=7, help="seed of the placement's improvement")
    parser.add_argument("--steps", type=int, default=50000, help="moves tried in the placement's improvement")
    args = parser.parse_args()

    functions = netsim.read_functions(args.kit)
    netlist = netsim.Netlist(args.netlist)
    simulator = netsim.Simulator(netlist, functions)
    locations, def_masters = read_def(args.def_file)
    rng = np.random.default_rng(1)
    state = State(netlist, rng)
    terms = converter_terms(state, rng)
    terms.update(control_terms(state, rng))
    sources = state.sources()
    report = []

    # every net in the fan-in of the stream_out and ctrl_regs registers
    ends = [pins["D"] for inst, pins in netlist.insts.items()
            if inst.startswith(("u_stream_out.", "u_ctrl_regs.")) and "D" in pins and inst in state.flop_qn]
    values = simulator.run(sources, simulator.cone(ends), WORDS)
    values.update(sources)
    by_signature = collections.defaultdict(list)
    for net, bits in values.items():
        by_signature[bits.tobytes()].append(net)

    driver_at = {}
    for inst, pins in netlist.insts.items():
        cell = functions.get(netlist.masters[inst])
        for pin, net in pins.items():
            if (cell and pin in cell["outputs"]) or pin == "QN":
                driver_at[net] = locations.get(inst)

    gates = control_gates()
    resolved = {}
    inverted = []
    for source in sorted({i for _, _, inputs, _ in gates for i in inputs if i[:2] in ("t:", "n:")}):
        bits = pack(terms[source[2:]])
        if source.startswith("n:"):
            bits = ~bits
        nets = sorted(by_signature.get(bits.tobytes(), []))
        if nets:
            resolved[source] = nets
            continue
        # only the complement exists: a spare inverter makes the term
        other = ("n:" if source.startswith("t:") else "t:") + source[2:]
        if not by_signature.get((~bits).tobytes()):
            raise SystemExit(f"eco1_patch: no existing net carries {source} or its complement")
        name = "inv_" + source[2:].replace(".", "_") + ("_n" if source.startswith("n:") else "")
        gates.append((name, "INV", [other], f"{source[2:]}{' complement' if source.startswith('n:') else ''}, "
                                              "which the layout has only inverted"))
        resolved[other] = sorted(by_signature[(~bits).tobytes()])
        inverted.append((source, name))
        report.append(f"term {source[2:]}{' complement' if source.startswith('n:') else ''} through a spare inverter")
    for source, name in inverted:
        gates = [(n_, k, ["g:" + name if i == source else i for i in inputs], r) for n_, k, inputs, r in gates]
    for reg, pin, _ in REWIRES:
        resolved["d:" + reg] = [netlist.insts[state.instance(reg)][pin]]
    if args.list_taps:
        with open(args.list_taps, "w") as handle:
            handle.write("\n".join(sorted({net for nets in resolved.values() for net in nets})) + "\n")
        return
    tap_table = {}
    if not args.tap_table:
        raise SystemExit("eco1_patch: --tap-table is needed to place the patch")
    with open(args.tap_table) as handle:
        next(handle)
        for line in handle:
            net, driver, arrival, slack, slope = line.rstrip("\n").split("\t")
            tap_table[net] = (float(arrival), float(slack), float(slope))
    missing = sorted({net for nets in resolved.values() for net in nets} - set(tap_table))
    if missing:
        raise SystemExit(f"eco1_patch: the tap table lacks {len(missing)} nets, {missing[0]} first")
    # ECO1_PATCH_FAULT=GATE:KIND plants a wrong gate, to see the check below fail
    fault = os.environ.get("ECO1_PATCH_FAULT")
    if fault:
        faulty, kind = fault.split(":")
        gates = [(n_, kind if n_ == faulty else k, i, r) for n_, k, i, r in gates]
    gate_by_name = {name: (kind, inputs, role) for name, kind, inputs, role in gates}

    # ----- check: the patch computes the RTL's next state, from random states of the new flops
    new_q = {name: rng.integers(0, 2, N).astype(bool) for name, _, _, _ in FLOPS}
    value_of = {}

    def evaluate(source):
        if source not in value_of:
            if source.startswith("q:"):
                bits = pack(~new_q[source[2:]])
            elif source.startswith("g:"):
                kind, inputs, _ = gate_by_name[source[2:]]
                bits = FUNCTIONS[kind]([evaluate(i) for i in inputs])
            elif source in ("@0", "@1"):
                bits = np.zeros(WORDS, np.uint64) if source == "@0" else ~np.zeros(WORDS, np.uint64)
            else:
                bits = values[resolved[source][0]]
            value_of[source] = bits
        return value_of[source]

    flags = [terms[f"p{p}.flag"] for p in range(PARTS)]
    read_saturated = flags[0] | flags[1] | flags[2] | flags[3]
    beat = pack(terms["int16"] & (read_saturated | new_q["low"]))
    status4, enable4 = new_q["status4"], new_q["enable4"]
    nrst = terms["nrst"]
    expected = {
        "so_rs": pack(read_saturated), "so_beat_w": beat, "so_beat_c": beat, "so_beat_e": beat,
        "so_evt": pack(terms["pop"] & np.any([new_q[f"slot{s}"] & terms[f"rslot{s}"] for s in range(SLOTS)], axis=0)),
        "cr_sd": pack(nrst & ((status4 & ~(terms["clear_enable"] & terms["wdata4"])) | new_q["event"])),
        "cr_ed": pack(nrst & np.where(terms["enable_write"], terms["wdata4"], enable4)),
        "cr_irq": values[resolved["d:u_ctrl_regs.irq_q"][0]] | pack(nrst & status4 & enable4),
        "cr_r4": values[resolved["d:u_ctrl_regs.rdata_q[4]"][0]]
        | pack(terms["read_access"] & ((terms["sel_st"] & status4) | (terms["sel_en"] & enable4))),
        "cr_r17": values[resolved["d:u_ctrl_regs.rdata_q[17]"][0]] | pack(terms["read_access"] & terms["sel_cap"]),
    }
    misses = [name for name, bits in expected.items() if not np.array_equal(evaluate("g:" + name), bits)]
    for p in range(PARTS):
        if not np.array_equal(evaluate(f"t:p{p}.ovf_or_sat") & evaluate(f"g:p{p}_x"), pack(flags[p])):
            misses.append(f"part {p} flag")
    if misses:
        raise SystemExit("eco1_patch: the patch differs from the RTL at " + ", ".join(misses))
    saturating = sum(int(f.sum()) for f in flags)
    report.append(f"check: the patch equals the RTL's next state of every new register and rewired pin on {N} random "
                  f"states ({saturating} of {PARTS * N} parts saturated)")

    # ----- the spares
    free = collections.defaultdict(set)
    for name, master in def_masters.items():
        if name.startswith("spare_") and not master.startswith("TIE"):
            free[master.split("_ASAP7")[0]].add(name)
    placed = {}

    def near(kind_masters, point):
        best = None
        for master in kind_masters:
            for spare in free.get(master, ()):
                key = (round(distance(locations[spare], point), 1), spare)
                if best is None or key < best[0]:
                    best = (key, spare, master)
        return best

    # new flops: the free spare flop nearest the registers they join (the low flag first, beside low_q)
    flop_point = {}
    for name, _, like, _ in FLOPS:
        group = like.split("[")[0] if "slot_q" not in like else like.rsplit("[", 1)[0]
        points = [loc for inst, loc in locations.items() if inst.startswith(group) and inst in state.flop_qn]
        flop_point[name] = centroid(points)
    for name, _, _, _ in FLOPS:
        _, spare, master = near(["SDFHx1"], flop_point[name])
        free[master].remove(spare)
        placed["q:" + name] = spare

    # each flop's clock: the leaf net, among those of the registers it joins, whose driver is nearest
    flop_clock = {}
    for name, _, like, _ in FLOPS:
        group = like.split("[")[0] if "slot_q" not in like else like.rsplit("[", 1)[0]
        leaves = {netlist.insts[inst]["CLK"] for inst in state.flop_qn if inst.startswith(group)}
        if "slot_q" not in like and "low_q" not in like:
            # ungated clk: any leaf of the clk tree
            leaves = {pins["CLK"] for inst, pins in netlist.insts.items()
                      if inst in state.flop_qn and re.fullmatch(r"clknet_leaf_\d+_clk", pins.get("CLK", ""))}
        here = locations[placed["q:" + name]]
        flop_clock[name] = min(sorted(leaves), key=lambda net: distance(driver_at.get(net) or (1e9, 1e9), here))

    # slot flags on the west side of the slot registers take the western copy of beat_saturated
    # a first share of the slot flags among the copies of beat_saturated, from west to east
    slot_order = sorted(range(SLOTS), key=lambda s: (locations[placed[f"q:slot{s}"]][0], s))
    flop_d = {}
    for name, d, _, _ in FLOPS:
        if d == "g:so_beat_*":
            rank = slot_order.index(int(name[4:]))
            d = "g:" + ("so_beat_w", "so_beat_c", "so_beat_e")[min(2, rank * 3 // SLOTS)]
        flop_d[name] = d

    fanout = collections.defaultdict(list)
    for name, kind, inputs, _ in gates:
        for source in inputs:
            if source.startswith(("g:", "q:")):
                fanout[source].append("g:" + name)
    for name, d in flop_d.items():
        fanout[d].append("q:" + name)
    rewire_at = {"g:" + gate: locations.get(state.instance(reg)) for reg, _, gate in REWIRES}

    def anchor(name):
        kind, inputs, _ = gate_by_name[name]
        points = []
        for source in inputs:
            if source in placed:
                points.append(locations[placed[source]])
            elif source[:2] in ("t:", "n:", "d:"):
                points.append(min((driver_at.get(net) for net in resolved[source] if driver_at.get(net)),
                                  key=lambda point: distance(point, centroid(points) or point), default=None))
        for sink in fanout.get("g:" + name, []):
            if sink in placed:
                points.append(locations[placed[sink]])
        if "g:" + name in rewire_at:
            points.append(rewire_at["g:" + name])
        return centroid(points)

    choice = {}
    # the path from the clamp into the slot flags first, then the gates that take the shift's bits, then
    # the rest of each part's late gates, then the early terms from their consumers back, then the rest
    # each part's late gates together, then the early terms from their consumers back
    first = [f"p{p}_{x}" for p in range(PARTS) for x in ("x", "u", "c", "j", "q")]
    second = []
    early = [f"p{p}_{x}" for x in ("vn", "lc3", "dn", "sz", "nd", "lo7", "z036", "z45", "o03", "z01", "z23")
             for p in range(PARTS)]
    final = [name for name, _, _, _ in gates if name.startswith("so_") and not name.startswith("so_t") and name != "so_u"
             and name != "so_evt"]
    order = final + first + second + early
    order += [name for name, _, _, _ in gates if name not in order]
    for name in order:
        point = anchor(name)
        if point is None:
            raise SystemExit(f"eco1_patch: {name} has nothing placed to go by")
        kind = gate_by_name[name][0]
        best = None
        for master, pin_map, ties in REALIZE[kind]:
            for spare in free.get(master, ()):
                if name in PINNED and spare != PINNED[name]:
                    continue
                # a four-input gate taken for a two-input one costs as 15 um, to keep it for the terms that need it
                key = (round(distance(locations[spare], point) + (15.0 if master != NATURAL[kind] else 0.0), 1), spare)
                if best is None or key < best[0]:
                    best = (key, spare, master, pin_map, ties)
        if best is None:
            raise SystemExit(f"eco1_patch: no free spare for {name} ({kind})")
        _, spare, master, pin_map, ties = best
        free[master].remove(spare)
        placed["g:" + name] = spare
        choice[name] = (spare, master, pin_map, ties, point)

    # improvement: moves and swaps of gates between compatible spares, judged by a rough timing model of
    # the patch at SS (a fixed seed, so that the patch is reproducible). The taps' arrival and the slack
    # of the layout's own paths through them are the INT16 layout's, read once from its timing (ps).
    # a spare's delay (ps) and the delay its output wire adds (ps/um) at SS, and the capacitance that a tap
    # adds to a net (fF/um of wire, and a pin)
    INTRINSIC = {"NAND2": 30.0, "NOR2": 35.0, "AND2": 45.0, "AO22": 45.0, "AOI22": 40.0, "OAI22": 40.0, "INV": 20.0}
    SLOPE = {"NAND2": 1.2, "NOR2": 1.5, "AND2": 1.2, "AO22": 1.2, "AOI22": 1.6, "OAI22": 1.6, "INV": 0.7}
    WIRE_FF = 0.2
    PIN_FF = 0.6
    REQUIRED = 1280.0

    order_topo = []
    seen = set()

    def visit(name):
        if name in seen:
            return
        seen.add(name)
        for source in gate_by_name[name][1]:
            if source.startswith("g:"):
                visit(source[2:])
        order_topo.append(name)
    for name in choice:
        visit(name)
    rewire_names = {gate[2:] for gate in rewire_at}
    where = {name: locations[choice[name][0]] for name in choice}
    flop_users = collections.defaultdict(list)
    for name, (_, inputs, _) in gate_by_name.items():
        for source in inputs:
            if source.startswith("q:"):
                flop_users[source[2:]].append(name)
    slot_flops = [name for name, d, _, _ in FLOPS if d == "g:so_beat_*"]

    def beat_copies():
        # each slot flag takes the nearest copy of beat_saturated
        return {name: min(("so_beat_w", "so_beat_c", "so_beat_e"),
                          key=lambda copy: (distance(where[copy], locations[placed["q:" + name]]), copy))
                for name in slot_flops}

    def timing_cost():
        worst_end = [0.0]
        arrival = {}
        flop_ins = {}
        copies = beat_copies()
        for name, d in flop_d.items():
            gate = copies[name] if name in copies else d[2:]
            flop_ins.setdefault(gate, []).append(locations[placed["q:" + name]])
        cost = 0.0
        tap_extent = collections.defaultdict(float)
        for name in order_topo:
            here = where[name]
            worst = 0.0
            for source in gate_by_name[name][1]:
                if source.startswith("g:"):
                    t = arrival[source[2:]]
                elif source.startswith("q:"):
                    t = 400.0 + 1.2 * distance(locations[placed[source]], here)
                elif source[:2] in ("t:", "n:", "d:"):
                    net = tap_net(source, here)
                    point = driver_at.get(net)
                    length = distance(point, here) if point else 0.0
                    tap_extent[net] = max(tap_extent[net], length)
                    at, _, slope = tap_table[net]
                    t = at + slope * (PIN_FF + WIRE_FF * length)
                else:
                    t = 0.0
                worst = max(worst, t)
            kind = gate_by_name[name][0]
            sinks = [where[g_[2:]] for g_ in fanout.get("g:" + name, []) if g_.startswith("g:")]
            sinks += flop_ins.get(name, [])
            span = (max(p_[0] for p_ in sinks + [here]) - min(p_[0] for p_ in sinks + [here])
                    + max(p_[1] for p_ in sinks + [here]) - min(p_[1] for p_ in sinks + [here])) if sinks else 0.0
            arrival[name] = worst + INTRINSIC[kind] + SLOPE[kind] * span
            # an x1 spare's slew passes the limit at SS beyond about 45 um of wire
            cost += max(0.0, span - 45.0) * 30.0
            for point in flop_ins.get(name, []):
                end = arrival[name]
                worst_end[0] = max(worst_end[0], end)
                cost += max(0.0, end - REQUIRED) * 20.0 + end * 0.01
            if name in rewire_names:
                cost += max(0.0, arrival[name] - REQUIRED) * 20.0
            cost += 0.02 * span
            if choice[name][1] != NATURAL[kind]:
                cost += 3.0
        # the new flops drive their fan-out from QN alone
        for flop, users in flop_users.items():
            points = [locations[placed["q:" + flop]]] + [where[user] for user in users]
            span = (max(p_[0] for p_ in points) - min(p_[0] for p_ in points)
                    + max(p_[1] for p_ in points) - min(p_[1] for p_ in points))
            cost += max(0.0, span - 45.0) * 30.0
        # a tap slows the layout's own paths through the net by the load it adds
        for net, length in tap_extent.items():
            _, slack, slope = tap_table[net]
            # the damage is held well inside the slack, since the nets also feed the patch's own late terms
            allowed = min(slack - 100.0, 30.0)
            cost += max(0.0, slope * (PIN_FF + WIRE_FF * length) - allowed) * 20.0 + 0.05 * length
        # the latest end counts on its own as well
        return cost + 200.0 * max(0.0, worst_end[0] - REQUIRED)

    def tap_net(source, here):
        return min(resolved[source], key=lambda net: (distance(driver_at.get(net) or (1e9, 1e9), here), net))

    kinds_of = {name: [master for master, _, _ in REALIZE[gate_by_name[name][0]]] for name in choice}
    free_by_master = {master: sorted(spares) for master, spares in free.items()}
    owner = {choice[name][0]: name for name in choice}
    anneal_rng = np.random.default_rng(args.seed)
    names = sorted(name for name in choice if name not in PINNED)
    current = timing_cost()
    start_cost = current
    temperature = 50.0
    for step in range(args.steps):
        name = names[anneal_rng.integers(len(names))]
        master = kinds_of[name][anneal_rng.integers(len(kinds_of[name]))]
        pool = list(free_by_master.get(master, [])) + [sp for sp, nm in owner.items()
                                                        if def_masters[sp].startswith(master) and nm != name]
        pool = [sp for sp in pool if distance(locations[sp], where[name]) <= 45.0]
        if not pool:
            continue
        target = pool[anneal_rng.integers(len(pool))]
        other = owner.get(target)
        if other is not None and (other in PINNED or choice[name][1] not in kinds_of[other]):
            continue
        old_spare = choice[name][0]
        where[name] = locations[target]
        if other:
            where[other] = locations[old_spare]
        trial = timing_cost()
        delta = trial - current
        if delta <= 0 or anneal_rng.random() < math.exp(-delta / temperature):
            current = trial

            def realise(gate, spare):
                m = def_masters[spare].split("_ASAP7")[0]
                pin_map, ties = next((pm, ti) for mm, pm, ti in REALIZE[gate_by_name[gate][0]] if mm == m)
                return (spare, m, pin_map, ties, choice[gate][4])
            if other:
                choice[other] = realise(other, old_spare)
                owner[old_spare] = other
            else:
                free_by_master[choice[name][1]].append(old_spare)
                del owner[old_spare]
                free_by_master[master].remove(target)
            choice[name] = realise(name, target)
            owner[target] = name
        else:
            where[name] = locations[old_spare]
            if other:
                where[other] = locations[target]
        temperature = max(0.5, temperature * 0.9996)
    report.append(f"timing-model cost of the placement: {start_cost:.0f} greedy, {current:.0f} improved")
    for name, gate in beat_copies().items():
        flop_d[name] = "g:" + gate
    fanout = collections.defaultdict(list)
    for name, kind, inputs, _ in gates:
        for source in inputs:
            if source.startswith(("g:", "q:")):
                fanout[source].append("g:" + name)
    for name, d in flop_d.items():
        fanout[d].append("q:" + name)

    def net_of(source, spare):
        cluster = "_".join(spare.split("_")[:2])
        if source.startswith("g:"):
            return f"eco1_{source[2:]}"
        if source.startswith("q:"):
            return f"eco1_{source[2:]}_qn"
        if source == "@0":
            return f"{cluster}_low"
        if source == "@1":
            return f"{cluster}_high"
        point = locations[spare]
        return min(resolved[source], key=lambda net: (distance(driver_at.get(net) or (1e9, 1e9), point), net))

    # ----- scan: each new flop joins a clk chain ahead of the chain's flop nearest to it, keeping the clk
    # chains within two flops of each other
    chains = trace_chains(netlist, functions)
    lengths = {chain: len(links) for chain, links in chains.items()}
    clk_chains = [chain for chain in chains if chain != 15]
    scan = []
    for name, _, _, _ in FLOPS:
        here = locations[placed["q:" + name]]
        best = None
        for chain in clk_chains:
            grown = dict(lengths)
            grown[chain] += 1
            if max(grown[c] for c in clk_chains) - min(grown[c] for c in clk_chains) > 2:
                continue
            for index, (flop, si_net) in enumerate(chains[chain]):
                if index == 0 or flop.startswith("spare_"):
                    continue
                # a link on the flop's own clock leaf first, so that the shift path's hold is as the chain's
                same_leaf = netlist.insts[flop].get("CLK") == flop_clock[name]
                key = (not same_leaf, round(distance(locations[flop], here), 1), chain, flop)
                if best is None or key < best[0]:
                    best = (key, chain, index, flop, si_net)
        _, chain, index, flop, si_net = best
        lengths[chain] += 1
        se_net = netlist.insts[flop]["SE"]
        spare = placed["q:" + name]
        chains[chain].insert(index, (spare, si_net))
        chains[chain][index + 1] = (flop, f"eco1_{name}_qn")
        scan.append((name, spare, se_net, si_net, flop, chain, distance(locations[flop], here)))
    report.append("clk chains after the ECO hold " + ", ".join(str(lengths[c]) for c in clk_chains) + " flops")

    # ----- the patch
    out = [
        "# The INT16 ECO1 patch (SATURATED) on the spare cells of the INT16 layout of release 1.2.",
        "# Generated by scripts/eco1_patch.py from build/int16/flow/final.v and final.def; do not edit.",
        "# eco1_gate SPARE {PIN NET} ...: the spare's pins leave its cluster's tie net for these nets",
        "# eco1_flop SPARE {PIN NET} ...: a spare flip-flop on a leaf of the clock of the registers it joins",
        "# eco1_rewire INSTANCE PIN NET: an existing register's pin moves to a patch net",
        "# eco1_scan SPARE SE_NET SI_NET NEXT: the flop takes NEXT's place in its chain, and NEXT follows it",
        "",
    ]
    reaches = []
    for name, kind, inputs, role in gates:
        spare, master, pin_map, ties, point = choice[name]
        pins = [f"{{{pin} {net_of(inputs[index], spare)}}}" for pin, index in pin_map.items()]
        pins += [f"{{{pin} {net_of(tie, spare)}}}" for pin, tie in ties.items()]
        pins.append(f"{{Y eco1_{name}}}")
        reach = distance(locations[spare], point)
        reaches.append((reach, name, spare))
        out.append(f"# {name}: {kind}, {role}; {reach:.1f} um from the mean of what it connects")
        out.append(f"eco1_gate {spare} " + " ".join(pins))
    out.append("")
    for name, _, like, rtl in FLOPS:
        spare = placed["q:" + name]
        out.append(f"# {rtl}: joins {like.split('[')[0] if 'slot_q' not in like else like.rsplit('[', 1)[0]}, "
                   f"{distance(locations[spare], flop_point[name]):.1f} um from their centre")
        out.append(f"eco1_flop {spare} {{CLK {flop_clock[name]}}} {{D eco1_{flop_d[name][2:]}}} {{QN eco1_{name}_qn}}")
    out.append("")
    for reg, pin, gate in REWIRES:
        out.append(f"eco1_rewire {{{state.instance(reg)}}} {pin} eco1_{gate}")
    out.append("")
    for name, spare, se_net, si_net, flop, chain, reach in scan:
        out.append(f"# {name} into chain {chain} ahead of {flop}, {reach:.1f} um away")
        out.append(f"eco1_scan {spare} {{{se_net}}} {{{si_net}}} {{{flop}}}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")

    counts = collections.Counter(choice[name][1] for name in choice)
    report.append(f"gates: {len(choice)} spares ({', '.join(f'{k} {v}' for k, v in sorted(counts.items()))}); "
                  f"flip-flops: {len(FLOPS)}")
    reaches.sort()
    report.append(f"distance of a gate from the mean of what it connects: median {reaches[len(reaches) // 2][0]:.1f} um, "
                  f"largest {reaches[-1][0]:.1f} um ({reaches[-1][1]} on {reaches[-1][2]})")
    for line in report:
        print(line)
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
