#!/usr/bin/env python3
import argparse
import re
import sys

KEYWORDS = {"module", "macromodule", "primitive"}
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?")


class CheckError(Exception):
    pass


def more(names):
    return f" or {len(names) - 1} other masters" if len(names) > 1 else ""


def read_lefs(paths):
    """Masters and sites of the LEFs, each as {name: (width, height, class)} in microns."""
    masters = {}
    sites = {}
    for path in paths:
        kind = name = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if line.startswith("MACRO ") or (line.startswith("SITE ") and ";" not in line):
                    kind, name = words[0], words[1]
                    (masters if kind == "MACRO" else sites)[name] = [0.0, 0.0, ""]
                elif name and words[0] == "END" and words[1:2] == [name]:
                    kind = name = None
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    entry = (masters if kind == "MACRO" else sites)[name]
                    entry[0], entry[1] = float(words[1]), float(words[3])
                elif name and kind == "MACRO" and words[0] == "CLASS" and not masters[name][2]:
                    masters[name][2] = " ".join(words[1:]).rstrip(" ;")
    return masters, sites


def read_scan_mapping(settings):
    """The flop-to-scan-twin substitution that the flow applies before the core is sized."""
    with open(settings) as source:
        text = source.read()
    values = {}
    for key in ("scan_flop_pattern", "scan_twin"):
        match = re.search(r"^set\s+%s\s+\{([^}]*)\}" % key, text, re.M)
        if not match:
            raise CheckError(f"{settings} sets no {key}")
        values[key] = match.group(1)
    return re.compile(values["scan_flop_pattern"]), values["scan_twin"]


def read_def(path):
    units = None
    rows = []
    components = []
    section = None
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                rows.append(ROW.match(line))
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                break
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    components.append((match.group(1), match.group(2)))
    if units is None:
        raise CheckError(f"{path} gives no units")
    if not rows or None in rows:
        raise CheckError(f"{path} has no rows, or a row that cannot be read")
    if not components:
        raise CheckError(f"{path} has no components")
    return units, rows, components


def core_box(rows, units, sites):
    """Bounding box of the rows in microns, which is how the database defines the core."""
    boxes = []
    for row in rows:
        site, x, y, across, up = row.group(1), int(row.group(2)), int(row.group(3)), int(row.group(4)), int(row.group(5))
        step_x, step_y = int(row.group(6) or 0), int(row.group(7) or 0)
        if site not in sites:
            raise CheckError(f"site {site} is in no LEF")
        width, height = sites[site][0] * units, sites[site][1] * units
        boxes.append((x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height))
    x_low = min(box[0] for box in boxes)
    y_low = min(box[1] for box in boxes)
    x_high = max(box[2] for box in boxes)
    y_high = max(box[3] for box in boxes)
    return (x_high - x_low) / units, (y_high - y_low) / units


INSTANCE_NAME = re.compile(r"^\s*[A-Za-z][A-Za-z0-9_]*\s+(\S+)\s*\(")
# cells that layout adds, by the prefix of their names
ADDED_KINDS = (("clkbuf", "clock tree"), ("lite_clk_delay", "clock tree"), ("sram_clk", "clock tree"),
               ("hold", "hold buffers"), ("input", "port buffers"), ("output", "port buffers"),
               ("rebuffer", "repair buffers"), ("load", "repair buffers"), ("split", "repair buffers"),
               ("remap", "rebuilt logic"))


def netlist_area(path, masters, flop_pattern, twin, instances=None):
    """Standard-cell area and count of a netlist, flops taken as their scan twins; with a dict as
    instances, also each cell's master by its name."""
    area = 0.0
    cells = 0
    unknown = set()
    with open(path) as source:
        for line in source:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            name = flop_pattern.sub(twin, match.group(1), count=1)
            if instances is not None and name in masters:
                instances[INSTANCE_NAME.match(line).group(1).lstrip("\\")] = name
            if name not in masters:
                unknown.add(name)
                continue
            width, height, kind = masters[name]
            if kind.startswith("BLOCK"):
                continue
            area += width * height
            cells += 1
    if unknown:
        raise CheckError(f"no LEF defines {sorted(unknown)[0]}{more(unknown)}, used in {path}")
    if not cells:
        raise CheckError(f"no standard cells in {path}")
    return area, cells


