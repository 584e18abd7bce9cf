#!/usr/bin/env python3
import argparse
import os
import random
import sys

from gatelevel import port_connections, read_netlist, simulate, write_cell_models

CHAINS = 16
COMPARED_BITS = 64
HALF_PERIOD_NS = 5


def trace_chains(ports, instances, aliases):
    """Follows each chain from scan_in[i] through scan flops, buffers and inverters to scan_out[i]."""
    # spare cells drive nothing, so cells without an output net are passed over
    loads = {}
    for cell, name, pins in instances:
        if cell.startswith("SDF") and pins.get("SI") and pins.get("QN"):
            loads.setdefault(pins["SI"], []).append(("flop", name, pins["QN"]))
        elif cell.startswith(("BUF", "HB")) and pins.get("A") and pins.get("Y"):
            loads.setdefault(pins["A"], []).append(("buffer", name, pins["Y"]))
        elif cell.startswith(("INV", "CKINV")) and pins.get("A") and pins.get("Y"):
            loads.setdefault(pins["A"], []).append(("inverter", name, pins["Y"]))
    outputs = {aliases.get(f"scan_out[{chain}]", f"scan_out[{chain}]"): chain for chain in range(CHAINS)}

    chains = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops = []
        parity = 0
        while True:
            # the next flop's scan input or the scan output, behind any buffers and inverters
            reached = []
            pending = [(net, 0)]
            while pending:
                here, inverted = pending.pop()
                if here in outputs:
                    reached.append(("output", outputs[here], here, inverted))
                for kind, name, out in loads.get(here, []):
                    if kind == "flop":
                        reached.append((kind, name, out, inverted))
                    else:
                        pending.append((out, inverted ^ (kind == "inverter")))
            if len(reached) != 1:
                raise SystemExit(f"scan chain {chain}: after {len(flops)} flops the net {net} reaches {len(reached)} "
                                 f"scan inputs or outputs, not one")
            kind, name, net, inverted = reached[0]
            parity ^= inverted
            if kind == "output":
                if name != chain:
                    raise SystemExit(f"scan chain {chain} ends at scan_out[{name}]")
                break
            flops.append(name)
            parity ^= 1
            if len(flops) > len(instances):
                raise SystemExit(f"scan chain {chain} loops")
        if not flops:
            raise SystemExit(f"scan chain {chain} holds no flop")
        chains.append((flops, parity))
    return chains


def write_bench(path, ports, chains, seed):
    cycles = max(len(flops) for flops, parity in chains) + COMPARED_BITS
    generator = random.Random(seed)
    patterns = ["".join(generator.choice("01") for bit in range(cycles + 1)) for chain in chains]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  reg clk = 0;", "  reg [15:0] scan_in = 0;",
             "  wire [15:0] scan_out;", "  integer cycle;", "  integer errors = 0;"]
    for chain, (flops, parity) in enumerate(chains):
        lines.append(f"  localparam [{cycles}:0] PATTERN_{chain} = {cycles + 1}'b{patterns[chain][::-1]};")
        lines.append(f"  integer errors_{chain} = 0;")
    driven = {"clk": "clk", "lite_clk": "clk", "scan_in": "scan_in", "scan_out": "scan_out",
              "scan_en": "1'b1", "rst_n": "1'b1", "lite_rst_n": "1'b1"}
    connections = port_connections(ports, driven)
    lines.append("  rsp_tile dut (" + ",\n    ".join(connections) + ");")
    lines.append(f"  always #{HALF_PERIOD_NS} clk = ~clk;")
    lines.append("  initial begin")
    for chain in range(len(chains)):
        lines.append(f"    scan_in[{chain}] = PATTERN_{chain}[0];")
    lines.append(f"    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin")
    lines.append("      @(negedge clk);")
    for chain, (flops, parity) in enumerate(chains):
        length = len(flops)
        lines.append(f"      if (cycle >= {length} && scan_out[{chain}] !== (PATTERN_{chain}[cycle - {length}] ^ 1'b{parity})) begin")
        lines.append(f"        errors_{chain} = errors_{chain} + 1;")
        lines.append(f"        if (errors_{chain} <= 3) $display(\"chain {chain}: scan_out %b at cycle %0d\", scan_out[{chain}], cycle);")
        lines.append("      end")
        lines.append(f"      scan_in[{chain}] = PATTERN_{chain}[cycle];")
    lines.append("    end")
    for chain, (flops, parity) in enumerate(chains):
        lines.append(f"    if (errors_{chain} == 0) $display(\"chain {chain} shifts: {len(flops)} flops, "
                     f"{COMPARED_BITS} bits compared\");")
        lines.append(f"    errors = errors + errors_{chain};")
    lines.append("    if (errors == 0) $display(\"SCAN SHIFT PASS\");")
    lines.append("    else $error(\"scan shift: %0d bits wrong\", errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of the routed netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="models of the macros")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    ports, instances, aliases = read_netlist(arguments.netlist)
    chains = trace_chains(ports, instances, aliases)
    os.makedirs(arguments.work, exist_ok=True)
    cells = os.path.join(arguments.work, "cells.v")
    bench = os.path.join(arguments.work, "scan_shift_tb.v")
    write_cell_models(arguments.kit, cells)
    write_bench(bench, ports, chains, arguments.seed)
    code, output = simulate(arguments.simulator, [cells, *arguments.models, arguments.netlist, bench],
                            "scan_shift_tb", arguments.work)
    shifted = [line for line in output.splitlines() if " shifts: " in line]
    for line in shifted:
        print(line)
    if code != 0 or "SCAN SHIFT PASS" not in output or len(shifted) != CHAINS:
        print(output[-3000:])
        print(f"scan shift: FAIL ({len(shifted)} of {CHAINS} chains shift, simulator exit {code})")
        return 1
    print(f"scan shift: PASS, {CHAINS} chains at 100 MHz")
    return 0


if __name__ == "__main__":
    sys.exit(main())
