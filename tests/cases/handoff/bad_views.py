#!/usr/bin/env python3
import argparse
import os
import re


def swapped_lanes(lef):
    return re.sub(r"\blane([34])_", lambda match: f"lane{7 - int(match.group(1))}_", lef)


def moved_layer(lef):
    start = lef.index("PIN lane0_valid")
    end = lef.index("END lane0_valid", start)
    pin = lef[start:end]
    return lef[:start] + re.sub(r"LAYER M3 ;", "LAYER M4 ;", pin) + lef[end:]


def missing_pin(lef):
    return re.sub(r"\n  PIN scan_out\[15\]\n.*?\n  END scan_out\[15\]", "", lef, flags=re.S)


def withdrawn(netlist):
    changed, count = re.subn(r"^(\s*)fakeram_256x64(\s)", r"\1fakeram_256x128\2", netlist, count=1, flags=re.M)
    if count != 1:
        raise SystemExit("no data bank macro in the netlist")
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    lef = open(args.lef).read()
    for name, change in (("swapped_lanes", swapped_lanes), ("moved_layer", moved_layer), ("missing_pin", missing_pin)):
        changed = change(lef)
        if changed == lef:
            raise SystemExit(f"{name}: the LEF did not change")
        with open(os.path.join(args.out, f"{name}.lef"), "w") as handle:
            handle.write(changed)

    with open(os.path.join(args.out, "withdrawn.v"), "w") as handle:
        handle.write(withdrawn(open(args.netlist).read()))
    print(f"bad views written to {args.out}")


if __name__ == "__main__":
    main()
