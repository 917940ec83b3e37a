#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
import tomllib

CLOCKS = ("core_clk", "cfg_clk")
GROUPS = ("prim_", "csr_", "l2_", "lane", "scan_")


def read_ports(netlist, top):
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+{top}\b", line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"\s*endmodule", line):
                break
            match = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*;", line)
            if match:
                direction, _, high, low, name = match.groups()
                ports.append((direction, name, None if high is None else (int(high), int(low))))
    if not ports:
        raise SystemExit(f"{netlist}: no ports of module {top}")
    return ports


def write_wrapper(ports, cell, path):
    names = [name for _, name, _ in ports]
    with open(path, "w") as handle:
        handle.write(f"module {cell}_wrapper ({', '.join(names)});\n")
        for direction, name, width in ports:
            bits = f"[{width[0]}:{width[1]}] " if width else ""
            handle.write(f"  {direction} {bits}{name};\n")
        handle.write(f"  {cell} u_block (\n")
        handle.write(",\n".join(f"    .{name}({name})" for name in names))
        handle.write("\n  );\nendmodule\n")


def bits(ports):
    for direction, name, width in ports:
        if width is None:
            yield direction, name
        else:
            step = 1 if width[1] >= width[0] else -1
            for index in range(width[0], width[1] + step, step):
                yield direction, f"{name}[{index}]"


def read_config(paths):
    clocks, ports, unread = [], [], set()
    for path in paths:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
        timing = data.get("timing", {})
        clocks += timing.get("clock", [])
        ports += timing.get("port", [])
        for entry in data.get("allow", []):
            if entry.get("what") == "unread_input":
                unread.update(entry["names"])
    return clocks, ports, unread


def first(entries, name, mode, key):
    for entry in entries:
        if key in entry and mode in entry.get("modes", [mode]) and fnmatch.fnmatchcase(name, entry["name"]):
            return entry[key]
    return None


