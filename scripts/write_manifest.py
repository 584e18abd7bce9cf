#!/usr/bin/env python3
import argparse
import datetime
import fnmatch
import hashlib
import json
import os
import shutil
import subprocess
import sys

NOTES = """\
``func.sdc`` and ``shift.sdc`` are the constraints that sign-off read. Each sources ``/opt/signoff/sdc.tcl`` from the
sign-off command for ``at_mean_arrival``, so it reads only where that command is installed, and it propagates the
clocks only where ``clock_tree_built`` is set to 1 before it is read. ``rsp_tile_func.sdc`` and ``rsp_tile_shift.sdc``
were written from them on the built clock tree, with the clocks propagated and each port delay referred to a
register's clock pin (``-reference_pin``), and read alone with ``rsp_tile.v`` and the kit's libraries."""

# the first pattern that matches a file's name describes it
DESCRIPTIONS = [
    ("*.odb", "routed database, final stage"),
    ("*.def", "routed design (DEF), the same stage"),
    ("*.gds", "GDS, standard cells merged, the SRAMs as empty cells named after their masters"),
    ("*.v", "final netlist, scan chains stitched, without fill and taps"),
    ("*.lef", "abstract: outline, signal pins on M5, supply pins on the M9 straps, obstructions"),
    ("*_ss.lib", "timing of the ports at SS (0.63 V, 100 C)"),
    ("*_tt.lib", "timing of the ports at TT (0.70 V, 25 C)"),
    ("*_ff.lib", "timing of the ports at FF (0.77 V, 0 C)"),
    ("*_SS.spef", "parasitics of the SS corner, extracted by the sign-off run"),
    ("*_TT.spef", "parasitics of the TT corner, extracted by the sign-off run"),
    ("*_FF.spef", "parasitics of the FF corner, extracted by the sign-off run"),
    ("func.sdc", "constraints of the func mode, as signed off; clk period from CLK_PERIOD_PS (ps), 1176 where unset"),
    ("shift.sdc", "constraints of the shift mode, as signed off; reset bound from CLK_PERIOD_PS (ps), 1176 where unset"),
    ("*_func.sdc", "constraints of the func mode, as written on the built clock tree"),
    ("*_shift.sdc", "constraints of the shift mode, as written on the built clock tree"),
    ("pin_order.tcl", "pin order of the south and north edges, west to east, generated from the port table"),
    ("int16_revision.rst", "the INT16 revision's targets, and what it moved against the base revision"),
    ("eco1_change_note.rst", "the INT16 ECO1 change: the spares used, the nets routed again, and timing before and after"),
    ("int16_1g_grade.rst", "the 1.0 GHz grade: its settings (CLK_PERIOD_PS=1000), targets and figures against the INT16 revision"),
    ("int16_1200mhz_grade.rst", "the 1.2 GHz grade: its settings (CLK_PERIOD_PS=833), targets and figures against the INT16 revision and the 1.0 GHz grade"),
]


def fail(text):
    print(f"handoff: FAIL, {text}")
    sys.exit(1)


def describe(name):
    for pattern, text in DESCRIPTIONS:
        if fnmatch.fnmatch(name, pattern):
            return text
    fail(f"no description for {name} in {os.path.basename(__file__)}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(seconds):
    return datetime.datetime.fromtimestamp(seconds).isoformat(timespec="seconds")


def git(*words):
    try:
        return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git {' '.join(words)}: {error}")


def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"no sign-off report at {path}")
    with open(path) as source:
        report = json.load(source)
    for key in ("verdict", "inputs"):
        if key not in report:
            fail(f"{path} gives no {key}")
    if report["verdict"] in ("FAIL", "ERROR"):
        fail(f"the sign-off run in {folder} ended {report['verdict']}")
    return report, os.path.getmtime(path)


