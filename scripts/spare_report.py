#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?")
CLUSTER = re.compile(r"^(spare_\d+)_")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class ReportError(Exception):
    pass


def read_def(path, connections=None):
    """Units, rows and spare cells of a DEF; with a dict as connections, also the pins of spare cells
    that stand on a net, as connections[cell] = set of pins."""
    units = None
    rows = []
    spares = {}
    text = []
    nets = []
    section = None
    nets_seen = False
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                match = ROW.match(line)
                if not match:
                    raise ReportError(f"cannot read the row line {line.strip()!r}")
                rows.append(match)
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
                if connections is None:
                    break
            elif line.startswith("NETS "):
                section = "nets"
                nets_seen = True
            elif line.startswith("END NETS"):
                break
            elif section == "components":
                text.append(line)
            elif section == "nets" and "spare_" in line:
                nets.append(line)
    if units is None or not rows:
        raise ReportError(f"{path} gives no units or no rows")
    if connections is not None:
        if not nets_seen:
            raise ReportError(f"{path} has no NETS section")
        for line in nets:
            for cell, pin in CONNECTION.findall(line.split(" + ")[0]):
                if cell.startswith("spare_"):
                    connections.setdefault(cell, set()).add(pin)
    for entry in "".join(text).split(";"):
        if not entry.strip():
            continue
        match = COMPONENT.search(entry)
        if match is None:
            if "spare_" in entry:
                raise ReportError(f"cannot read the spare component {entry.strip()!r}")
            continue
        name, master, x, y, orient = match.groups()
        if name.startswith("spare_"):
            spares[name] = (master, int(x) / units, int(y) / units, orient)
    return units, rows, spares


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a layout: count, area, reach from the rows, and sites against another layout.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, required=True, help="largest distance (um) from a row to a cluster")
    parser.add_argument("--radius", type=float, default=20.0, help="radius (um) for the spare capacity near a point")
    parser.add_argument("--compare", help="another layout whose spares must stand at the same sites")
    arguments = parser.parse_args()

    try:
        sizes = {}
        outputs = defaultdict(set)
        for path in arguments.lef:
            name = None
            pin = None
            with open(path) as source:
                for line in source:
                    words = line.split()
                    if line.startswith("MACRO "):
                        name = words[1]
                    elif name and words[:1] == ["SIZE"]:
                        sizes[name] = float(words[1]) * float(words[3])
                    elif name and words[:1] == ["PIN"]:
                        pin = words[1]
                    elif name and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                        outputs[name].add(pin)
        connections = {}
        units, rows, spares = read_def(arguments.def_file, connections)
        if not spares:
            raise ReportError(f"{arguments.def_file} holds no spare cells")
        unknown = sorted({master for master, *_ in spares.values() if master not in sizes})
        if unknown:
            raise ReportError(f"no LEF defines {unknown[0]}")
        no_output = sorted({master for master, *_ in spares.values() if not outputs[master]})
        if no_output:
            raise ReportError(f"the LEF gives {no_output[0]} no output pin")
    except (ReportError, OSError) as error:
        print(f"spares: FAIL, {error}")
        return 1

    clusters = defaultdict(list)
    for name, spare in spares.items():
        match = CLUSTER.match(name)
        if not match:
            print(f"spares: FAIL, {name} belongs to no cluster")
            return 1
        clusters[match.group(1)].append((*spare, name))
    ties = {name: spare for name, spare in spares.items() if spare[0].startswith("TIE")}
    flops = {name: spare for name, spare in spares.items() if spare[0].startswith("SDF")}
    logic = len(spares) - len(ties) - len(flops)
    tie_area = sum(sizes[spare[0]] for spare in ties.values())
    spare_area = sum(sizes[spare[0]] for spare in spares.values()) - tie_area
    by_master = defaultdict(int)
    for spare in spares.values():
        by_master[spare[0]] += 1
    print(f"spares: {len(clusters)} clusters, {len(spares) - len(ties)} spare cells ({logic} gates, {len(flops)} flops) "
          f"of {spare_area:.2f} um2, {len(ties)} tie cells of {tie_area:.2f} um2")
    print("spares: " + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())))

    # a spare is used when its output drives a net, as a metal change connects it; only free ones count
    # as capacity below
    used = {name for name, spare in spares.items() if connections.get(name, set()) & outputs[spare[0]]}
    used_ties = sorted(name for name in used if name in ties)
    used_flops = sum(1 for name in used if name in flops)
    used_gates = len(used) - len(used_ties) - used_flops
    print(f"spares: used {used_gates} gates and {used_flops} flops, free {logic - used_gates} gates and "
          f"{len(flops) - used_flops} flops; {len(used_ties)} of the {len(ties)} tie cells drive a net")

    # distance from points of the rows, 1 um apart, to the nearest cluster, and the spares within the radius
    centres = []
    for members in clusters.values():
        centres.append((sum(member[1] for member in members) / len(members), sum(member[2] for member in members) / len(members),
                        sum(1 for member in members if not member[0].startswith(("TIE", "SDF")) and member[4] not in used),
                        sum(1 for member in members if member[0].startswith("SDF") and member[4] not in used)))
    worst = (0.0, None)
    fewest_gates = None
    fewest_flops = None
    points = 0
    for row in rows:
        x, y = int(row.group(2)) / units, int(row.group(3)) / units
        across, step = int(row.group(4)), int(row.group(6) or 0) / units
        length = (across - 1) * step
        count = max(1, int(length) + 1)
        for index in range(count):
            px = x + min(index * 1.0, length)
            distances = [abs(cx - px) + abs(cy - y) for cx, cy, _, _ in centres]
            nearest = min(distances)
            if nearest > worst[0]:
                worst = (nearest, (px, y))
            gates = sum(centre[2] for centre, distance in zip(centres, distances) if distance <= arguments.radius)
            held = sum(centre[3] for centre, distance in zip(centres, distances) if distance <= arguments.radius)
            fewest_gates = gates if fewest_gates is None else min(fewest_gates, gates)
            fewest_flops = held if fewest_flops is None else min(fewest_flops, held)
            points += 1
    print(f"spares: {points} points of the rows, nearest cluster at most {worst[0]:.1f} um away "
          f"(at {worst[1][0]:.1f}, {worst[1][1]:.1f} um), Manhattan from the cluster's centre")
    print(f"spares: within {arguments.radius:g} um of every point, at least {fewest_gates} free spare gates and {fewest_flops} free spare flops")

    status = 0
    if worst[0] > arguments.reach:
        print(f"spares: FAIL, a row point lies {worst[0]:.1f} um from the nearest cluster, over {arguments.reach:g} um")
        status = 1
    if arguments.compare:
        try:
            _, _, other = read_def(arguments.compare)
        except (ReportError, OSError) as error:
            print(f"spares: FAIL, {error}")
            return 1
        moved = sorted(name for name in set(spares) | set(other) if spares.get(name) != other.get(name))
        if moved:
            print(f"spares: FAIL, {len(moved)} spare cells differ from {arguments.compare}, first {moved[0]}")
            status = 1
        else:
            print(f"spares: all {len(spares)} spare and tie cells stand at the same sites as in {arguments.compare}")
    if not status:
        print("spares: PASS")
    return status


if __name__ == "__main__":
    sys.exit(main())
