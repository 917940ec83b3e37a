#!/usr/bin/env python3
"""Pins that a metal-only change touches, one 'instance pin' a line, for the timing of its
run record: the data pins of changed registers, the data, scan and enable pins of the spare
flops and clock gates that it uses, and the scan inputs of the chain hops that it breaks."""

import csv
import re
import sys


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: endpoint_pins.py endpoints.txt spare_use.csv assign.rpt OUT")
    endpoints, use, report, out = sys.argv[1:]
    pins = []
    with open(endpoints) as handle:
        for line in handle:
            if line.strip():
                instance, pin = line.split()
                pins.append((instance, pin))
    with open(use) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if not rows:
        raise SystemExit(f"{use}: no used spares")
    for row in rows:
        if "_flop_" in row["instance"]:
            pins += [(row["instance"], "D"), (row["instance"], "SI")]
        elif "_icg_" in row["instance"]:
            pins.append((row["instance"], "ENA"))
    hops = 0
    with open(report) as handle:
        for line in handle:
            match = re.match(r"scan segment of \d+ into (\S+),", line)
            if match:
                pins.append((match.group(1), "SI"))
                hops += 1
    if hops == 0:
        raise SystemExit(f"{report}: no scan segment")
    with open(out, "w") as handle:
        for instance, pin in pins:
            handle.write(f"{instance} {pin}\n")
    print(f"endpoint_pins: {len(pins)} pins, {hops} scan hops, written to {out}")


if __name__ == "__main__":
    main()
