#!/usr/bin/env python3
"""Write layouts that the floorplan check must reject, each a copy of a good placed DEF with one fault."""

import re
import sys
from pathlib import Path


def rotated_macro(lines):
    """The first data bank macro turned by 90 degrees."""
    for index, line in enumerate(lines):
        match = re.match(r"(\s*- \S+ fakeram_256x64 \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\S+)( ;.*)", line)
        if match:
            lines[index] = match.group(1) + "W" + match.group(3) + "\n"
            return lines
    raise SystemExit("no data bank macro in the DEF")


def swapped_lanes(lines):
    """The places of lane3_valid and lane4_valid exchanged."""
    places = {}
    current = None
    for index, line in enumerate(lines):
        header = re.match(r"\s*- (lane[34]_valid) \+ NET", line)
        if header:
            current = header.group(1)
        elif current and "+ PLACED" in line:
            places[current] = index
            current = None
    if len(places) != 2:
        raise SystemExit("lane3_valid or lane4_valid is not placed in the DEF")
    first, second = places["lane3_valid"], places["lane4_valid"]
    lines[first], lines[second] = lines[second], lines[first]
    return lines


def broken_chain(lines):
    """One scan input dropped from its net, which cuts a chain in two."""
    in_nets = False
    for index, line in enumerate(lines):
        if line.startswith("NETS"):
            in_nets = True
        elif in_nets and re.search(r"\( \S+ SI \)", line):
            lines[index] = re.sub(r" \( \S+ SI \)", "", line, count=1)
            return lines
    raise SystemExit("no scan input in the DEF's nets")


def raised_return(lines):
    """Both return buffer macros raised by 10 um, into the lane band of the compact floorplan."""
    units = None
    moved = 0
    for index, line in enumerate(lines):
        unit = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if unit:
            units = int(unit.group(1))
        match = re.match(r"(\s*- \S+ fakeram7_64x256 \+ (?:FIXED|PLACED|FIRM) \( -?\d+ )(-?\d+)( \).*)", line)
        if match and units:
            lines[index] = match.group(1) + str(int(match.group(2)) + 10 * units) + match.group(3) + "\n"
            moved += 1
    if moved != 2:
        raise SystemExit("no two return buffer macros in the DEF")
    return lines


def shifted_return_blockage(lines):
    """The blockage of the return buffer channel, the highest one, moved 5.37 um right."""
    units = None
    best = None
    for index, line in enumerate(lines):
        unit = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if unit:
            units = int(unit.group(1))
        match = re.match(r"(\s*- PLACEMENT \+ SOFT RECT \( )(-?\d+) (-?\d+)( \) \( )(-?\d+) (-?\d+)( \).*)", line)
        if match and (best is None or int(match.group(3)) > best[1]):
            best = (index, int(match.group(3)), match)
    if best is None or not units or best[1] <= 1080:
        raise SystemExit("no return buffer channel blockage in the DEF")
    index, _, match = best
    shift = round(5.37 * units)
    lines[index] = (match.group(1) + f"{int(match.group(2)) + shift} {match.group(3)}" + match.group(4)
                    + f"{int(match.group(5)) + shift} {match.group(6)}" + match.group(7) + "\n")
    return lines


CASES = {
    "rotated_macro": rotated_macro,
    "swapped_lanes": swapped_lanes,
    "broken_chain": broken_chain,
    "raised_return": raised_return,
}

# cases that only a floorplan with the return buffer pair has
PAIR_CASES = {
    "shifted_return_blockage": shifted_return_blockage,
}


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: floorplan_bad_inputs.py PLACED_DEF OUTPUT_DIR")
    source = Path(sys.argv[1]).read_text().splitlines(keepends=True)
    output = Path(sys.argv[2])
    output.mkdir(parents=True, exist_ok=True)
    cases = dict(CASES)
    if sum("fakeram7_64x256" in line and "FIXED" in line for line in source) == 2 and \
            any(re.match(r"\s*- PLACEMENT \+ SOFT RECT \( -?\d+ (?!1080 )", line) for line in source):
        cases.update(PAIR_CASES)
    for name, mutate in cases.items():
        (output / f"{name}.def").write_text("".join(mutate(list(source))))
        print(output / f"{name}.def")


if __name__ == "__main__":
    main()
