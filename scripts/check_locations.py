#!/usr/bin/env python3
import argparse
import os
import sys

from locations import read_locations


def main():
    parser = argparse.ArgumentParser(description="Compares the pin and macro locations of a DEF with the record.")
    parser.add_argument("def_file")
    parser.add_argument("record")
    parser.add_argument("--macros", default="fakeram_*", help="pattern of the macro masters")
    arguments = parser.parse_args()

    if not os.path.exists(arguments.record):
        print(f"locations: FAIL, no record at {arguments.record} (make record-locations on the base revision)")
        return 1
    with open(arguments.record) as source:
        recorded = {line.strip() for line in source if line.strip() and not line.startswith("#")}
    if not recorded:
        print(f"locations: FAIL, {arguments.record} is empty")
        return 1
    found = set(read_locations(arguments.def_file, arguments.macros))
    missing = sorted(recorded - found)
    extra = sorted(found - recorded)
    for line in missing[:20]:
        print(f"recorded, not in the DEF: {line}")
    for line in extra[:20]:
        print(f"in the DEF, not recorded: {line}")
    if missing or extra:
        print(f"locations: FAIL, {len(missing)} recorded lines differ and {len(extra)} lines are new")
        return 1
    print(f"locations: PASS, {len(recorded)} lines equal the record")
    return 0


if __name__ == "__main__":
    sys.exit(main())
