#!/usr/bin/env python3
import argparse
import json
import math
import os
import sys

READ_TO_ISSUE = 2
TWIDDLE_TO_ISSUE = 3

PARTS = ("re", "im")
PORTS = ("a", "b", "c")

# operand source codes shared by the element array and the tables
SOURCE_NAMES = (
    ["SOURCE_READ%d_%s" % (j, part.upper()) for j in range(4) for part in PARTS]
    + ["SOURCE_TWIDDLE%d_%s" % (j, part.upper()) for j in range(1, 4) for part in PARTS]
    + ["SOURCE_RESULT%d" % e for e in range(4)]
    + ["SOURCE_ONE", "SOURCE_NEG_ZERO", "SOURCE_COEF_RE", "SOURCE_COEF_IM", "SOURCE_HOLD"]
)


class ScheduleError(Exception):
    pass


class Tables:
    """Operand selections and hold registers of one butterfly schedule."""

    def __init__(self, schedule, label):
        self.label = label
        self.period = schedule["ii"]
        self.depth = schedule["depth"]
        self.elements = schedule["elements"]
        self.loop = schedule["loop"]
        self.reads = {entry["input"]: entry["edge"] for entry in schedule["reads"]}
        self.twiddles = {entry["input"]: entry["edge"] for entry in schedule["twiddle_reads"]}
        self.writes = {entry["output"]: entry for entry in schedule["writes"]}
        self.ops = {entry["name"]: entry for entry in schedule["ops"]}
        self.holds = []
        self.hold_index = {}
        self.operands = {}
        self.negations = {}
        self.write_sources = {}

        self.check_slots()
        for op in sorted(self.ops.values(), key=lambda entry: (entry["edge"], entry["element"])):
            slot = op["edge"] % self.period
            for port, name in enumerate(PORTS):
                code, negate = self.source(op[name], op["edge"], "%s.%s" % (op["name"], name))
                self.operands[(op["element"], port, slot)] = code
                if negate:
                    self.negations[(op["element"], port, slot)] = True
        for k, entry in sorted(self.writes.items()):
            for part in PARTS:
                code, _ = self.source({"op": entry[part], "neg": False}, entry["edge"],
                                      "write %d %s" % (k, part))
                self.write_sources[(k, part)] = code

    def check_slots(self):
        taken = {}
        for op in self.ops.values():
            key = (op["element"], op["edge"] % self.period)
            if key in taken:
                raise ScheduleError("%s: %s and %s share element %d in slot %d" % (
                    self.label, taken[key], op["name"], key[0], key[1]))
            taken[key] = op["name"]
        classes = [edge % self.period for edge in self.twiddles.values()]
        if len(set(classes)) != len(classes):
            raise ScheduleError("%s: twiddle reads share a slot class" % self.label)

    def base(self, source):
        # base code, first and last edge at which it can be captured by an issue or a write
        if "x" in source:
            j = source["x"]
            code = "SOURCE_READ%d_%s" % (j, source["part"].upper())
            first = self.reads[j] + READ_TO_ISSUE
            return ("x", j, source["part"]), code, first, first + self.period - 1
        if "w" in source:
            j = source["w"]
            code = "SOURCE_TWIDDLE%d_%s" % (j, source["part"].upper())
            first = self.twiddles[j] + TWIDDLE_TO_ISSUE
            return ("w", j, source["part"]), code, first, first + self.period - 1
        op = self.ops[source["op"]]
        first = op["edge"] + self.depth
        return ("op", op["name"]), "SOURCE_RESULT%d" % op["element"], first, first

    def source(self, source, edge, what):
        if "const" in source:
            return {"one": "SOURCE_ONE", "neg_zero": "SOURCE_NEG_ZERO"}[source["const"]], source.get("neg", False)
        value, code, first, last = self.base(source)
        if edge < first:
            raise ScheduleError("%s: %s uses %s at edge %d, ready at %d" % (
                self.label, what, value, edge, first))
        level = 0 if edge <= last else math.ceil((edge - last) / self.period)
        for n in range(1, level + 1):
            key = (value, n)
            if key not in self.hold_index:
                self.hold_index[key] = len(self.holds)
                load_edge = last + (n - 1) * self.period
                self.holds.append({"value": value, "level": n, "source": code,
                                   "slot": load_edge % self.period})
            code = "SOURCE_HOLD + %d" % self.hold_index[key]
        return code, source.get("neg", False)


def case_lines(function, width, items, default):
    lines = ["    case (%s)" % width]
    for key, value in items:
        lines.append("        %s: %s = %s;" % (key, function, value))
    lines.append("        default: %s = %s;" % (function, default))
    lines.append("    endcase")
    return lines


def emit_edges(tables, prefix):
    name = prefix.lower()
    lines = []
    lines.append("localparam %s_PERIOD = %d;" % (prefix, tables.period))
    lines.append("localparam %s_LOOP = %d;" % (prefix, tables.loop))
    for j, edge in sorted(tables.reads.items()):
        lines.append("localparam %s_READ_EDGE%d = %d;" % (prefix, j, edge))
    for j, edge in sorted(tables.twiddles.items()):
        lines.append("localparam %s_TWIDDLE_EDGE%d = %d;" % (prefix, j, edge))
    for k, entry in sorted(tables.writes.items()):
        lines.append("localparam %s_WRITE_EDGE%d = %d;" % (prefix, k, entry["edge"]))

    for kind, table in (("read", tables.reads), ("twiddle", tables.twiddles),
                        ("write", {k: entry["edge"] for k, entry in tables.writes.items()})):
        lines.append("")
        lines.append("function integer %s_%s_edge;" % (name, kind))
        lines.append("    input integer index;")
        items = [("%d" % k, "%d" % edge) for k, edge in sorted(table.items())]
        lines += case_lines("%s_%s_edge" % (name, kind), "index", items, "0")
        lines.append("endfunction")
    return lines


