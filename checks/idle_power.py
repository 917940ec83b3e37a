#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

FIGURES = ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns")
GROUPS = (
    ("clock_tree", "clock tree up to the gates"),
    ("clock_gate", "clock gates"),
    ("gated_clock_tree", "clock tree behind the gates"),
    ("gated_register", "gated registers"),
    ("ungated_register", "ungated registers"),
    ("hold_buffer", "hold buffers"),
    ("spare", "spare cells, leakage"),
    ("combinational", "other cells"),
    ("ports", "ports"),
)
UNIT_ROWS = 15
UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
ANNOTATED_PERCENT = 95.0


class Window:
    def __init__(self, name, start, end, path):
        self.name = name
        self.start = start
        self.end = end
        self.path = path
        self.first = None
        self.last = None
        self.handle = None
        self.closed = False


def slice_vcd(source, windows):
    values = {}
    with open(source) as handle:
        header = []
        for line in handle:
            header.append(line)
            if "$enddefinitions" in line:
                break
        else:
            raise ValueError(f"{source}: no $enddefinitions")
        text = "".join(header)
        match = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", text)
        if not match or match.group(2) not in UNITS:
            raise ValueError(f"{source}: no readable $timescale")
        unit = int(match.group(1)) * UNITS[match.group(2)]
        for window in windows:
            window.first = round(window.start * 1e-9 / unit)
            window.last = round(window.end * 1e-9 / unit)

        time = 0
        pending = None
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line[0] == "#":
                time = int(line[1:])
                for window in windows:
                    if window.handle is None and not window.closed and time > window.first:
                        window.handle = open(window.path, "w")
                        window.handle.write(text)
                        window.handle.write(f"#{window.first}\n$dumpvars\n")
                        window.handle.writelines(f"{value}\n" for value in values.values())
                        window.handle.write("$end\n")
                    if window.handle is not None and time > window.last:
                        window.handle.write(f"#{window.last}\n")
                        window.handle.close()
                        window.handle = None
                        window.closed = True
                    elif window.handle is not None:
                        window.handle.write(f"#{time}\n")
                continue
            if line[0] == "$":
                continue
            if line[0] in "bBrR":
                _, _, code = line.partition(" ")
                values[code.strip()] = line
            else:
                values[line[1:]] = line
            for window in windows:
                if window.handle is not None:
                    window.handle.write(line + "\n")
    # The run reached the end of each window, which the bench printed, even where the trace
    # has no change after it.
    for window in windows:
        if window.handle is not None:
            window.handle.write(f"#{window.last}\n")
            window.handle.close()
            window.closed = True
        if not window.closed:
            raise ValueError(f"{source}: the trace ends before the {window.name} window starts")
    return unit