def main():
    parser = argparse.ArgumentParser(description="Gathers a hand-off folder and writes its manifest.")
    parser.add_argument("folder")
    parser.add_argument("files", nargs="+", metavar="NAME=SOURCE")
    parser.add_argument("--run", required=True, help="folder of the sign-off run")
    parser.add_argument("--layout", required=True, help="routed DEF, as the sign-off run read it")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, as the sign-off run read it")
    parser.add_argument("--views", required=True, help="folder of the views, which must be newer than the layout")
    arguments = parser.parse_args()

    # every input is looked at before the folder is touched
    pairs = []
    for entry in arguments.files:
        name, _, source = entry.partition("=")
        if not name or not source:
            fail(f"{entry} is not NAME=SOURCE")
        describe(name)
        pairs.append((name, source))
    missing = [source for source in [arguments.layout, arguments.netlist] + [source for _, source in pairs]
               if not os.path.isfile(source)]
    for source in dict.fromkeys(missing):
        print(f"handoff: missing {source}")
    if missing:
        fail(f"{len(set(missing))} inputs missing (layout: make finish, views: make views, parasitics: a sign-off run)")
    report, finished = read_report(arguments.run)

    # the run must have read this layout, netlist and constraints
    read = report["inputs"]
    for label, path in (("layout", arguments.layout), ("netlist", arguments.netlist)):
        if sha256(path) not in read.values():
            fail(f"the sign-off run in {arguments.run} did not read this {label}, {path}")
    for _, source in pairs:
        if source.startswith("constraints" + os.sep) and source not in read:
            fail(f"the sign-off run in {arguments.run} did not read {source}")
        if source in read and sha256(source) != read[source]:
            fail(f"{source} has changed since the sign-off run in {arguments.run}")

    # views must come from this layout, not an earlier one
    views = os.path.realpath(arguments.views) + os.sep
    stale = [source for _, source in pairs if os.path.realpath(source).startswith(views)
             and os.path.getmtime(source) < os.path.getmtime(arguments.layout)]
    for source in stale:
        print(f"handoff: {source} is older than {arguments.layout}")
    if stale:
        fail(f"{len(stale)} views come from an earlier layout (make views)")

    commit = git("rev-parse", "HEAD").strip() + ("-dirty" if git("status", "--porcelain").strip() else "")

    if os.path.isdir(arguments.folder):
        shutil.rmtree(arguments.folder)
    os.makedirs(arguments.folder)
    rows = []
    for name, source in pairs:
        target = os.path.join(arguments.folder, name)
        shutil.copyfile(source, target)
        rows.append((f"``{name}``", f"{os.path.getsize(target):,}", sha256(target), describe(name)))

    widths = [max(len(row[column]) for row in rows + [("file", "bytes", "sha256", "content")]) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    name = report.get("name", "")
    lines = [
        f"{name} hand-off",
        "=" * len(f"{name} hand-off"),
        "",
        f"Gathered at commit ``{commit}``. The parasitics come from the sign-off run of ``{name}`` in "
        f"``{arguments.run}`` (sign-off {report.get('version', '')}), which ended SIGNOFF {report['verdict']} "
        f"at {stamp(finished)} and read this layout, its synthesized netlist and both SDC files.",
        "",
        rule,
    ]
    for row in [("file", "bytes", "sha256", "content"), None] + rows:
        lines.append(rule if row is None else "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines += [rule, "", NOTES]
    extractions = {row[2] for row in rows if row[0].endswith('.spef``')}
    if len(extractions) == 1:
        lines[-1] += " The SPEF files of all corners are one extraction, because the kit has one set of extraction rules."
    lines += ["", "Sources:", ""]
    lines += [f"- ``{name}`` from ``{source}``" for name, source in pairs]
    with open(os.path.join(arguments.folder, "MANIFEST.rst"), "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"handoff: {len(pairs)} files and MANIFEST.rst in {arguments.folder}, commit {commit}, "
          f"sign-off {report['verdict']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