def emit_operands(tables, prefix):
    name = prefix.lower()
    lines = []
    lines.append("localparam %s_PERIOD = %d;" % (prefix, tables.period))
    lines.append("localparam %s_HOLDS = %d;" % (prefix, len(tables.holds)))
    lines.append("")

    def key(element, port, slot):
        return "{2'd%d, 2'd%d, 3'd%d}" % (element, port, slot)

    lines.append("function [5:0] %s_operand;" % name)
    lines.append("    input [1:0] element;")
    lines.append("    input [1:0] port;")
    lines.append("    input [2:0] slot;")
    items = [(key(*k), v) for k, v in sorted(tables.operands.items())]
    lines += case_lines("%s_operand" % name, "{element, port, slot}", items, "SOURCE_NEG_ZERO")
    lines.append("endfunction")
    lines.append("")

    lines.append("function %s_negate;" % name)
    lines.append("    input [1:0] element;")
    lines.append("    input [1:0] port;")
    lines.append("    input [2:0] slot;")
    items = [(key(*k), "1'b1") for k in sorted(tables.negations)]
    lines += case_lines("%s_negate" % name, "{element, port, slot}", items, "1'b0")
    lines.append("endfunction")
    lines.append("")

    lines.append("function [5:0] %s_hold_source;" % name)
    lines.append("    input [4:0] hold;")
    items = [("5'd%d" % h, entry["source"]) for h, entry in enumerate(tables.holds)]
    lines += case_lines("%s_hold_source" % name, "hold", items, "SOURCE_NEG_ZERO")
    lines.append("endfunction")
    lines.append("")

    lines.append("function [2:0] %s_hold_slot;" % name)
    lines.append("    input [4:0] hold;")
    items = [("5'd%d" % h, "3'd%d" % entry["slot"]) for h, entry in enumerate(tables.holds)]
    lines += case_lines("%s_hold_slot" % name, "hold", items, "3'd7")
    lines.append("endfunction")
    lines.append("")

    lines.append("function [5:0] %s_write_source;" % name)
    lines.append("    input [1:0] port;")
    lines.append("    input part;")
    items = [("{2'd%d, 1'b%d}" % (k, PARTS.index(part)), code)
             for (k, part), code in sorted(tables.write_sources.items())]
    lines += case_lines("%s_write_source" % name, "{port, part}", items, "SOURCE_NEG_ZERO")
    lines.append("endfunction")
    return lines


def hold_comments(tables, prefix):
    lines = []
    for h, entry in enumerate(tables.holds):
        value = entry["value"]
        label = "x%d.%s" % (value[1], value[2]) if value[0] == "x" else (
            "w%d.%s" % (value[1], value[2]) if value[0] == "w" else value[1])
        lines.append("// %s hold %d: %s, level %d, loaded in slot %d" % (
            prefix.lower(), h, label, entry["level"], entry["slot"]))
    return lines


def write_include(path, lines):
    header = ["// generated by model/emit_tables.py from model/schedule_r4.json and model/schedule_r2.json, do not edit",
              ""]
    with open(path, "w") as handle:
        handle.write("\n".join(header + lines) + "\n")


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    rtl = os.path.join(here, "..", "rtl")
    parser = argparse.ArgumentParser()
    parser.add_argument("--radix4", default=os.path.join(here, "schedule_r4.json"))
    parser.add_argument("--radix2", default=os.path.join(here, "schedule_r2.json"))
    parser.add_argument("--operands", default=os.path.join(rtl, "element_tables.vh"),
                        help="operand tables, included by the element array")
    parser.add_argument("--edges", default=os.path.join(rtl, "schedule_edges.vh"),
                        help="read, twiddle and write edges, included by the address generator")
    args = parser.parse_args()

    try:
        with open(args.radix4) as handle:
            radix4 = Tables(json.load(handle), "radix-4")
        with open(args.radix2) as handle:
            radix2 = Tables(json.load(handle), "radix-2")
    except ScheduleError as error:
        print("emit_tables: %s" % error, file=sys.stderr)
        return 1
    if radix4.elements != radix2.elements:
        print("emit_tables: element counts differ", file=sys.stderr)
        return 1

    # each module includes only the functions it calls, so none counts against its coverage
    lines = ["localparam TABLE_ELEMENTS = %d;" % radix4.elements,
             "localparam TABLE_DEPTH = %d;" % radix4.depth,
             ""]
    for code, name in enumerate(SOURCE_NAMES):
        lines.append("localparam [5:0] %s = 6'd%d;" % (name, code))
    lines.append("")
    lines += hold_comments(radix4, "R4")
    lines += hold_comments(radix2, "R2")
    lines.append("")
    lines += emit_operands(radix4, "R4")
    lines.append("")
    lines += emit_operands(radix2, "R2")
    write_include(args.operands, lines)

    lines = emit_edges(radix4, "R4")
    lines.append("")
    lines += emit_edges(radix2, "R2")
    write_include(args.edges, lines)

    print("emit_tables: radix-4 %d holds, radix-2 %d holds, wrote %s and %s" % (
        len(radix4.holds), len(radix2.holds), os.path.relpath(args.operands), os.path.relpath(args.edges)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
