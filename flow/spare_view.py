#!/usr/bin/env python3
"""Write the spare cells of a routed layout, one line each, from its DEF."""

import argparse
import csv
import re
import sys

SPARE = re.compile(r"^spare_(c\d+)_(?:(hold)|([a-z0-9]+)_\d+)$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
OUTPUTS = {"Y", "QN", "GCLK", "H", "L"}
HEADER = "# generated from the final DEF of the layout by flow/spare_view.py (make handoff); do not edit"


def read_def(path):
    units = None
    found = []
    pins_of = {}
    nets = {}
    section = None
    record = ""
    net = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if units is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if section is None:
                if line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                record += " " + stripped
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
            else:
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    nets[net] = []
                    text = stripped[2 + len(net) + 1:]
                elif net is not None:
                    text = stripped
                else:
                    continue
                head = re.split(r"(?:^|\s)\+\s|;", text)[0]
                for inst, pin in PIN.findall(head):
                    nets[net].append((inst, pin))
                    if inst.startswith("spare_"):
                        pins_of.setdefault(inst, []).append((pin, net))
                if head != text:
                    net = None
    if units is None:
        raise SystemExit(f"{path}: no UNITS DISTANCE MICRONS")
    return units, found, pins_of, nets


def read_use(path):
    uses = {}
    with open(path) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        for row in rows:
            uses[row["instance"]] = (row["function"], row["net"])
    return uses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--use", help="the spares that metal-only changes use, with their function and net")
    args = parser.parse_args()

    units, found, pins_of, nets = read_def(args.def_file)
    if not found:
        raise SystemExit(f"{args.def_file}: no spare cells")
    uses = read_use(args.use) if args.use else {}

    # A spare is used where one of its outputs drives a net with other pins on it.
    rows = []
    problems = []
    for name, cell, x, y, orient, cluster, kind in found:
        driven = [net for pin, net in pins_of.get(name, []) if pin in OUTPUTS and len(nets.get(net, [])) > 1]
        if kind == "hold":
            function, net = "tie of the cluster's spare inputs", driven[0] if driven else ""
        elif driven:
            if name not in uses:
                problems.append(f"{name} drives {driven[0]}, but no change lists its use")
                continue
            function, net = uses[name]
            if net not in driven:
                problems.append(f"{name} drives {', '.join(driven)}, the change lists {net}")
        else:
            if name in uses:
                problems.append(f"{name} is listed as {uses[name][0]}, but drives nothing")
            function, net = "free", ""
        rows.append((name, cell, x, y, orient, cluster, kind, function, net))
    if problems:
        for problem in problems:
            print(f"spare_view: {problem}", file=sys.stderr)
        raise SystemExit(f"spare_view: {len(problems)} spares disagree with the list of uses")

    rows.sort(key=lambda entry: (entry[5], entry[6] != "hold", entry[0]))
    with open(args.output, "w", newline="") as handle:
        handle.write(HEADER + "\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["instance", "cell", "x_um", "y_um", "orient", "cluster", "kind", "function", "net"])
        for name, cell, x, y, orient, cluster, kind, function, net in rows:
            writer.writerow([name, cell, f"{x / units:.3f}", f"{y / units:.3f}", orient, cluster, kind, function, net])
    clusters = len({entry[5] for entry in rows})
    used = sum(1 for entry in rows if entry[7] not in ("free",) and entry[6] != "hold")
    print(f"spare_view: {len(rows)} spare and tie cells in {clusters} clusters, {used} used, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