def liberty_insertion(path, clock):
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\("([^"]*)"\)', body)
        if index:
            templates[name] = [float(value) for value in index.group(1).split(",")]
    start = text.find(f'pin("{clock}")')
    if start < 0:
        raise SystemExit(f"{path}: no pin {clock}")
    end = text.find("\n    pin(", start + 1)
    pin = text[start:end if end > 0 else len(text)]
    found = {}
    for kind in ("min", "max"):
        match = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{{\s*values\(\"([^\"]*)\"\)", pin)
        if not match:
            raise SystemExit(f"{path}: {clock} has no {kind}_clock_tree_path")
        found["index"] = templates[match.group(1)]
        found[kind] = [float(value) for value in match.group(2).split(",")]
    return found


def port_delays(sdc):
    delays = {}
    pattern = re.compile(r"set_(?:input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\](.*)\[get_ports \{([^}]+)\}\]")
    with open(sdc) as handle:
        for line in handle:
            match = pattern.search(line)
            if not match:
                continue
            value, clock, options, names = match.groups()
            sides = [side for side in ("min", "max") if f"-{side}" in options] or ["min", "max"]
            for name in names.split():
                entry = delays.setdefault(name, {"clock": clock})
                if entry["clock"] != clock:
                    raise SystemExit(f"{sdc}: {name} has delays on {entry['clock']} and {clock}")
                for side in sides:
                    pick = max if side == "max" else min
                    entry[side] = pick(entry.get(side, float(value)), float(value))
    return delays


def derates(sdc):
    found = {}
    for line in open(sdc):
        match = re.match(r"set_timing_derate (?:-cell_delay )?-(early|late) ([0-9.]+)$", line.strip())
        if match:
            found[match.group(1)] = float(match.group(2))
    return found.get("early", 1.0), found.get("late", 1.0)


def read_slacks(path):
    slacks = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 4:
            slacks[fields[0]] = (fields[1], number(fields[2]), number(fields[3]))
    return slacks


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e20 else None


def run_timer(timer, script, environment, log):
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(timer) + [script], env=environment, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise SystemExit(f"timer exited {status}, see {log}")


def group_of(name):
    for group in GROUPS:
        if name.startswith(group):
            return group
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--driver-lib", required=True)
    parser.add_argument("--config", action="append", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="moth_pbc")
    parser.add_argument("--flat-from")
    parser.add_argument("--name", help="check name in the result line")
    args = parser.parse_args()
    name = args.name or f"handoff_timing_{args.mode}_{args.corner}"
    os.makedirs(args.work, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_timing.tcl")
    for path in [args.abstract, args.netlist, args.spef, args.sdc, args.driver_lib] + args.config:
        if not os.path.exists(path):
            raise SystemExit(f"missing input {path}")
    ports = read_ports(args.netlist, args.top)

    # the block flat, or its report from an earlier run on the same layout
    if args.flat_from:
        for file in ("flat.txt", "flat.sdc", "reference.txt"):
            shutil.copy(os.path.join(args.flat_from, file), args.work)
    else:
        environment = dict(os.environ, HANDOFF_ROLE="flat", HANDOFF_WORK=args.work, HANDOFF_LIBS=args.libs,
                           HANDOFF_NETLIST=args.netlist, HANDOFF_TOP=args.top, HANDOFF_SPEF=args.spef,
                           HANDOFF_SDC=args.sdc)
        run_timer(args.timer, script, environment, os.path.join(args.work, "flat.log"))
    flat = read_slacks(os.path.join(args.work, "flat.txt"))
    delays = port_delays(os.path.join(args.work, "flat.sdc"))
    early, late = derates(os.path.join(args.work, "flat.sdc"))

    # Clocks, drivers and loads come from the configuration's budgets. External delays and their
    # clocks come from the mode's own file, which in mode scan is tighter than the budget.
    clock_entries, port_entries, unread = read_config(args.config)
    wrapper = os.path.join(args.work, "wrapper.v")
    write_wrapper(ports, args.top, wrapper)
    lines = []
    for clock in CLOCKS:
        period = first(clock_entries, clock, args.mode, "period_ns")
        uncertainty = first(clock_entries, clock, args.mode, "uncertainty_ns")
        if period is None or uncertainty is None:
            raise SystemExit(f"no period or uncertainty for {clock} in mode {args.mode}")
        lines.append(f"create_clock -name {clock} -period {period * 1000:g} [get_ports {clock}]")
        lines.append(f"set_clock_uncertainty -setup {uncertainty[1] * 1000:g} [get_clocks {clock}]")
        lines.append(f"set_clock_uncertainty -hold {uncertainty[0] * 1000:g} [get_clocks {clock}]")
    lines.append(f"set_timing_derate -early {early} -cell_delay")
    lines.append(f"set_timing_derate -late {late} -cell_delay")
    lines.append(f"set_timing_derate -early {early} -net_delay")
    lines.append(f"set_timing_derate -late {late} -net_delay")
    lines.append(f"set early_derate {early}")
    lines.append(f"set late_derate {late}")
    lines.append("set instance u_block")
    budgets = []
    unbudgeted = []
    for direction, port in bits(ports):
        driver = first(port_entries, port, args.mode, "driver")
        load = first(port_entries, port, args.mode, "load_ff")
        if direction == "input" and driver:
            lines.append(f"set_driving_cell -lib_cell {driver} [get_ports {{{port}}}]")
        if direction == "output" and load is not None:
            lines.append(f"set_load {load} [get_ports {{{port}}}]")
        if port in CLOCKS:
            continue
        delay = delays.get(port)
        if delay is None or "min" not in delay or "max" not in delay:
            unbudgeted.append(port)
            continue
        budgets.append(f"{{{{{port}}} {delay['clock']} {direction} {delay['min']:g} {delay['max']:g}}}")
    lines.append("set budgets {\n  " + "\n  ".join(budgets) + "\n}")
    insertion = []
    for clock in CLOCKS:
        table = liberty_insertion(args.abstract, clock)
        insertion.append(f"{clock} {{index {{{' '.join(map(str, table['index']))}}} "
                         f"min {{{' '.join(map(str, table['min']))}}} max {{{' '.join(map(str, table['max']))}}}}}")
    lines.append("set insertion {\n  " + "\n  ".join(insertion) + "\n}")
    budget_file = os.path.join(args.work, "budgets.tcl")
    with open(budget_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # the abstract in its wrapper
    environment = dict(os.environ, HANDOFF_ROLE="abstract", HANDOFF_WORK=args.work,
                       HANDOFF_LIBS=f"{args.driver_lib} {args.abstract}", HANDOFF_NETLIST=wrapper,
                       HANDOFF_TOP=f"{args.top}_wrapper", HANDOFF_BUDGETS=budget_file)
    run_timer(args.timer, script, environment, os.path.join(args.work, "abstract.log"))
    abstract = read_slacks(os.path.join(args.work, "abstract.txt"))

    # port by port, wherever the flat block has a slack
    faults = []
    compared = 0
    worst = {}
    spreads = {}
    largest = 0.0
    for _, port in bits(ports):
        if port in CLOCKS or port in unbudgeted or port in unread:
            continue
        if port not in flat or port not in abstract:
            faults.append(f"{port}: missing from the {'flat' if port not in flat else 'abstract'} report")
            continue
        for side, column in (("setup", 1), ("hold", 2)):
            mine = flat[port][column]
            theirs = abstract[port][column]
            if mine is None:
                continue
            if theirs is None:
                faults.append(f"{port} {side}: {mine:.1f} ps flat, no arc in the abstract")
                continue
            compared += 1
            difference = theirs - mine
            largest = max(largest, abs(difference))
            if abs(difference) > args.tolerance:
                faults.append(f"{port} {side}: {mine:.1f} ps flat, {theirs:.1f} ps abstract")
            key = (group_of(port), side)
            if key not in worst or mine < worst[key][0]:
                worst[key] = (mine, theirs, port)
            spreads.setdefault(key, []).append(difference)

    print(f"{args.mode} at {args.corner}: {compared} port slacks compared, tolerance {args.tolerance:g} ps")
    print("clock insertion in the abstract (clock, slew at its pin, fewest, most) and the outside registers' early and late arrival in ps:")
    print(open(os.path.join(args.work, "insertion.txt")).read().rstrip())
    print("arrival at the register that the block's budgets count from (clock, early, late in ps, register):")
    print(open(os.path.join(args.work, "reference.txt")).read().rstrip())
    if unbudgeted:
        print(f"ports without a budget in mode {args.mode}: {', '.join(unbudgeted)}")
    print(f"{'ports':8} {'check':6} {'flat':>9} {'abstract':>9} {'largest':>8}  worst port")
    for (group, side), (mine, theirs, port) in sorted(worst.items()):
        spread = max(spreads[(group, side)], key=abs)
        print(f"{group:8} {side:6} {mine:9.1f} {theirs:9.1f} {spread:+8.1f}  {port}")
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")
    verdict = "PASS" if compared and not faults else "FAIL"
    print(f"CHECK {name} {verdict} {largest:.1f} {args.tolerance:g}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
