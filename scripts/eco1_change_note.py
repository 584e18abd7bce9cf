#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

GATE_NOTE = re.compile(r"# (\S+): ([A-Z][A-Z0-9]*), (.+); ([0-9.]+) um from the mean of what it connects$")
FLOP_NOTE = re.compile(r"# (\S+): joins (\S+), ([0-9.]+) um from their centre$")
SCAN_NOTE = re.compile(r"# (\S+) into chain (\d+) ahead of (\S+), ([0-9.]+) um away$")
TIE_NET = re.compile(r"spare_\d+_(high|low)$")
SPARE = re.compile(r"spare_\d+_")
TECH_VIA = re.compile(r"VIA(\d)(\d)$")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
SHAPE_KEYS = {"SHAPE", "STYLE", "MASK"}
SCAN_CHAINS = 16


class NoteError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def master_kind(master):
    return master.split("_ASAP7")[0]


# patch

def tcl_words(line, number):
    words = []
    position = 0
    while position < len(line):
        if line[position].isspace():
            position += 1
        elif line[position] == "{":
            depth = 0
            end = position
            while end < len(line):
                depth += {"{": 1, "}": -1}.get(line[end], 0)
                if depth == 0:
                    break
                end += 1
            if depth:
                raise NoteError(f"patch line {number}: unbalanced braces: {line}")
            if end + 1 < len(line) and not line[end + 1].isspace():
                raise NoteError(f"patch line {number}: text after a closing brace: {line}")
            words.append(line[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(line) and not line[end].isspace():
                end += 1
            word = line[position:end]
            # a bare word with these would be substituted by Tcl
            if any(character in word for character in '[]$"\\;{}'):
                raise NoteError(f"patch line {number}: unquoted special character in {word!r}: {line}")
            words.append(word)
            position = end
    return words


def pin_pairs(words, number, line):
    pairs = []
    for word in words:
        parts = word.split()
        if len(parts) != 2:
            raise NoteError(f"patch line {number}: {{{word}}} is not a pin and a net: {line}")
        pairs.append((parts[0], parts[1]))
    return pairs


def read_patch(path):
    gates, flops, rewires, scans = [], [], [], []
    note = None
    with open(path) as source:
        lines = source.read().split("\n")
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line:
            if note:
                raise NoteError(f"patch line {note[2]}: the note is not followed by its command: {note[3]}")
            continue
        if line.startswith("#"):
            if note:
                raise NoteError(f"patch line {note[2]}: the note is not followed by its command: {note[3]}")
            for kind, pattern in (("gate", GATE_NOTE), ("flop", FLOP_NOTE), ("scan", SCAN_NOTE)):
                match = pattern.match(line)
                if match:
                    note = (kind, match.groups(), number, line)
            continue

        words = tcl_words(line, number)
        command, arguments = words[0], words[1:]
        expected = {"eco1_gate": "gate", "eco1_flop": "flop", "eco1_scan": "scan", "eco1_rewire": None}
        if command not in expected:
            raise NoteError(f"patch line {number}: unknown command: {line}")
        if expected[command] != (note[0] if note else None):
            raise NoteError(f"patch line {number}: {command} needs its own note line right above it: {line}")

        if command == "eco1_gate":
            if len(arguments) < 2:
                raise NoteError(f"patch line {number}: a gate needs a spare and its pins: {line}")
            name, function, role, distance = note[1]
            gates.append({"name": name, "function": function, "role": role, "distance": float(distance),
                          "spare": arguments[0], "pins": pin_pairs(arguments[1:], number, line)})
        elif command == "eco1_flop":
            pins = pin_pairs(arguments[1:], number, line)
            if not arguments or "CLK" not in dict(pins):
                raise NoteError(f"patch line {number}: a flip-flop needs a spare and its CLK pin: {line}")
            register, group, distance = note[1]
            flops.append({"register": register, "group": group, "distance": float(distance),
                          "spare": arguments[0], "pins": pins})
        elif command == "eco1_rewire":
            if len(arguments) != 3:
                raise NoteError(f"patch line {number}: a rewire takes an instance, a pin and a net: {line}")
            rewires.append({"instance": arguments[0], "pin": arguments[1], "net": arguments[2]})
        else:
            if len(arguments) != 4:
                raise NoteError(f"patch line {number}: a scan link takes a spare, two nets and the next flop: {line}")
            label, chain, ahead, distance = note[1]
            if ahead != arguments[3]:
                raise NoteError(f"patch line {number}: the note names {ahead}, the command {arguments[3]}")
            scans.append({"label": label, "chain": int(chain), "distance": float(distance), "spare": arguments[0],
                          "enable": arguments[1], "input": arguments[2], "next": arguments[3]})
        note = None
    if note:
        raise NoteError(f"patch line {note[2]}: the note is not followed by its command: {note[3]}")

    if not gates or not flops:
        raise NoteError(f"{path} holds no gate or no flip-flop")
    used = Counter([gate["spare"] for gate in gates] + [flop["spare"] for flop in flops])
    twice = [spare for spare, count in used.items() if count > 1]
    if twice:
        raise NoteError(f"spares used twice in the patch: {', '.join(twice)}")
    linked = {scan["spare"] for scan in scans}
    unlinked = [flop["spare"] for flop in flops if flop["spare"] not in linked]
    if unlinked or len(scans) != len(flops):
        raise NoteError(f"every flip-flop needs exactly one scan link; without one: {', '.join(unlinked) or 'none'}")
    return gates, flops, rewires, scans


# layout

def statements(body, path, section):
    words = []
    for line in body.split("\n"):
        parts = line.split()
        if ";" not in parts:
            words.extend(parts)
            continue
        for part in parts:
            if part == ";":
                yield words
                words = []
            else:
                words.append(part)
    if words:
        raise NoteError(f"{path}: the {section} section ends inside a statement: {' '.join(words[:6])}")


def section_body(text, keyword, path, required=True):
    match = re.search(rf"^{keyword} (\d+) ;", text, re.M)
    if not match:
        if required:
            raise NoteError(f"{path} has no {keyword} section")
        return "", 0
    end = text.find(f"\nEND {keyword}", match.end())
    if end < 0:
        raise NoteError(f"{path}: the {keyword} section has no END")
    return text[match.end():end], int(match.group(1))


def via_table(text, path):
    routing = []
    for layer in re.findall(r"^TRACKS [XY] .* LAYER (\S+) ;", text, re.M):
        if layer not in routing:
            routing.append(layer)
    vias = {}
    cuts = {}
    body, count = section_body(text, "VIAS", path, required=False)
    for words in statements(body, path, "VIAS"):
        name = words[1]
        if "LAYERS" in words:
            at = words.index("LAYERS")
            bottom, cut, top = words[at + 1:at + 4]
        else:
            layers = [words[at + 1] for at, word in enumerate(words) if word == "RECT"]
            metals = [layer for layer in dict.fromkeys(layers) if layer in routing]
            others = [layer for layer in dict.fromkeys(layers) if layer not in routing]
            if len(metals) != 2 or len(others) != 1:
                raise NoteError(f"{path}: cannot tell the layers of via {name}")
            (bottom, top), cut = metals, others[0]
        vias[name] = (bottom, top)
        cuts[frozenset((bottom, top))] = cut
    return routing, vias, cuts


class Layout:
    def __init__(self, path):
        self.path = path
        with open(path) as source:
            text = source.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise NoteError(f"{path} gives no units")
        self.units = int(units.group(1))
        self.routing, self.vias, self.cuts = via_table(text, path)

        self.components = {}
        body, count = section_body(text, "COMPONENTS", path)
        for words in statements(body, path, "COMPONENTS"):
            self.components[unescape(words[1])] = self.read_component(words)
        if len(self.components) != count:
            raise NoteError(f"{path}: {len(self.components)} components read, {count} declared")

        self.pins = defaultdict(dict)
        self.nets = {}
        body, count = section_body(text, "NETS", path)
        for words in statements(body, path, "NETS"):
            name, routing = self.read_net(words, special=False)
            self.nets[name] = routing
        if len(self.nets) != count:
            raise NoteError(f"{path}: {len(self.nets)} nets read, {count} declared")

        self.special = {}
        body, count = section_body(text, "SPECIALNETS", path, required=False)
        for words in statements(body, path, "SPECIALNETS"):
            name, routing = self.read_net(words, special=True)
            self.special[name] = routing
        if len(self.special) != count:
            raise NoteError(f"{path}: {len(self.special)} special nets read, {count} declared")

    def read_component(self, words):
        master = words[2]
        for at, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[at - 1] == "+":
                if words[at + 1] != "(" or words[at + 4] != ")":
                    raise NoteError(f"{self.path}: cannot read the place of {words[1]}")
                return master, int(words[at + 2]), int(words[at + 3]), words[at + 5]
        return master, None, None, None

    def read_net(self, words, special):
        name = unescape(words[1])
        at = 2
        while at < len(words) and words[at] == "(":
            close = words.index(")", at)
            instance, pin = words[at + 1], words[at + 2]
            if instance == "PIN":
                self.pins["PIN"][unescape(pin)] = name
            elif instance != "*":
                self.pins[unescape(instance)][pin] = name
            at = close + 1

        # the wiring is cut into paths at NEW and at each routing keyword; the rest (use, shapes, properties)
        # is only compared
        paths = []
        other = []
        path = None
        while at < len(words):
            word = words[at]
            if word == "+":
                key = words[at + 1]
                if path is not None and special and key in SHAPE_KEYS:
                    path.extend(words[at:at + 3])
                    at += 3
                    continue
                path = None
                if key in WIRING:
                    path = []
                    paths.append(path)
                    at += 3 if key == "SHIELD" else 2
                    continue
                other.append(word)
            elif word == "NEW" and path is not None:
                path = []
                paths.append(path)
            elif path is not None:
                path.append(word)
            else:
                other.append(word)
            at += 1

        lengths = Counter()
        cuts = Counter()
        for path in paths:
            self.measure(name, path, special, lengths, cuts)
        pieces = sorted(" ".join(path) for path in paths) + [" ".join(other)]
        signature = hashlib.blake2b("\n".join(pieces).encode(), digest_size=16).digest()
        return name, (signature, lengths, cuts)

    def measure(self, net, path, special, lengths, cuts):
        layer = path[0]
        at = 2 if special else 1
        x = y = None
        virtual = False
        while at < len(path):
            word = path[at]
            if word == "(":
                if path[at + 3] == ")":
                    close = at + 3
                elif path[at + 4] == ")":
                    close = at + 4
                else:
                    raise NoteError(f"{self.path}: net {net}: cannot read the point at {' '.join(path[at:at + 5])}")
                if x is None and "*" in (path[at + 1], path[at + 2]):
                    raise NoteError(f"{self.path}: net {net}: a path starts with *")
                next_x = x if path[at + 1] == "*" else int(path[at + 1])
                next_y = y if path[at + 2] == "*" else int(path[at + 2])
                if x is not None and not virtual:
                    lengths[layer] += abs(next_x - x) + abs(next_y - y)
                x, y, virtual = next_x, next_y, False
                at = close + 1
            elif word == "RECT":
                at += 7
            elif word == "VIRTUAL":
                virtual = True
                at += 1
            elif word == "TAPER":
                at += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                at += 2
            elif word == "+":
                at += 3
            else:
                bottom, top = self.via_layers(net, word, layer)
                count = 1
                at += 1
                if at < len(path) and path[at] in ORIENTATIONS:
                    at += 1
                if at < len(path) and path[at] == "DO":
                    count = int(path[at + 1]) * int(path[at + 3])
                    at += 7
                cuts[self.cuts.get(frozenset((bottom, top)), f"{bottom}-{top}")] += count
                layer = top if layer == bottom else bottom

    def via_layers(self, net, via, layer):
        if via in self.vias:
            bottom, top = self.vias[via]
        else:
            match = TECH_VIA.match(via)
            if not match:
                raise NoteError(f"{self.path}: net {net}: via {via} is neither in the VIAS section nor named VIAab")
            bottom, top = f"M{match.group(1)}", f"M{match.group(2)}"
        if layer not in (bottom, top):
            raise NoteError(f"{self.path}: net {net}: via {via} does not reach {layer}")
        return bottom, top

    def net_of(self, instance, pin):
        return self.pins.get(instance, {}).get(pin)


def compare_components(start, eco):
    differences = []
    for name in sorted(set(start.components) | set(eco.components)):
        before, after = start.components.get(name), eco.components.get(name)
        if before == after:
            continue
        if before is None:
            differences.append(f"{name} added ({after[0]})")
        elif after is None:
            differences.append(f"{name} removed ({before[0]})")
        else:
            differences.append(f"{name}: {' '.join(map(str, before))} -> {' '.join(map(str, after))}")
    if differences:
        shown = "\n  ".join(differences[:10])
        raise NoteError(f"{len(differences)} components differ between {start.path} and {eco.path}; "
                        f"the first:\n  {shown}")


def compare_nets(start, eco, touched):
    new = sorted(set(eco.nets) - set(start.nets))
    removed = sorted(set(start.nets) - set(eco.nets))
    rerouted = sorted(name for name in set(start.nets) & set(eco.nets)
                      if start.nets[name][0] != eco.nets[name][0])
    differing = new + removed + rerouted
    before, after = Counter(), Counter()
    before_cuts, after_cuts = Counter(), Counter()
    moved = 0
    for name in differing:
        if name in start.nets:
            before.update(start.nets[name][1])
            before_cuts.update(start.nets[name][2])
            if name not in touched:
                moved -= sum(start.nets[name][1].values())
        if name in eco.nets:
            after.update(eco.nets[name][1])
            after_cuts.update(eco.nets[name][2])
            if name not in touched:
                moved += sum(eco.nets[name][1].values())
    unknown = sorted(name for name in touched if name not in eco.nets and name not in start.nets)
    if unknown:
        raise NoteError(f"{len(unknown)} touched nets are in neither layout: {', '.join(unknown[:10])}")
    special = sorted(name for name in set(start.special) | set(eco.special)
                     if start.special.get(name, (None,))[0] != eco.special.get(name, (None,))[0])
    return {
        "new": new, "removed": removed, "rerouted": rerouted, "differing": differing,
        "touched": [name for name in differing if name in touched],
        "untouched": [name for name in differing if name not in touched],
        "kept": sorted(name for name in touched if name in eco.nets and name not in set(differing)),
        "lengths": (before, after), "cuts": (before_cuts, after_cuts), "special": special, "moved": moved,
    }


def check_patch_in_layout(eco, gates, flops, rewires, scans):
    expected = []
    for item in gates + flops:
        expected += [(item["spare"], pin, net) for pin, net in item["pins"]]
    expected += [(rewire["instance"], rewire["pin"], rewire["net"]) for rewire in rewires]
    outputs = {flop["spare"]: dict(flop["pins"]).get("QN") for flop in flops}
    for scan in scans:
        expected += [(scan["spare"], "SE", scan["enable"]), (scan["spare"], "SI", scan["input"])]
        if outputs.get(scan["spare"]):
            expected.append((scan["next"], "SI", outputs[scan["spare"]]))
    misses = []
    for instance, pin, net in expected:
        found = eco.net_of(instance, pin)
        if found != net:
            misses.append(f"{instance}/{pin} on {found or 'no net'}, the patch says {net}")
    if misses:
        shown = "\n  ".join(misses[:10])
        raise NoteError(f"{len(misses)} pins of {eco.path} are not connected as the patch says; the first:\n  {shown}")


def trace_chains(layout):
    loads = defaultdict(list)
    for instance, pins in layout.pins.items():
        if instance == "PIN" or instance not in layout.components:
            continue
        master = layout.components[instance][0]
        if master.startswith("SDF") and "SI" in pins and "QN" in pins:
            loads[pins["SI"]].append((True, instance, pins["QN"]))
        elif master.startswith(("BUF", "HB", "INV", "CKINV")) and "A" in pins and "Y" in pins:
            loads[pins["A"]].append((False, instance, pins["Y"]))
    outputs = {layout.pins["PIN"].get(f"scan_out[{chain}]"): chain for chain in range(SCAN_CHAINS)}

    # from each scan input through flops, buffers and inverters to the scan output
    chains = []
    for chain in range(SCAN_CHAINS):
        net = layout.pins["PIN"].get(f"scan_in[{chain}]")
        if net is None:
            raise NoteError(f"{layout.path} has no net on scan_in[{chain}]")
        flops = []
        while True:
            reached = []
            pending = [net]
            while pending:
                here = pending.pop()
                if here in outputs:
                    reached.append((None, outputs[here]))
                for flop, instance, out in loads.get(here, []):
                    if flop:
                        reached.append((instance, out))
                    else:
                        pending.append(out)
            if len(reached) != 1:
                raise NoteError(f"{layout.path}: scan chain {chain} reaches {len(reached)} scan inputs or outputs "
                                f"after {len(flops)} flops, not one")
            instance, net = reached[0]
            if instance is None:
                if net != chain:
                    raise NoteError(f"{layout.path}: scan chain {chain} ends at scan_out[{net}]")
                break
            flops.append(instance)
            if len(flops) > len(layout.components):
                raise NoteError(f"{layout.path}: scan chain {chain} loops")
        chains.append(flops)
    return chains


# sign-off

def read_signoff(path):
    with open(path) as source:
        report = json.load(source)
    for key in ("figures", "checks", "verdict"):
        if key not in report:
            raise NoteError(f"{path} has no {key!r}")
    slack = report["checks"].get("slack")
    if not slack or not slack.get("items"):
        raise NoteError(f"{path}: the slack check has no items (status {slack and slack.get('status')})")

    # the worst of register and output paths, as the sign-off's own figures take it
    worst = {}
    for item in slack["items"]:
        parts = item["name"].split("/")
        if len(parts) != 3 or parts[0] not in ("setup", "output_setup", "hold", "output_hold"):
            continue
        match = re.match(r"(-?[0-9.]+) ns", item["text"])
        if not match:
            raise NoteError(f"{path}: cannot read the slack of {item['name']}: {item['text']}")
        key = (parts[0].replace("output_", ""), parts[1], parts[2])
        worst[key] = min(worst.get(key, float("inf")), float(match.group(1)))

    figures = report["figures"]
    power = figures.get("power_mw")
    if power is None:
        power = report["checks"].get("power", {}).get("figures", {}).get("power_mw", {}).get("value")
    if not isinstance(power, (int, float)):
        raise NoteError(f"{path} has no figure power_mw")
    if not isinstance(report["verdict"], str) or not report["verdict"]:
        raise NoteError(f"{path} has no verdict")
    where = next((item["text"] for item in report["checks"].get("power", {}).get("items", [])
                  if item["name"] == "total"), "")
    corner = re.search(r"corner (\S+)", where)
    return {"name": report.get("name", os.path.basename(os.path.dirname(path))), "verdict": report["verdict"],
            "worst": worst, "figures": figures, "power": power, "power_corner": corner.group(1) if corner else None}


def slack(report, path, kind, mode, corner):
    figure = report["figures"].get(f"{kind}_slack_{mode}_{corner}_ns")
    item = report["worst"].get((kind, mode, corner))
    if figure is None and item is None:
        raise NoteError(f"{path} gives no {kind} slack for mode {mode} at {corner}")
    # the items are rounded to five digits
    if figure is not None and item is not None and abs(figure - item) > 1e-4:
        raise NoteError(f"{path}: {kind} slack for {mode} at {corner} is {figure} ns in the figures "
                        f"and {item} ns in the slack check")
    return figure if figure is not None else item


# page

def inside(path):
    return os.path.commonpath([os.path.abspath(path), REPOSITORY]) == REPOSITORY


def shown_path(path):
    full = os.path.abspath(path)
    return os.path.relpath(full, REPOSITORY) if inside(path) else os.path.basename(full)


def logic_group(name):
    part = re.match(r"p(\d)_", name)
    if part:
        return f"converter part {part.group(1)}"
    if name.startswith("inv_p"):
        return f"converter part {name[5]}"
    if re.match(r"so_(t\d+|u|evt)$", name):
        return "taken-beat event"
    if name.startswith("so_"):
        return "read, beat and slot flags"
    if name.startswith("cr_"):
        return "register file"
    raise ValueError(f"patch gate {name} belongs to no group of the page")


def table(widths, header, rows):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(map(str, widths)), ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def span(values):
    values = sorted(values)
    return f"{values[0]}" if values[0] == values[-1] else f"{values[0]} to {values[-1]}"


def um(value):
    return f"{value:,.1f}"


def signed(value):
    return f"{value:+,.1f}" if round(value, 1) else "0.0"


def literal(name):
    return f"``{name}``"


def plain(text):
    # the patch's notes hold signal names, whose trailing underscores would be read as references
    return re.sub(r"([*`|\\]|_(?=\W|$))", r"\\\1", text)


def write_page(arguments, layout, patch, nets, chains, before, after):
    gates, flops, rewires, scans = patch
    start, eco = layout
    inputs = [arguments.patch, arguments.start_def, arguments.eco_def, arguments.nets, arguments.before,
              arguments.after, arguments.out]
    lines = [
        ".. Generated by scripts/eco1_change_note.py from the inputs below. Rerun it rather than edit this page:",
        "   python3 scripts/eco1_change_note.py --patch " + shown_path(arguments.patch),
        "   --start-def " + shown_path(arguments.start_def) + " --eco-def " + shown_path(arguments.eco_def),
        "   --nets " + shown_path(arguments.nets),
        "   --before " + shown_path(arguments.before) + " --after " + shown_path(arguments.after),
        "   --out " + shown_path(arguments.out) + f" --before-run {before['run']} --after-run {after['run']}",
    ]
    if not all(inside(path) for path in inputs):
        lines.append("   Inputs outside the repository are named by their file name alone.")
    lines += [
        "",
        "INT16 ECO1 change note",
        "======================",
        "",
    ]

    tied = sum(1 for gate in gates for pin, net in gate["pins"] if TIE_NET.match(net))
    lines += wrap(
        "The INT16 ECO1 revision adds IRQ_STATUS bit 4 (SATURATED), IRQ_ENABLE bit 4 and CAPABILITY bit 17 to "
        "the INT16 revision, as the Interface document gives them in section Saturation flag. The change was "
        "made in metal on the INT16 revision's layout of release 1.2, with spare and tie cells only. The "
        f"patch connects {len(gates)} spare gates and {len(flops)} spare flip-flops of the clusters described in "
        f"the Floorplan document, section Spare cells, and moves {len(rewires)} pins of existing registers to "
        "the new logic. No cell was added, removed, resized or moved, and the "
        f"{len(start.components):,} components of both layouts are equal in name, master, place and "
        "orientation.")

    # spare gates
    lines += ["Spares used", "-----------", ""]
    lines += wrap(
        "Each spare gate leaves its cluster's tie net for the nets of the patch. A gate of another cell can "
        "stand in for a function when inputs stay tied, as an OAI22 with B1 and B2 on the cluster's "
        f"TIEHIx1 is a NOR2. The patch ties {tied} gate inputs to a tie cell in this way. The distance is from "
        "the spare to the mean position of the pins that it connects.")
    groups = {}
    for gate in gates:
        groups.setdefault(logic_group(gate["name"]), []).append(gate)
    rows = []
    for group, members in groups.items():
        rows.append([group, str(len(members)),
                     ", ".join(f"{literal(gate['spare'])} ({gate['distance']:.1f})" for gate in members)])
    lines += table([28, 8, 64], ["logic", "gates", "spares (distance from the logic, um)"], rows)

    available = Counter(master_kind(master) for name, (master, *place) in start.components.items()
                        if SPARE.match(name))
    used = Counter(master_kind(start.components[item["spare"]][0]) for item in gates + flops)
    stand_in = Counter(master_kind(start.components[gate["spare"]][0]) for gate in gates
                       if not master_kind(start.components[gate["spare"]][0]).startswith(gate["function"] + "x"))
    rows = [[literal(cell), str(used[cell]), str(stand_in[cell]), str(available[cell])] for cell in sorted(used)]
    lines += table([34, 22, 22, 22], ["cell", "used", "as another function", "in the layout"], rows)
    distances = [gate["distance"] for gate in gates]
    farthest = max(gates, key=lambda gate: gate["distance"])
    lines += wrap(
        f"The median distance of a gate from its logic is {statistics.median(distances):.1f} um and the largest "
        f"{farthest['distance']:.1f} um ({literal(farthest['spare'])}, {plain(farthest['role'])}).")

    # flip-flops
    lines += ["New flip-flops", "--------------", ""]
    place = {}
    for chain, members in enumerate(chains):
        for position, flop in enumerate(members, 1):
            place[flop] = (chain, position, len(members))
    rows = []
    for flop in flops:
        scan = next(scan for scan in scans if scan["spare"] == flop["spare"])
        if flop["spare"] not in place:
            raise NoteError(f"{eco.path}: {flop['spare']} is on no scan chain")
        chain, position, length = place[flop["spare"]]
        if chain != scan["chain"] or position >= length or chains[chain][position] != scan["next"]:
            raise NoteError(f"{eco.path}: {flop['spare']} is flop {position} of chain {chain}, "
                            f"not ahead of {scan['next']} in chain {scan['chain']}")
        rows.append([literal(flop["register"]), literal(flop["spare"]), literal(dict(flop["pins"])["CLK"]),
                     f"{chain}, flop {position} of {length}"])
    cells = " or ".join(sorted({master_kind(start.components[flop["spare"]][0]) for flop in flops}))
    lines += wrap(
        f"Each register is a spare {cells} on a leaf of the clock tree that drives the registers it joins, "
        f"{min(flop['distance'] for flop in flops):.1f} to {max(flop['distance'] for flop in flops):.1f} um from "
        "their centre. Each takes the place of a flop in a scan chain, counted from the chain's scan input, and "
        "that flop follows it.")
    lines += table([40, 18, 26, 16], ["RTL register", "spare", "clock net", "scan chain"], rows)
    start_chains = trace_chains(start)
    added = Counter(scan["chain"] for scan in scans)
    for chain, members in enumerate(chains):
        if len(members) != len(start_chains[chain]) + added[chain]:
            raise NoteError(f"scan chain {chain} holds {len(start_chains[chain])} flops in {start.path} and "
                            f"{len(members)} in {eco.path}, against {added[chain]} added by the patch")
    held = span(len(chains[chain]) for chain in added)
    growth = "one flop" if max(added.values()) == 1 else "the flops that it took"
    lines += wrap(f"Each of the {len(added)} chains that took a flop grew by {growth} and now holds {held} flops. "
                  f"The other {len(chains) - len(added)} chains kept their length.")

    # rewired pins
    lines += ["Rewired pins", "------------", ""]
    rows = []
    for rewire in rewires:
        was = start.net_of(rewire["instance"], rewire["pin"])
        if was is None:
            raise NoteError(f"{start.path} has no pin {rewire['instance']}/{rewire['pin']}")
        rows.append([literal(rewire["instance"]), rewire["pin"], literal(was), literal(rewire["net"])])
    lines += wrap("These pins of existing registers leave their nets for the patch's logic.")
    lines += table([46, 8, 23, 23], ["register", "pin", "net before", "net after"], rows)

    # routing
    lines += ["Nets rerouted and layers touched", "--------------------------------", ""]
    touched_count = len(nets["touched"]) + len(nets["kept"])
    gone = f"{len(nets['removed']):,} were removed" if nets["removed"] else "none was removed"
    text = (f"Of the {len(eco.nets):,} signal nets of the ECO layout, {len(nets['differing']):,} differ in "
            f"their routing from the INT16 layout. Of these, {len(nets['new']):,} are new and "
            f"{len(nets['rerouted']):,} were routed again, and {gone}. The ECO stage lists {touched_count:,} nets "
            f"as touched, and {len(nets['touched']):,} of the differing nets are among them. The other "
            f"{len(nets['untouched']):,} were moved by the router to make room, which changed their length by "
            f"{signed(nets['moved'] / eco.units)} um in all.")
    if nets["kept"]:
        text += f" Of the touched nets, {len(nets['kept']):,} kept their routing."
    if nets["special"]:
        text += f" Special nets changed, against none expected: {', '.join(nets['special'])}."
    else:
        text += f" The {len(eco.special)} special nets ({', '.join(sorted(eco.special))}) are unchanged."
    lines += wrap(text)
    if nets["untouched"] and len(nets["untouched"]) <= 12:
        lines += wrap("The nets moved without being touched are "
                      + ", ".join(literal(name) for name in nets["untouched"]) + ".")

    before_lengths, after_lengths = nets["lengths"]
    before_cuts, after_cuts = nets["cuts"]
    rows = []
    for layer in sorted(set(before_lengths) | set(after_lengths), key=layer_order(eco.routing)):
        first, second = before_lengths[layer] / eco.units, after_lengths[layer] / eco.units
        rows.append([layer, um(first), um(second), signed(second - first)])
    rows.append(["all layers", um(sum(before_lengths.values()) / eco.units),
                 um(sum(after_lengths.values()) / eco.units),
                 signed((sum(after_lengths.values()) - sum(before_lengths.values())) / eco.units)])
    for cut in sorted(set(before_cuts) | set(after_cuts)):
        rows.append([f"{cut} vias", f"{before_cuts[cut]:,}", f"{after_cuts[cut]:,}",
                     f"{after_cuts[cut] - before_cuts[cut]:+,}"])
    lines += wrap(f"The wire length of the {len(nets['differing']):,} differing nets is given by layer, and their "
                  "vias by cut layer.")
    lines += table([34, 22, 22, 22], ["layer", "INT16 (um)", "ECO1 (um)", "change"], rows)

    # timing
    lines += ["Timing before and after", "-----------------------", ""]
    lines += wrap("The slacks are the sign-off's worst over register and output paths in each mode. The power "
                  "is the sign-off's estimate on its workload.")
    modes = sorted({mode for report in (before, after) for kind, mode, corner in report["worst"]})
    rows = []
    for kind, corner in (("setup", "SS"), ("hold", "SS"), ("hold", "FF")):
        for mode in modes:
            first = slack(before, arguments.before, kind, mode, corner) * 1000
            second = slack(after, arguments.after, kind, mode, corner) * 1000
            rows.append([f"{kind} at {corner}, {mode}", f"{first:+.1f} ps", f"{second:+.1f} ps",
                         f"{signed(second - first)} ps"])
    corner = before["power_corner"] if before["power_corner"] == after["power_corner"] else None
    rows.append([f"power, {corner}" if corner else "power", f"{before['power']:.2f} mW", f"{after['power']:.2f} mW",
                 f"{after['power'] - before['power']:+.2f} mW"])
    rows.append(["sign-off verdict", before["verdict"], after["verdict"], ""])
    lines += table([34, 22, 22, 22], ["figure", f"{before['run']} (INT16)", f"{after['run']} (ECO1)", "change"],
                   rows)

    while lines[-1] == "":
        lines.pop()
    return "\n".join(lines) + "\n"


def layer_order(routing):
    order = {layer: at for at, layer in enumerate(sorted(routing, key=lambda name: (len(name), name)))}
    return lambda layer: (order.get(layer, len(order)), layer)


def wrap(text, width=100):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line, ""]


def main():
    parser = argparse.ArgumentParser(description="Writes the change note of the INT16 ECO1 metal change.")
    parser.add_argument("--patch", required=True, help="the committed patch (Tcl)")
    parser.add_argument("--start-def", required=True, help="the INT16 layout the change was made on")
    parser.add_argument("--eco-def", required=True, help="the layout after the change")
    parser.add_argument("--nets", required=True, help="the ECO stage's list of touched nets")
    parser.add_argument("--before", required=True, help="sign-off report.json of the INT16 revision")
    parser.add_argument("--after", required=True, help="sign-off report.json of the ECO revision")
    parser.add_argument("--out", required=True)
    parser.add_argument("--before-run", help="run name of the INT16 sign-off (default: the report's name)")
    parser.add_argument("--after-run", help="run name of the ECO sign-off (default: the report's name)")
    arguments = parser.parse_args()

    try:
        patch = read_patch(arguments.patch)
        before = read_signoff(arguments.before)
        after = read_signoff(arguments.after)
        before["run"] = arguments.before_run or before["name"]
        after["run"] = arguments.after_run or after["name"]
        with open(arguments.nets) as source:
            touched = {unescape(line.strip()) for line in source if line.strip()}
        if not touched:
            raise NoteError(f"{arguments.nets} lists no net")

        start = Layout(arguments.start_def)
        eco = Layout(arguments.eco_def)
        compare_components(start, eco)
        for item in patch[0] + patch[1]:
            if item["spare"] not in start.components:
                raise NoteError(f"the spare {item['spare']} is not in {start.path}")
        check_patch_in_layout(eco, *patch)
        nets = compare_nets(start, eco, touched)
        chains = trace_chains(eco)
        page = write_page(arguments, (start, eco), patch, nets, chains, before, after)
    except (NoteError, OSError, ValueError) as error:
        print(f"eco1_change_note: {error}", file=sys.stderr)
        return 1

    with open(arguments.out, "w") as out:
        out.write(page)
    print(f"eco1_change_note: wrote {arguments.out}: {len(nets['differing'])} nets differ "
          f"({len(nets['touched'])} touched, {len(nets['untouched'])} not), {len(patch[0])} gates, {len(patch[1])} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
