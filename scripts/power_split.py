#!/usr/bin/env python3
"""Split a sign-off power figure into standard cells, SRAM Liberty power and the per-macro estimate,
then split the instance power of the workload by unit."""
import argparse
import csv
import json
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

UNITS = ["elements", "crossbar", "address generator", "twiddle unit", "streams",
         "sequencer and registers", "clock tree", "macros", "spare cells", "unassigned"]

# first match wins
MODULE_UNITS = [
    (r"u_element_array\.", "elements"),
    (r"(u_bank_xbar|g_group\[\d+\]\.g_bank\[\d+\]\.u_sample_bank|g_twiddle\[\d+\]\.u_twiddle_bank"
     r"|g_coef\[\d+\]\.u_coef_bank)\.", "crossbar"),
    (r"u_addr_gen\.", "address generator"),
    (r"u_twiddle_unit\.", "twiddle unit"),
    (r"(u_stream_in|u_stream_out)\.", "streams"),
    (r"(u_sequencer|u_ctrl_regs|u_lite_slave|u_sync_rst|u_sync_lite_rst)\.", "sequencer and registers"),
    (r"(core_rst_q|core_reset_delay_q)\$", "sequencer and registers"),
    (r"spare_\d+_", "spare cells"),
]
CLOCK_TREE = re.compile(r"(clkbuf|clkload|sram_clk|lite_clk_delay)")
OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "H", "L", "rd_out"}
STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
SIGNAL = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+")


def module_unit(name):
    for pattern, unit in MODULE_UNITS:
        if re.match(pattern, name):
            return unit
    return None


def read_netlist(path):
    """Driver and load instances of every net of a flat netlist, with the pins' directions by name."""
    drivers = {}
    loads = {}
    outputs = {}
    inputs = {}
    statements = path.read_text().split(";")
    for statement in statements:
        text = statement.strip()
        if not text or text.startswith(("module ", "input ", "output ", "inout ", "wire ")) or text == "endmodule":
            continue
        if text.startswith("endmodule"):
            text = text[len("endmodule"):].strip()
            if not text:
                continue
        match = STATEMENT.fullmatch(text)
        if not match or match.group(1) in ("assign", "reg", "module"):
            sys.exit(f"power split: FAIL, cannot read the netlist statement '{text[:80]}' in {path}")
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        output_nets = []
        input_nets = []
        for pin, expression in CONNECTION.findall(body):
            nets = [net.lstrip("\\").replace(" ", "") for net in SIGNAL.findall(expression)
                    if "'" not in net]
            if pin in OUTPUT_PINS:
                output_nets += nets
            else:
                input_nets += nets
        if not output_nets and not input_nets and not name.startswith("spare_"):
            sys.exit(f"power split: FAIL, instance {name} ({cell}) has no connection in {path}")
        outputs[name] = output_nets
        inputs[name] = input_nets
        for net in output_nets:
            drivers.setdefault(net, []).append(name)
        for net in input_nets:
            loads.setdefault(net, []).append(name)
    return drivers, loads, outputs, inputs


