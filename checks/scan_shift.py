#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DLL|DHL)")
TIE = re.compile(r"^TIE(HI|LO)")
MARGIN = 64


class Graph:
    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.loads = {}
        self.drivers = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for bit in bits:
                    net = self.find(bit)
                    if pin in OUTPUT_PINS:
                        self.drivers.setdefault(net, []).append((instance, pin))
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))
        self.outputs = {}
        for port in module.ports:
            if module.directions.get(port) == "output":
                for bit in module.bits(port):
                    self.outputs.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def next_stage(self, net, inverted):
        found = []
        pending = [(self.find(net), inverted, 0)]
        seen = set()
        while pending:
            net, parity, depth = pending.pop()
            if net in seen or depth > 16:
                continue
            seen.add(net)
            for port in self.outputs.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, parity))
            for instance, pin in self.loads.get(net, []):
                ref = instance.ref
                if SCAN_FLOP.match(ref) and pin == "SI":
                    found.append(("flop", instance, parity))
                elif BUFFER.match(ref) and pin == "A":
                    pending.append((self.find(instance.pins["Y"][0]), parity, depth + 1))
                elif INVERTER.match(ref) and pin == "A":
                    pending.append((self.find(instance.pins["Y"][0]), parity ^ 1, depth + 1))
                elif LATCH.match(ref) and pin == "D":
                    pending.append((self.find(instance.pins["Q"][0]), parity, depth + 1))
        return found


def trace(graph, start):
    flops = []
    net, parity = start, 0
    visited = set()
    while True:
        stages = graph.next_stage(net, parity)
        if len(stages) != 1:
            where = flops[-1].name if flops else start
            if not stages:
                return flops, None, parity, f"ends after {where} without reaching an output"
            names = [stage[1].name if stage[0] == "flop" else stage[1] for stage in stages[:4]]
            return flops, None, parity, f"splits after {where} into {', '.join(names)}"
        kind, target, parity = stages[0]
        if kind == "port":
            return flops, target, parity, None
        if target.name in visited:
            return flops, None, parity, f"loops at {target.name}"
        visited.add(target.name)
        flops.append(target)
        if "QN" in target.pins:
            net, parity = target.pins["QN"][0], parity ^ 1
        else:
            net = target.pins["Q"][0]


