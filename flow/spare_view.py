#!/usr/bin/env python3
"""Write the spare cells of a routed layout, one line each, from its DEF."""

import argparse
import re
import sys

SPARE = re.compile(r"^spare_(c\d+)_(?:(hold)|([a-z0-9]+)_\d+)$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
HEADER = "# generated from the final DEF of the layout by flow/spare_view.py (make handoff); do not edit"


def spares(path):
    units = None
    found = []
    with open(path) as handle:
        inside = False
        record = ""
        for line in handle:
            if units is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END COMPONENTS"):
                break
            record += " " + line.strip()
            if not record.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(record.strip())
            record = ""
            if not match:
                continue
            name, cell, _, x, y, orient = match.groups()
            spare = SPARE.match(name)
            if spare:
                kind = spare.group(2) or spare.group(3)
                found.append((name, cell, int(x), int(y), orient, spare.group(1), kind))
    if units is None:
        raise SystemExit(f"{path}: no UNITS DISTANCE MICRONS")
    return units, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    units, found = spares(args.def_file)
    if not found:
        raise SystemExit(f"{args.def_file}: no spare cells")
    found.sort(key=lambda entry: (entry[5], entry[6] != "hold", entry[0]))
    with open(args.output, "w") as handle:
        handle.write(HEADER + "\n")
        handle.write("instance,cell,x_um,y_um,orient,cluster,kind\n")
        for name, cell, x, y, orient, cluster, kind in found:
            handle.write(f"{name},{cell},{x / units:.3f},{y / units:.3f},{orient},{cluster},{kind}\n")
    clusters = len({entry[5] for entry in found})
    print(f"spare_view: {len(found)} spare and tie cells in {clusters} clusters written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
