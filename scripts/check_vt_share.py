#!/usr/bin/env python3
import argparse
import re
import sys

# physical cells and macros carry no logic and are not counted
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|fakeram)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser(description="Holds the share of SLVT cells in a placed DEF to its limit.")
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, percent of cells")
    arguments = parser.parse_args()

    counts = {"L": 0, "SL": 0, "other": 0}
    in_components = False
    with open(arguments.def_file) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line) if in_components else None
            if not match or PHYSICAL.match(match.group(2)):
                continue
            flavour = re.search(r"_ASAP7_75t_(\w+)$", match.group(2))
            counts[flavour.group(1) if flavour and flavour.group(1) in counts else "other"] += 1

    cells = sum(counts.values())
    if cells == 0:
        print(f"vt share: FAIL, no logic cells in {arguments.def_file}")
        return 1
    share = 100.0 * counts["SL"] / cells
    print(f"vt share: {cells} cells, LVT {counts['L']}, SLVT {counts['SL']} ({share:.1f}%), other {counts['other']}")
    if counts["other"]:
        print("vt share: FAIL, cells of another flavour")
        return 1
    if share > arguments.limit:
        print(f"vt share: FAIL, SLVT above {arguments.limit:g}%")
        return 1
    print(f"vt share: PASS, SLVT within {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