def harness(module, top, chains, cycles, patterns):
    lines = ["`timescale 1ns/1ps", "module scan_shift_harness;"]
    for port in module.ports:
        direction = module.directions[port]
        width = ""
        if port in module.ranges:
            msb, lsb = module.ranges[port]
            width = f"[{msb}:{lsb}] "
        if direction == "input":
            lines.append(f"  logic {width}{port} = '0;")
        else:
            lines.append(f"  wire {width}{port};")
    lines.append(f"  {top} dut (.*);")
    for index in range(chains):
        bits = "".join(str(bit) for bit in reversed(patterns[index]))
        lines.append(f"  localparam logic [{cycles - 1}:0] PATTERN_{index} = {cycles}'b{bits};")
    # both clocks shift at 100 MHz in phase, resets held off
    lines += [f"  initial {port} = 1'b1;" for port in ("core_rst_n", "cfg_rst_n") if port in module.directions]
    lines += [
        "  always #5 core_clk = ~core_clk;",
        "  always #5 cfg_clk = ~cfg_clk;",
        "  initial begin",
        "    scan_en = 1'b1;",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      @(negedge core_clk);",
    ]
    for index in range(chains):
        lines.append(f"      scan_in[{index}] = PATTERN_{index}[cycle];")
    lines += [
        "      #4;",
        '      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);',
        "    end",
        '    $display("SHIFT DONE");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def measure(rows, chain, chains):
    column = chains - 1 - chain
    inputs = [row[0][column] for row in rows]
    outputs = [row[1][column] for row in rows]
    for delay in range(1, len(rows) - MARGIN + 1):
        tail = outputs[delay:]
        if any(bit not in "01" for bit in tail):
            continue
        for polarity in (0, 1):
            if all(int(out) == int(inputs[index]) ^ polarity for index, out in enumerate(tail)):
                return delay, polarity
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="moth_pbc")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs in four states")
    parser.add_argument("--top-flag", required=True)
    parser.add_argument("--gate-flags", default="")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    limit = f"{args.chains}"

    def fail(reason):
        print(f"scan_shift: {reason}")
        print(f"CHECK scan_shift FAIL - {limit}")
        return 1

    if not shlex.split(args.simulator):
        return fail("no simulator command is set")
    try:
        module = netlist.top_module(netlist.read_netlist(args.netlist), args.top)
    except (OSError, netlist.NetlistError) as error:
        return fail(f"{args.netlist} not read: {error}")
    if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
        return fail("the top has no scan_in or scan_out bus")
    graph = Graph(module)

    # chains as stitched
    traced = {}
    problems = []
    on_chain = set()
    for index in range(args.chains):
        flops, end, parity, problem = trace(graph, f"scan_in[{index}]")
        on_chain.update(flop.name for flop in flops)
        if problem:
            problems.append(f"chain {index} {problem}")
        elif end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end}")
        else:
            traced[index] = (len(flops), parity)
        print(f"scan_shift: chain {index} traced, {len(flops)} flops, ends at {end}, "
              f"{'inverting' if parity else 'not inverting'}")
    scan_flops = [instance for instance in module.instances if SCAN_FLOP.match(instance.ref)]
    # Spare flops wait for a metal-only change with their clock held by a tie cell, and
    # join no chain until such a change uses them.
    spares = [flop for flop in scan_flops if flop.name.startswith("spare_") and flop.name not in on_chain
              and flop.pins.get("CLK")
              and any(TIE.match(driver.ref) for driver, _ in graph.drivers.get(graph.find(flop.pins["CLK"][0]), []))]
    spare_names = {flop.name for flop in spares}
    loose = [flop.name for flop in scan_flops if flop.name not in on_chain and flop.name not in spare_names]
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, first {', '.join(loose[:5])}")
    plain = [instance.name for instance in module.instances if re.match(r"^DFF", instance.ref)]
    print(f"scan_shift: {len(scan_flops)} scan flops, {len(on_chain)} on chains, {len(spares)} spare flops "
          f"with the clock tied off, {len(plain)} flops without scan")
    if traced:
        lengths = [length for length, _ in traced.values()]
        print(f"scan_shift: chain lengths {min(lengths)} to {max(lengths)}")

    # shift through every chain
    longest = max([length for length, _ in traced.values()] + [len(scan_flops) // max(args.chains, 1)])
    cycles = longest + MARGIN
    generator = random.Random(1)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(args.chains)]
    os.makedirs(args.work, exist_ok=True)
    harness_path = os.path.join(args.work, "scan_shift_harness.sv")
    with open(harness_path, "w") as handle:
        handle.write(harness(module, args.top, args.chains, cycles, patterns))
    command = shlex.split(args.simulator) + args.models + [args.netlist, harness_path]
    command += [args.top_flag, "scan_shift_harness"] + shlex.split(args.gate_flags)
    log_path = os.path.join(args.work, "scan_shift_sim.log")
    print(f"scan_shift: {' '.join(command)}")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
        except (OSError, subprocess.TimeoutExpired) as error:
            return fail(f"simulation did not run: {error}")
    text = open(log_path).read()
    rows = [(match.group(2), match.group(3)) for match in re.finditer(r"^SHIFT (\d+) (\S+) (\S+)$", text, re.M)]
    if result.returncode != 0 or "SHIFT DONE" not in text or len(rows) != cycles:
        return fail(f"simulation failed (exit {result.returncode}, {len(rows)} of {cycles} cycles), see {log_path}")

    for index in range(args.chains):
        found = measure(rows, index, args.chains)
        if found is None:
            problems.append(f"chain {index} gives no copy of its input at any delay")
            print(f"scan_shift: chain {index} shifted, no delay repeats the pattern")
            continue
        delay, polarity = found
        print(f"scan_shift: chain {index} shifted, output after {delay} clocks, {'inverted' if polarity else 'not inverted'}")
        if index in traced and traced[index] != (delay, polarity):
            problems.append(f"chain {index} shifts in {delay} clocks against {traced[index][0]} flops traced")

    for problem in problems:
        print(f"scan_shift: {problem}")
    good = args.chains - len({problem.split()[1] for problem in problems if problem.startswith("chain")})
    verdict = "PASS" if not problems else "FAIL"
    print(f"CHECK scan_shift {verdict} {good} {limit}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
