#!/usr/bin/env python3
import argparse
import os
import re
import sys

from gatelevel import port_connections, read_netlist, simulate, write_cell_models

CONTROL_PORT = re.compile(r"(ready|valid|last|resp|^irq)$")
RESET_CYCLES = 16
CHECKED_CYCLES = 64
# clk at 850 MHz and lite_clk at half its rate, rising together (ps)
CLK_HALF_PERIOD = 588
SYNCHRONIZER_CYCLES = 2


def write_bench(path, ports, controls):
    driven = {"clk": "clk", "lite_clk": "lite_clk", "rst_n": "rst_n", "lite_rst_n": "rst_n"}
    for port in controls:
        driven[port] = port
    lines = ["`timescale 1ps/1ps", "module reset_outputs_tb;", "  reg clk = 0;", "  reg lite_clk = 0;",
             "  reg rst_n = 0;", "  integer cycle;", "  integer unknown = 0;"]
    for index, port in enumerate(controls):
        lines.append(f"  integer unknown_{index} = 0;")
        lines.append(f"  integer first_{index} = -1;")
    for port in controls:
        width = ports[port][1]
        lines.append(f"  wire {'[%d:0] ' % (width - 1) if width else ''}{port};")
    lines.append("  rsp_tile dut (" + ",\n    ".join(port_connections(ports, driven)) + ");")
    lines.append(f"  always #{CLK_HALF_PERIOD} clk = ~clk;")
    lines.append(f"  initial begin #{CLK_HALF_PERIOD}; forever #{2 * CLK_HALF_PERIOD} lite_clk = ~lite_clk; end")
    lines.append("  initial begin")
    lines.append(f"    for (cycle = 0; cycle < {RESET_CYCLES + CHECKED_CYCLES}; cycle = cycle + 1) begin")
    lines.append("      @(negedge clk);")
    lines.append(f"      if (cycle == {RESET_CYCLES}) rst_n = 1;")
    # both synchronizers have taken the reset two cycles of lite_clk after the ports fell
    lines.append(f"      if (cycle >= {2 * SYNCHRONIZER_CYCLES + 1}) begin")
    for index, port in enumerate(controls):
        lines.append(f"        if ((^{port}) === 1'bx) begin")
        lines.append(f"          if (unknown_{index} == 0) first_{index} = cycle;")
        lines.append(f"          unknown_{index} = unknown_{index} + 1;")
        lines.append("        end")
    lines.append("      end")
    lines.append("    end")
    for index, port in enumerate(controls):
        lines.append(f"    if (unknown_{index} > 0) $display(\"{port} unknown in %0d cycles from cycle %0d\", "
                     f"unknown_{index}, first_{index});")
        lines.append(f"    unknown = unknown + unknown_{index};")
    lines.append(f"    if (unknown == 0) $display(\"RESET OUTPUTS PASS: {len(controls)} control ports known\");")
    lines.append("    else $error(\"%0d control outputs unknown\", unknown);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the routed netlist through reset.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="models of the macros")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    ports, instances, aliases = read_netlist(arguments.netlist)
    controls = sorted(port for port, (direction, width) in ports.items()
                      if direction == "output" and CONTROL_PORT.search(port))
    if not controls:
        print("reset outputs: FAIL, no control output found")
        return 1
    os.makedirs(arguments.work, exist_ok=True)
    cells = os.path.join(arguments.work, "cells.v")
    bench = os.path.join(arguments.work, "reset_outputs_tb.v")
    write_cell_models(arguments.kit, cells)
    write_bench(bench, ports, controls)
    code, output = simulate(arguments.simulator, [cells, *arguments.models, arguments.netlist, bench],
                            "reset_outputs_tb", arguments.work)
    unknown = [line for line in output.splitlines() if " unknown in " in line]
    for line in unknown:
        print(line)
    if code != 0 or "RESET OUTPUTS PASS" not in output:
        if not unknown:
            print(output[-2000:])
        print(f"reset outputs: FAIL (simulator exit {code})")
        return 1
    print(f"reset outputs: PASS, {' '.join(controls)} known from reset on")
    return 0


if __name__ == "__main__":
    sys.exit(main())