def power(args, window, scope):
    environment = dict(os.environ, CHECK_VCD=window.path, CHECK_SCOPE=scope)
    command = shlex.split(args.layout_tool) + [os.path.join(os.path.dirname(os.path.abspath(__file__)), "idle_power.tcl")]
    log_path = os.path.join(args.work, f"power_{window.name}.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
    text = open(log_path).read()
    match = re.search(r"^POWER total (\S+) macro (\S+)$", text, re.M)
    if result.returncode != 0 or not match:
        raise RuntimeError(f"power of the {window.name} window not reported, see {log_path}")
    counts = dict((name, int(count)) for name, count in re.findall(r"^(\w+)\s+(\d+)$", text, re.M))
    total_pins = sum(counts.values())
    if total_pins == 0 or "unannotated" not in counts:
        raise RuntimeError(f"no activity annotation report for the {window.name} window, see {log_path}")
    annotated = 100.0 * (total_pins - counts["unannotated"]) / total_pins
    groups = dict((name, (float(watts), int(cells)))
                  for name, watts, cells in re.findall(r"^BREAKDOWN group (\w+) (\S+) (\d+)$", text, re.M))
    missing = [name for name, _ in GROUPS + (("macro", ""),) if name not in groups]
    if missing:
        raise RuntimeError(f"no breakdown of {', '.join(missing)} in the {window.name} window, see {log_path}")
    units = {}
    for unit, group, watts in re.findall(r"^BREAKDOWN unit (\S+) (\w+) (\S+)$", text, re.M):
        if group != "macro":
            units.setdefault(unit, {})[group] = float(watts)
    thresholds = dict((name, (float(total), float(leakage), int(cells))) for name, total, leakage, cells
                      in re.findall(r"^BREAKDOWN threshold (\w+) (\S+) (\S+) (\d+)$", text, re.M))
    if not thresholds:
        raise RuntimeError(f"no breakdown by threshold in the {window.name} window, see {log_path}")
    units["threshold"] = thresholds
    return float(match.group(1)), float(match.group(2)), annotated, groups, units


def report_breakdown(groups, units):
    # by group, standard cells then macros
    print(f"idle_power: {'group':<30} {'idle mW':>9} {'load mW':>9} {'idle cells':>10} {'idle share':>10}")
    idle_total = sum(groups["idle"][name][0] for name, _ in GROUPS)
    for name, title in GROUPS:
        idle, cells = groups["idle"][name]
        load = groups["load"][name][0]
        print(f"idle_power: {title:<30} {idle * 1e3:9.4f} {load * 1e3:9.4f} {cells:10d} {100.0 * idle / idle_total:9.1f}%")
    print(f"idle_power: {'macros (not counted)':<30} {groups['idle']['macro'][0] * 1e3:9.4f} "
          f"{groups['load']['macro'][0] * 1e3:9.4f}")

    # threshold flavours, with their leakage
    print(f"idle_power: {'threshold':<10} {'cells':>7} {'idle mW':>9} {'leakage mW':>10} {'load mW':>9} {'leakage mW':>10}")
    for name in ("R", "L", "SL", "other", "macro"):
        if name not in units["idle"]["threshold"]:
            continue
        idle, idle_leakage, cells = units["idle"]["threshold"][name]
        load, load_leakage, _ = units["load"]["threshold"].get(name, (0.0, 0.0, 0))
        print(f"idle_power: {name:<10} {cells:7d} {idle * 1e3:9.4f} {idle_leakage * 1e3:10.4f} {load * 1e3:9.4f} "
              f"{load_leakage * 1e3:10.4f}")

    # units with the most idle power, and their largest group
    titles = dict(GROUPS)
    ranked = sorted(((unit, split) for unit, split in units["idle"].items() if unit != "threshold"),
                    key=lambda item: -sum(item[1].values()))
    print(f"idle_power: {'unit':<42} {'idle mW':>9} {'load mW':>9}  largest idle group")
    for unit, split in ranked[:UNIT_ROWS]:
        load = sum(units["load"].get(unit, {}).values())
        group, watts = max(split.items(), key=lambda item: item[1])
        print(f"idle_power: {unit:<42} {sum(split.values()) * 1e3:9.4f} {load * 1e3:9.4f}  "
              f"{titles.get(group, group)} {watts * 1e3:.4f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sources", nargs="+", help="cell and macro models, the final netlist and the bench")
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--dut", default="dut")
    parser.add_argument("--plusargs", default="+test=workload")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs in four states")
    parser.add_argument("--top-flag", required=True)
    parser.add_argument("--trace-flag", required=True)
    parser.add_argument("--gate-flags", default="")
    parser.add_argument("--layout-tool", required=True)
    parser.add_argument("--limit", type=float, default=15.0)
    parser.add_argument("--name", default="idle_power", help="check name in the result line")
    parser.add_argument("--work", required=True)
    parser.add_argument("--corner", default="typical")
    args = parser.parse_args()

    def fail(reason):
        print(f"idle_power: {reason}")
        print(f"CHECK {args.name} FAIL - {args.limit:g}")
        return 1

    if not args.bench_top:
        return fail("no testbench top is named")
    if not shlex.split(args.simulator):
        return fail("no simulator command is set")
    missing = [path for path in args.sources if not os.path.exists(path)]
    missing += [os.environ.get(name, name) for name in ("CHECK_DEF", "CHECK_SPEF", "CHECK_SDC")
                if not os.path.exists(os.environ.get(name, ""))]
    if missing:
        return fail(f"missing {', '.join(missing)}")

    # workload on the final netlist, traced by the simulator
    os.makedirs(args.work, exist_ok=True)
    trace = os.path.join(args.work, "workload.vcd")
    command = shlex.split(args.simulator) + args.sources + [args.top_flag, args.bench_top]
    command += shlex.split(args.gate_flags) + [args.trace_flag, trace] + shlex.split(args.plusargs)
    log_path = os.path.join(args.work, "workload_sim.log")
    print(f"idle_power: {' '.join(command)}")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=6 * 3600)
        except (OSError, subprocess.TimeoutExpired) as error:
            return fail(f"simulation did not run: {error}")
    text = open(log_path).read()
    if result.returncode != 0 or "BENCH FAIL" in text or not re.search(r"^BENCH PASS\s*$", text, re.M):
        return fail(f"the workload run did not pass (exit {result.returncode}), see {log_path}")
    figures = dict((name, float(value)) for name, value in re.findall(r"^FIGURE (\w+) ([-0-9.eE+]+)\s*$", text, re.M))
    absent = [name for name in FIGURES if name not in figures]
    if absent:
        return fail(f"the bench printed no {', '.join(absent)}")
    print("idle_power: windows " + ", ".join(f"{name} {figures[name]:g}" for name in FIGURES))
    if not (figures["load_start_ns"] < figures["load_end_ns"] and figures["idle_start_ns"] < figures["idle_end_ns"]):
        return fail("a window is empty")

    windows = [
        Window("load", figures["load_start_ns"], figures["load_end_ns"], os.path.join(args.work, "load.vcd")),
        Window("idle", figures["idle_start_ns"], figures["idle_end_ns"], os.path.join(args.work, "idle.vcd")),
    ]
    try:
        slice_vcd(trace, windows)
    except (OSError, ValueError) as error:
        return fail(str(error))

    # power of each window, standard cells alone
    scope = f"{args.bench_top}/{args.dut}"
    figures_mw = {}
    groups = {}
    units = {}
    for window in windows:
        try:
            total, macro, annotated, groups[window.name], units[window.name] = power(args, window, scope)
        except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
            return fail(str(error))
        cells = (total - macro) * 1e3
        figures_mw[window.name] = cells
        print(f"idle_power: {window.name} {window.start:g} to {window.end:g} ns, total {total * 1e3:.4f} mW, "
              f"macros {macro * 1e3:.4f} mW, standard cells {cells:.4f} mW, {annotated:.1f}% of pins annotated")
        if annotated < ANNOTATED_PERCENT:
            return fail(f"only {annotated:.1f}% of pins have activity in the {window.name} window")
    if figures_mw["load"] <= 0:
        return fail("no standard-cell power under load")
    report_breakdown(groups, units)

    share = 100.0 * figures_mw["idle"] / figures_mw["load"]
    print(f"idle_power: {args.corner} corner, idle standard-cell power {share:.2f}% of full load")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"CHECK {args.name} {verdict} {share:.2f} {args.limit:g}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