def main():
    parser = argparse.ArgumentParser(description="Holds the utilization of the scan-inserted netlist in the layout's core to its bounds.")
    parser.add_argument("def_file")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--bounds", nargs=2, type=float, required=True, metavar=("LOW", "HIGH"),
                        help="utilization bounds, percent")
    arguments = parser.parse_args()
    low, high = arguments.bounds

    try:
        masters, sites = read_lefs(arguments.lef)
        flop_pattern, twin = read_scan_mapping(arguments.settings)
        units, rows, components = read_def(arguments.def_file)
        core_width, core_height = core_box(rows, units, sites)
        macro_area = 0.0
        placed_area = 0.0
        placed = 0
        spares = {"spare": [0, 0.0], "tie": [0, 0.0]}
        unknown = sorted({master for _, master in components if master not in masters})
        if unknown:
            raise CheckError(f"no LEF defines {unknown[0]}{more(unknown)}, used in the DEF")
        for name, master in components:
            width, height, kind = masters[master]
            if kind.startswith("BLOCK"):
                macro_area += width * height
            elif name.startswith("spare_"):
                entry = spares["tie" if kind.startswith("CORE TIE") else "spare"]
                entry[0] += 1
                entry[1] += width * height
            elif kind == "CORE" or kind.startswith("CORE TIE"):
                placed_area += width * height
                placed += 1
        instances = {}
        netlist, cells = netlist_area(arguments.netlist, masters, flop_pattern, twin, instances)
    except (CheckError, OSError) as error:
        print(f"utilization: FAIL, {error}")
        return 1

    free_area = core_width * core_height - macro_area
    if free_area <= 0:
        print(f"utilization: FAIL, the macros fill the {core_width:.3f} x {core_height:.3f} um core")
        return 1
    utilization = 100.0 * netlist / free_area
    print(f"utilization: core {core_width:.3f} x {core_height:.3f} um, macros {macro_area:.1f} um2, "
          f"{free_area:.1f} um2 free")
    print(f"utilization: netlist {cells} cells, {netlist:.1f} um2 with flops as scan flops, {utilization:.2f}%")
    print(f"utilization: as placed {placed} cells, {placed_area:.1f} um2 without spares, fill, decap and taps, "
          f"{100.0 * placed_area / free_area:.2f}%")
    print(f"utilization: spares {spares['spare'][0]} cells of {spares['spare'][1]:.1f} um2 "
          f"({100.0 * spares['spare'][1] / free_area:.2f}%), their tie cells {spares['tie'][0]} of {spares['tie'][1]:.1f} um2 "
          f"({100.0 * spares['tie'][1] / free_area:.2f}%)")
    # the rise from the netlist to the layout: cells of the netlist resized, cells that layout added by
    # kind, and cells of the netlist that repair removed
    resized = 0.0
    resized_count = 0
    added = {}
    kept = set()
    for name, master in components:
        width, height, kind = masters[master]
        if not (kind == "CORE" or kind.startswith("CORE TIE")) or name.startswith("spare_"):
            continue
        plain = name.replace("\\", "")
        if plain in instances:
            kept.add(plain)
            before = masters[instances[plain]]
            if instances[plain] != master:
                resized += width * height - before[0] * before[1]
                resized_count += 1
            continue
        group = next((label for prefix, label in ADDED_KINDS if plain.startswith(prefix)), "other added cells")
        entry = added.setdefault(group, [0, 0.0])
        entry[0] += 1
        entry[1] += width * height
    removed = [masters[master] for name, master in instances.items() if name not in kept and not masters[master][2].startswith("BLOCK")]
    removed_area = sum(width * height for width, height, _ in removed)
    print(f"utilization: as placed minus netlist {placed_area - netlist:+.1f} um2 ({100.0 * (placed_area - netlist) / free_area:+.2f} points): "
          f"{resized_count} cells resized {resized:+.1f} um2, "
          + ", ".join(f"{label} {count} cells {area:+.1f} um2" for label, (count, area) in sorted(added.items()))
          + f", {len(removed)} netlist cells removed {-removed_area:+.1f} um2")
    if not low <= utilization <= high:
        print(f"utilization: FAIL, {utilization:.2f}% is outside {low:g} to {high:g}%")
        return 1
    print(f"utilization: PASS, {utilization:.2f}% within {low:g} to {high:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