def attribute(homes, pending, drivers, loads, outputs, inputs):
    """Give each pending cell the unit of the nearest cells it drives, else of the nearest driving it."""
    unit_order = {unit: index for index, unit in enumerate(UNITS)}

    def vote(neighbours):
        count = Counter(homes[cell] for cell in neighbours if cell in homes)
        if not count:
            return None
        return min(count, key=lambda unit: (-count[unit], unit_order[unit]))

    for side in ("loads", "drivers"):
        while pending:
            found = {}
            for cell in pending:
                if side == "loads":
                    neighbours = [load for net in outputs[cell] for load in loads.get(net, [])]
                else:
                    neighbours = [driver for net in inputs[cell] for driver in drivers.get(net, [])]
                unit = vote(neighbours)
                if unit:
                    found[cell] = unit
            if not found:
                break
            homes.update(found)
            pending -= set(found)
    return pending


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run folder, holding report.json and power/instances.tsv")
    parser.add_argument("--limits", default="signoff/rsp_tile.limits.toml")
    parser.add_argument("--netlist", help="the routed netlist that the run read (default RUN/layout/final.v)")
    args = parser.parse_args()
    run = Path(args.run)
    netlist = Path(args.netlist) if args.netlist else run / "layout" / "final.v"

    for needed in (Path(args.limits), run / "report.json", run / "power" / "instances.tsv"):
        if not needed.is_file():
            sys.exit(f"power split: FAIL, no {needed}")
    macro_mw = tomllib.loads(Path(args.limits).read_text())["power"]["macro_mw"]
    report = json.loads((run / "report.json").read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if key not in figures:
            sys.exit(f"power split: FAIL, {run / 'report.json'} has no figure {key}")

    # instance power as the Liberty models give it
    cells_mw = 0.0
    sram_mw = {}
    sram_count = {}
    rows = []
    with open(run / "power" / "instances.tsv") as source:
        for row in csv.DictReader(source, delimiter="\t"):
            rows.append(row)
            total_mw = float(row["total_w"]) * 1e3
            if row["cell"] in macro_mw:
                sram_mw[row["cell"]] = sram_mw.get(row["cell"], 0.0) + total_mw
                sram_count[row["cell"]] = sram_count.get(row["cell"], 0) + 1
            else:
                cells_mw += total_mw
    if not sram_count:
        sys.exit("power split: FAIL, no SRAM instance in instances.tsv")

    liberty_mw = sum(sram_mw.values())
    estimate_mw = sum(macro_mw[cell] * count for cell, count in sram_count.items())
    total_mw = cells_mw + liberty_mw + estimate_mw
    for cell in sorted(sram_count):
        print(f"power split: {sram_count[cell]} x {cell}, {sram_mw[cell]:.2f} mW from Liberty, "
              f"{macro_mw[cell] * sram_count[cell]:.2f} mW at {macro_mw[cell]} mW each")
    print(f"power split: standard cells {cells_mw:.2f} mW, SRAM Liberty {liberty_mw:.2f} mW, "
          f"SRAM estimate {estimate_mw:.2f} mW, sum {total_mw:.2f} mW")
    print(f"power split: sign-off power_mw {figures['power_mw']:.2f}, macro_power_mw {figures['macro_power_mw']:.2f}")

    # the split must account for sign-off's own figures
    if abs(total_mw - figures["power_mw"]) > 0.05 or abs(liberty_mw + estimate_mw - figures["macro_power_mw"]) > 0.05:
        sys.exit("power split: FAIL, the parts do not add up to sign-off's figures")

    # units
    if not netlist.is_file():
        sys.exit(f"power split: FAIL, no netlist {netlist}")
    drivers, loads, outputs, inputs = read_netlist(netlist)
    units = {}
    homes = {}
    pending = set()
    for row in rows:
        name, cell = row["instance"], row["cell"]
        if name not in outputs:
            continue
        home = module_unit(name)
        if cell.startswith("fakeram"):
            units[name] = "macros"
        elif cell.startswith("ICG") or ("." not in name and CLOCK_TREE.match(name)):
            units[name] = "clock tree"
            home = home or "clock tree"
        elif home:
            units[name] = home
        elif "." not in name:
            pending.add(name)
        # the wrappers drive the macro pins
        if cell.startswith("fakeram"):
            home = "crossbar"
        if home:
            homes[name] = home
    connected = len(pending)
    left = attribute(homes, pending, drivers, loads, outputs, inputs)
    for name in homes:
        units.setdefault(name, homes[name])

    # ICGs count in the clock tree, whichever unit they gate; cells the netlist lacks and that
    # draw nothing are the fillers and taps
    table = {unit: [0, 0.0, 0.0, 0.0, 0.0] for unit in UNITS}
    physical = 0
    missing = 0
    tsv_mw = 0.0
    for row in rows:
        figures_mw = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        tsv_mw += figures_mw[3]
        name = row["instance"]
        if name not in outputs:
            if not any(figures_mw):
                physical += 1
                continue
            missing += 1
        unit = units.get(name, "unassigned")
        if unit == "unassigned" and table[unit][0] < 10:
            print(f"power split: no unit for {name} ({row['cell']}), {figures_mw[3]:.4f} mW")
        table[unit][0] += 1
        for index, value in enumerate(figures_mw):
            table[unit][index + 1] += value
    print(f"power split: units from {netlist}, {connected - len(left)} of {connected} top-level cells "
          f"by connectivity, {physical} fillers and taps at 0 mW left out")
    print(f"power split: {'unit':<24} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8} mW")
    unit_mw = 0.0
    uneven = []
    for unit in UNITS:
        count, internal, switching, leakage, total = table[unit]
        unit_mw += total
        if abs(internal + switching + leakage - total) > 0.01:
            uneven.append(unit)
        print(f"power split: {unit:<24} {count:>6} {internal:>9.3f} {switching:>9.3f} {leakage:>8.3f} {total:>8.3f}")
    print(f"power split: units sum {unit_mw:.3f} mW, instances.tsv {tsv_mw:.3f} mW "
          f"(macros at Liberty power, without the estimate)")
    if abs(unit_mw - tsv_mw) > 0.01:
        sys.exit("power split: FAIL, the units do not add up to the instance power")
    if uneven:
        sys.exit(f"power split: FAIL, internal, switching and leakage do not add up to the total for {', '.join(uneven)}")
    # a powered cell that the netlist lacks means the netlist is not the one the run read
    if missing:
        sys.exit(f"power split: FAIL, {missing} powered cells of instances.tsv are not in {netlist}")
    print("power split: PASS")


if __name__ == "__main__":
    main()
