#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

import numpy

SPARE = re.compile(r"^spare_(c\d+)_(?:(hold)|([a-z0-9]+)_\d+)$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class Failed(Exception):
    pass


def read_lef_pins(paths):
    pins = {}
    sizes = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    pins[macro][pin] = "SUPPLY"
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return pins, sizes


def read_def(path):
    units = None
    components = {}
    nets = {}
    connections = defaultdict(list)
    section = None
    record = ""
    net = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if units is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", stripped)
                if match:
                    units = int(match.group(1))
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                net = None
                continue
            if section == "components":
                record += " " + stripped
                if not record.endswith(";"):
                    continue
                match = COMPONENT.match(record.strip())
                if not match:
                    words = record.split()
                    if len(words) >= 3 and words[0] == "-":
                        components[words[1]] = (words[2], None, None, None)
                    record = ""
                    continue
                name, cell, _, x, y, orient = match.groups()
                components[name] = (cell, int(x), int(y), orient)
                record = ""
            elif section == "nets":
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
                    connections[(inst, pin)].append(net)
                if head != text:
                    net = None
    if units is None:
        raise Failed(f"{path}: no UNITS DISTANCE MICRONS")
    if not components:
        raise Failed(f"{path}: no COMPONENTS")
    if not nets:
        raise Failed(f"{path}: no NETS")
    return units, components, nets, connections


def read_view(path):
    with open(path) as handle:
        first = handle.readline()
        if not first.startswith("# generated"):
            raise Failed(f"{path}: the first line does not say that the view is generated")
        rows = list(csv.DictReader(handle))
    if not rows:
        raise Failed(f"{path}: no spares listed")
    for field in ("instance", "cell", "x_um", "y_um", "cluster", "kind", "function", "net"):
        if field not in rows[0]:
            raise Failed(f"{path}: no column {field}")
    return rows


def read_plan(paths):
    plan = {}
    for path in paths:
        text = open(path).read()
        for name in ("spare_clusters", "spare_reach_clusters", "spare_tie", "spare_reach", "spare_bin_size",
                     "spare_row_width"):
            match = re.search(rf"^set {name} (\S+)", text, re.M)
            if match:
                plan[name] = match.group(1)
        match = re.search(r"^set spare_cells \{([^}]*)\}", text, re.M)
        if match:
            words = match.group(1).split()
            if not words or len(words) % 3:
                raise Failed(f"{path}: spare_cells is not a list of kind, master and count")
            plan["cells"] = {words[i]: (words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)}
    for name in ("spare_clusters", "spare_reach_clusters", "spare_tie", "spare_reach", "spare_bin_size",
                 "spare_row_width", "cells"):
        if name not in plan:
            setting = "spare_cells" if name == "cells" else name
            raise Failed(f"{' '.join(paths)}: no setting {setting}")
    return plan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--view", required=True, help="committed list of spares")
    parser.add_argument("--settings", action="append", required=True,
                        help="flow settings with the planned mix, a derivative's after the full-size ones")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for pin directions and sizes")
    args = parser.parse_args()

    def fail(reason):
        print(f"spares: {reason}")
        print("CHECK spares FAIL - 0")
        return 1

    try:
        plan = read_plan(args.settings)
        rows = read_view(args.view)
        pins, sizes = read_lef_pins(args.lef)
        units, components, nets, connections = read_def(args.def_file)
    except (OSError, Failed) as error:
        return fail(error)
    print(f"spares: {args.def_file}: {len(components)} components, {len(nets)} nets")
    print(f"spares: {args.view}: {len(rows)} spare and tie cells")

    faults = []

    # every listed spare, where the view puts it
    listed = set()
    use = {}
    for row in rows:
        name = row["instance"]
        listed.add(name)
        use[name] = (row["function"], row["net"])
        if name not in components:
            faults.append(f"{name} of the view is not present in the layout")
            continue
        cell, x, y, _ = components[name]
        if cell != row["cell"]:
            faults.append(f"{name} is a {cell}, the view lists a {row['cell']}")
        if x is None:
            faults.append(f"{name} is not placed")
        elif abs(x / units - float(row["x_um"])) > 0.0005 or abs(y / units - float(row["y_um"])) > 0.0005:
            faults.append(f"{name} at ({x / units:.3f}, {y / units:.3f}) um is not at its location in the view "
                          f"({row['x_um']}, {row['y_um']})")
    in_layout = {name for name in components if SPARE.match(name)}
    for name in sorted(in_layout - listed):
        faults.append(f"{name} is in the layout but not in the view")

    # ties and open outputs
    clusters = defaultdict(Counter)
    tie_master = plan["spare_tie"]
    for name in sorted(in_layout):
        match = SPARE.match(name)
        cluster = match.group(1)
        cell = components[name][0]
        tie_net = f"spare_{cluster}_tie"
        directions = pins.get(cell)
        if directions is None:
            faults.append(f"{name}: no LEF for {cell}")
            continue
        if match.group(2):
            clusters[cluster]["hold"] += 1
            if cell != tie_master:
                faults.append(f"{name} is a {cell}, not the tie cell {tie_master}")
            drivers = [pin for pin, direction in directions.items() if direction == "OUTPUT"]
            if [connections.get((name, pin), []) for pin in drivers] != [[tie_net]]:
                faults.append(f"{name} does not drive {tie_net}")
            foreign = [f"{inst}/{pin}" for inst, pin in nets.get(tie_net, [])
                       if inst != "PIN" and not inst.startswith(f"spare_{cluster}_")]
            if foreign:
                faults.append(f"{tie_net} reaches cells outside its cluster: {', '.join(foreign[:4])}")
            continue
        kind = match.group(3)
        clusters[cluster][kind] += 1
        planned = plan["cells"].get(kind)
        if planned and cell != planned[0]:
            faults.append(f"{name} is a {cell}, the plan has {planned[0]} for {kind}")
        # a spare that a metal-only change uses drives the net that the view gives it
        function, listed_net = use.get(name, ("free", ""))
        if function != "free":
            driven = [net for pin, direction in directions.items() if direction == "OUTPUT"
                      for net in connections.get((name, pin), []) if len(nets.get(net, [])) > 1]
            if listed_net not in driven:
                faults.append(f"{name} is listed as used ({function}) on {listed_net or 'no net'}, "
                              f"but drives {', '.join(driven) or 'nothing'}")
            if cell.startswith("SDF") and connections.get((name, "SI"), []) == [tie_net]:
                faults.append(f"{name} is used, but on no scan chain")
            continue
        for pin, direction in directions.items():
            held = connections.get((name, pin), [])
            if direction == "INPUT" and held != [tie_net]:
                faults.append(f"{name}/{pin}: inputs tied to {tie_net}, found {held or 'no net'}")
            elif direction == "OUTPUT":
                loads = [f"{inst}/{other}" for net in held for inst, other in nets[net] if (inst, other) != (name, pin)]
                if loads:
                    faults.append(f"{name}/{pin}: listed free, but its output drives {', '.join(loads[:4])}")
        if cell.startswith("SDF"):
            chained = [net for pin in ("SI", "QN", "Q") for net in connections.get((name, pin), []) if net != tie_net]
            if chained:
                faults.append(f"{name} on no scan chain, found its scan pins on {', '.join(chained)}")

    # counts as planned
    low = int(plan["spare_clusters"])
    high = low + int(plan["spare_reach_clusters"])
    if not low <= len(clusters) <= high:
        faults.append(f"{len(clusters)} clusters, the plan has {low} to {high}")
    for cluster, counts in sorted(clusters.items()):
        expected = Counter({kind: count for kind, (_, count) in plan["cells"].items()})
        expected["hold"] = 1
        if counts != expected:
            differences = [f"{kind} {counts[kind]} of {expected[kind]}" for kind in sorted(set(counts) | set(expected))
                           if counts[kind] != expected[kind]]
            faults.append(f"cluster {cluster} counts differ from the plan: {', '.join(differences)}")

    # reach on the final layout, from every logic cell to the nearest spare of each master
    def centre(name):
        cell, x, y, orient = components[name]
        width, height = sizes.get(cell, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / units + width / 2, y / units + height / 2

    logic = [centre(name) for name, (cell, x, y, _) in components.items()
             if x is not None and not SPARE.match(name) and not NOT_LOGIC.match(cell)
             and cell in sizes and sizes[cell][1] < 1.0]
    by_master = defaultdict(list)
    for name in in_layout:
        by_master[components[name][0]].append(centre(name))
    by_master_count = Counter(components[name][0] for name in in_layout)
    area = sum(sizes[cell][0] * sizes[cell][1] for cell in (components[name][0] for name in in_layout) if cell in sizes)
    print(f"spares: {len(in_layout)} spare and tie cells in {len(clusters)} clusters, {area:.2f} um2")
    logic_x = numpy.array([x for x, _ in logic]).reshape(-1, 1)
    logic_y = numpy.array([y for _, y in logic]).reshape(-1, 1)
    # The plan's reach holds between bin centres before legalization, which may move a cluster
    # by a bin and half its row, so the bound on the final layout is the reach and that much.
    allowance = float(plan["spare_bin_size"]) + float(plan["spare_row_width"]) / 2
    bound = float(plan["spare_reach"]) + allowance
    print(f"spares: reach bound {bound:.2f} um, the plan's {float(plan['spare_reach']):g} um and "
          f"{allowance:.2f} um for legalization")
    if not logic:
        faults.append("no logic cell to measure the reach from")
    for master in sorted({cell for _, (cell, _) in plan["cells"].items()} - set(by_master)):
        faults.append(f"no {master} among the spares, so its reach cannot be measured")
    for master, places in sorted(by_master.items()):
        place_x = numpy.array([x for x, _ in places]).reshape(1, -1)
        place_y = numpy.array([y for _, y in places]).reshape(1, -1)
        farthest = float((numpy.abs(logic_x - place_x) + numpy.abs(logic_y - place_y)).min(axis=1).max())
        free_count = sum(1 for name in in_layout if components[name][0] == master and use.get(name, ("free",))[0] == "free")
        print(f"spares: {master:24s} {by_master_count[master]:4d} cells, {free_count:4d} free, farthest logic cell "
              f"{farthest:6.1f} um (Manhattan) of {len(logic)}")
        if master != tie_master and farthest > bound:
            faults.append(f"{master}: a logic cell lies {farthest:.1f} um from the nearest spare, over the reach "
                          f"bound of {bound:.2f} um")

    for fault in faults:
        print(f"spares: {fault}")
    verdict = "PASS" if not faults else "FAIL"
    print(f"CHECK spares {verdict} {len(faults)} 0")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
