#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys


def read_modules(path):
    """Cells, area and cell kinds of each module of the cell usage report."""
    modules = {}
    name = None
    for line in open(path):
        header = re.match(r"=== (.+) ===", line)
        if header:
            name = header.group(1)
            modules[name] = {"cells": 0, "area": 0.0, "kinds": {}}
            continue
        if name is None or name == "design hierarchy":
            continue
        total = re.match(r"\s+(\d+)\s+([\d.]+) cells$", line)
        kind = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
        if total:
            modules[name]["cells"] = int(total.group(1))
            modules[name]["area"] = float(total.group(2))
        elif kind:
            modules[name]["kinds"][kind.group(3)] = int(kind.group(1))
    if not modules:
        sys.exit("unit_cells: %s holds no module" % path)
    return modules


def count(kinds, pattern):
    return sum(number for cell, number in kinds.items() if re.match(pattern, cell))


def instances(top_file):
    """Instances of the top module, in the order written, with their modules."""
    found = []
    for match in re.finditer(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\(", open(top_file).read(), re.M | re.S):
        found.append((match.group(2), match.group(1)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("runtime")
    parser.add_argument("--top", default="moth_pbc")
    parser.add_argument("--top-file", default="rtl/moth_pbc.sv")
    parser.add_argument("--by-module", action="store_true", help="one row for each module with its own border")
    args = parser.parse_args()

    modules = read_modules(args.cells)
    if args.top not in modules:
        sys.exit("unit_cells: no module %s in %s" % (args.top, args.cells))

    # variants of one module (name$1) are its further instances
    rows = []
    used = {}
    if args.by_module:
        for name in modules:
            if name not in ("design hierarchy", args.top):
                rows.append((name, name.split("$")[0], modules[name]))
                used[name] = 1
    for instance, module in ([] if args.by_module else instances(args.top_file)):
        variants = sorted(name for name in modules if name == module or name.startswith(module + "$"))
        taken = used.get(module, 0)
        if taken >= len(variants):
            sys.exit("unit_cells: no cells reported for %s (%s)" % (instance, module))
        used[module] = taken + 1
        rows.append((instance, module, modules[variants[taken]]))
    rows.append(("(top level)", args.top, modules[args.top]))
    accounted = sum(used.values()) + 1
    if accounted != len(modules) - ("design hierarchy" in modules):
        sys.exit("unit_cells: %d modules reported, %d accounted for" % (len(modules), accounted))

    commit = subprocess.run(["git", "describe", "--always"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "design.json"],
                             capture_output=True, text=True).stdout.strip()
    source = "commit ``%s``%s" % (commit, " with uncommitted changes to the sources" if changed else "") if commit else "an RTL tree outside version control"
    runtime = open(args.runtime).read().split()
    seconds = float(runtime[0])
    memory_mb = int(runtime[2]) / 1024 if len(runtime) > 2 else 0

    header = ("Unit", "Module", "Cells", "Area (um2)", "Flip-flops", "Clock gates", "Memories")
    table = []
    totals = [0, 0.0, 0, 0, 0]
    for instance, module, figures in rows:
        kinds = figures["kinds"]
        values = [figures["cells"], figures["area"], count(kinds, r"(DFF|SDF|ASYNC)"),
                  count(kinds, r"ICG"), count(kinds, r"fake")]
        totals = [total + value for total, value in zip(totals, values)]
        table.append((instance, module) + tuple(values))
    table.append(("Total", "") + tuple(totals))

    text = [[str(cell) if not isinstance(cell, float) else "%.1f" % cell for cell in row] for row in table]
    widths = [max(len(column), *(len(row[index]) for row in text)) for index, column in enumerate(header)]
    rule = " ".join("=" * width for width in widths)
    print("Cells by unit")
    print("=============")
    print()
    print("Synthesis of %s at the slow corner, %.1f s of wall time and %.0f MB." % (source, seconds, memory_mb))
    print("Cells include the memories, clock gates and tie cells.")
    print()
    print(rule)
    print(" ".join(column.ljust(width) for column, width in zip(header, widths)).rstrip())
    print(rule)
    for row in text:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
