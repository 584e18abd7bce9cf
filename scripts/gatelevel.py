import glob
import os
import re
import shlex
import subprocess

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
VT_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_SL")


def read_netlist(path):
    """Returns the top module's ports {name: (direction, width)} and instances [(cell, name, {pin: net})]."""
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    ports = {}
    instances = []
    aliases = {}
    for statement in text.split(";"):
        statement = statement.replace("endmodule", "").strip()
        if not statement or statement.startswith("module"):
            continue
        declaration = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
        if declaration:
            width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 0
            ports[declaration.group(5)] = (declaration.group(1), width)
            continue
        if statement.startswith(("wire", "reg ")):
            continue
        assignment = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assignment:
            aliases[assignment.group(1)] = assignment.group(2)
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise ValueError("cannot read netlist statement: " + statement[:120])
        pins = {pin: (net or "").strip() for pin, net in CONNECTION.findall(match.group(3))}
        instances.append((match.group(1), match.group(2).strip(), pins))
    return ports, instances, aliases


def write_cell_models(kit, path):
    """Writes the kit's behavioural cell models once for each Vt flavour that the netlists use."""
    primitives = {}
    modules = []
    for model in sorted(glob.glob(os.path.join(kit, "verilog", "stdcell", "asap7sc7p5t_*_RVT_*.v"))) + [
        os.path.join(kit, "verilog", "stdcell", "empty.v")
    ]:
        with open(model) as source:
            text = source.read()
        for name, body in re.findall(r"(?ms)^\s*primitive\s+(\w+)(.*?)^\s*endprimitive", text):
            primitives.setdefault(name, "primitive " + name + body + "endprimitive\n")
        text = re.sub(r"(?ms)^\s*primitive\s+\w+.*?^\s*endprimitive", "", text)
        modules.append(text)
    with open(path, "w") as target:
        target.write("`timescale 1ns/10ps\n")
        target.write("".join(primitives.values()))
        for suffix in VT_SUFFIXES:
            for text in modules:
                target.write(text.replace("_ASAP7_75t_R", suffix))
                target.write("\n")


def simulate(simulator, sources, top, work):
    """Compiles and runs the sources with the simulator's command; returns its exit code and output."""
    file_list = os.path.join(work, top + ".f")
    with open(file_list, "w") as target:
        target.write("\n".join(sources) + "\n")
    command = shlex.split(simulator) + ["-f", file_list, "--top", top]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(work, top + ".log"), "w") as log:
        log.write(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def port_connections(ports, driven):
    """Connects every port of the top to the named testbench signals, inputs elsewhere to 0."""
    connections = []
    for port, (direction, width) in sorted(ports.items()):
        if port in driven:
            connections.append(f".{port}({driven[port]})")
        elif direction == "input":
            connections.append(f".{port}({max(width, 1)}'d0)")
        else:
            connections.append(f".{port}()")
    return connections
