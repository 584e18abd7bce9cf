#!/usr/bin/env python3
"""Split a sign-off power figure into standard cells, SRAM Liberty power and the per-macro estimate."""
import argparse
import csv
import json
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run folder, holding report.json and power/instances.tsv")
    parser.add_argument("--limits", default="signoff/rsp_tile.limits.toml")
    args = parser.parse_args()
    run = Path(args.run)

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
    with open(run / "power" / "instances.tsv") as source:
        for row in csv.DictReader(source, delimiter="\t"):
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
    print("power split: PASS")


if __name__ == "__main__":
    main()
