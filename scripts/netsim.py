"""Bit-parallel logic simulation of a flat gate-level netlist, with the kit's Liberty functions.

Flip-flops, clock gates and macros cut the netlist: their outputs are sources that the caller sets,
and every combinational net is computed from them, 64 patterns to a word. Used by the metal-only
ECO's patch generator to find the existing nets that carry the terms a change needs.
"""

import glob
import gzip
import os
import re

import numpy as np

LIB_GROUPS = ("AO", "OA", "INVBUF", "SIMPLE")


def _open(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_functions(kit, corner="SS"):
    """Combinational cells of the kit: {cell: {"inputs": [...], "outputs": {pin: expression}}}."""
    cells = {}
    paths = []
    for group in LIB_GROUPS:
        paths += sorted(glob.glob(os.path.join(kit, "lib", "NLDM", f"asap7sc7p5t_{group}_*VT_{corner}_nldm_*.lib*")))
    if not paths:
        raise SystemExit(f"netsim: no Liberty files under {kit}/lib/NLDM")
    cell_re = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
    pin_re = re.compile(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
    dir_re = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
    fun_re = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
    for path in paths:
        cell = pin = None
        with _open(path) as handle:
            for line in handle:
                match = cell_re.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}})
                    pin = None
                    continue
                match = pin_re.match(line)
                if match and cell is not None:
                    pin = match.group(1)
                    continue
                match = dir_re.match(line)
                if match and pin is not None:
                    if match.group(1) == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    continue
                match = fun_re.match(line)
                if match and pin is not None:
                    cell["outputs"][pin] = match.group(1)
    return cells


def _python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"p['\1']", text)


_ident = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"
_inst_re = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(" + _ident + r")\s*\((.*?)\);", re.S | re.M)
_conn_re = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(" + _ident + r")?\s*\)")
_assign_re = re.compile(r"^\s*assign\s+(" + _ident + r")\s*=\s*(" + _ident + r"|1'b[01])\s*;", re.M)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """One flat module: instances with their pin connections, and the nets' drivers and loads."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(";", text.index("module")) + 1:]
        self.insts = {}
        self.masters = {}
        for match in _inst_re.finditer(body):
            master = match.group(1)
            if master in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
                continue
            name = clean(match.group(2))
            pins = {pin: clean(net) for pin, net in _conn_re.findall(match.group(3)) if net}
            self.insts[name] = pins
            self.masters[name] = master
        self.assigns = [(clean(a), clean(b)) for a, b in _assign_re.findall(body)]

    def loads(self, functions):
        """net -> [(inst, pin)] of every input pin."""
        result = {}
        for inst, pins in self.insts.items():
            cell = functions.get(self.masters[inst])
            for pin, net in pins.items():
                if cell is None or pin in cell["inputs"]:
                    result.setdefault(net, []).append((inst, pin))
        return result


class Simulator:
    """Evaluates every combinational net of a netlist from values given to its sources."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.driver = {}
        self.gates = []
        for inst, pins in netlist.insts.items():
            cell = functions.get(netlist.masters[inst])
            if cell is None or not cell["outputs"]:
                continue
            outputs = [(pin, net) for pin, net in pins.items() if pin in cell["outputs"]]
            inputs = [(pin, pins[pin]) for pin in cell["inputs"] if pin in pins]
            for pin, net in outputs:
                self.driver[net] = len(self.gates)
            self.gates.append((inst, inputs, outputs, {pin: compile(_python_expression(cell["outputs"][pin]), inst, "eval")
                                                       for pin, _ in outputs}))
        for target, source in netlist.assigns:
            self.gates.append(("assign " + target, [("A", source)], [("Y", target)], {"Y": compile("p['A']", "assign", "eval")}))
            self.driver[target] = len(self.gates) - 1
        self._order = None

    def order(self):
        if self._order is not None:
            return self._order
        state = {}
        order = []
        for start in range(len(self.gates)):
            if start in state:
                continue
            stack = [(start, 0)]
            while stack:
                gate, index = stack.pop()
                inputs = self.gates[gate][1]
                if index == 0:
                    if state.get(gate) == 2:
                        continue
                    state[gate] = 1
                if index < len(inputs):
                    stack.append((gate, index + 1))
                    source = self.driver.get(inputs[index][1])
                    if source is not None and state.get(source) is None:
                        stack.append((source, 0))
                    continue
                state[gate] = 2
                order.append(gate)
        self._order = order
        return order

    def cone(self, nets):
        """Gates in the fan-in of the given nets, in evaluation order."""
        wanted = set()
        stack = [self.driver[net] for net in nets if net in self.driver]
        while stack:
            gate = stack.pop()
            if gate in wanted:
                continue
            wanted.add(gate)
            for _, net in self.gates[gate][1]:
                source = self.driver.get(net)
                if source is not None and source not in wanted:
                    stack.append(source)
        return [gate for gate in self.order() if gate in wanted]

    def run(self, sources, gates, words):
        """Values of every net of the given gates; sources maps net -> uint64 array, tie nets come from cells."""
        values = dict(sources)
        zero = np.zeros(words, dtype=np.uint64)
        for gate in gates:
            inst, inputs, outputs, code = self.gates[gate]
            p = {pin: values.get(net, zero) for pin, net in inputs}
            for pin, net in outputs:
                value = eval(code[pin])
                if not isinstance(value, np.ndarray):
                    value = ~zero if value else zero
                values[net] = value
        return values
