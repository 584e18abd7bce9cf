import fnmatch
import re

PLACEMENT_STATUS = ("PLACED", "FIXED", "COVER", "FIRM")


def def_entries(text, section):
    """Returns the token lists of the entries of a DEF section, each without its leading '-'."""
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (section, section), text, re.S | re.M)
    if not match:
        raise SystemExit(f"locations: the DEF has no {section} section")
    return [entry.split()[1:] for entry in match.group(1).split(";") if entry.strip().startswith("-")]


def read_locations(path, macro_pattern):
    """Lines that give the outline, every pin shape and every macro with its place and orientation."""
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    outline = re.search(r"^DIEAREA(.*?);", text, re.M)
    if not units or not outline:
        raise SystemExit("locations: the DEF has no units or die area")
    lines = {f"units {units.group(1)}", "outline " + " ".join(re.findall(r"-?\d+", outline.group(1)))}

    for tokens in def_entries(text, "PINS"):
        name = tokens[0]
        shapes = []
        place = None
        ports = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "PORT" and (shapes or place):
                ports.append((shapes, place))
                shapes, place = [], None
            elif token == "LAYER":
                numbers = [value for value in tokens[index + 2:index + 10] if value not in "()"]
                shapes.append(f"{tokens[index + 1]} {' '.join(numbers[:4])}")
                index += 9
            elif token in PLACEMENT_STATUS:
                place = f"{tokens[index + 2]} {tokens[index + 3]} {tokens[index + 5]}"
                index += 5
            index += 1
        ports.append((shapes, place))
        for shapes, place in ports:
            if place is None:
                raise SystemExit(f"locations: pin {name} is not placed")
            for shape in shapes:
                lines.add(f"pin {name} {shape} at {place}")

    macros = 0
    for tokens in def_entries(text, "COMPONENTS"):
        name, master = tokens[0], tokens[1]
        if not fnmatch.fnmatch(master, macro_pattern):
            continue
        for index, token in enumerate(tokens):
            if token in PLACEMENT_STATUS:
                lines.add(f"macro {name} {master} at {tokens[index + 2]} {tokens[index + 3]} {tokens[index + 5]}")
                macros += 1
                break
        else:
            raise SystemExit(f"locations: macro {name} is not placed")
    if not macros:
        raise SystemExit(f"locations: no macro matches {macro_pattern}")
    return sorted(lines)
