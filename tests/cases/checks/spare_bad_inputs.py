#!/usr/bin/env python3
"""Write layouts that the spare check must reject, each a copy of the final DEF with one fault."""

import re
import sys
from pathlib import Path


def moved_spare(lines):
    """The first spare flop moved one placement site to the right."""
    for index, line in enumerate(lines):
        match = re.match(r"(\s*- spare_c\d+_flop_\d+ \S+ .*\+ PLACED \( )(-?\d+)( -?\d+ \).*)", line)
        if match:
            lines[index] = f"{match.group(1)}{int(match.group(2)) + 54}{match.group(3)}\n"
            return lines
    raise SystemExit("no placed spare flop in the DEF")


def pin_out_of_tie(lines, pattern):
    """Take the first pin that matches out of its cluster's tie net, and return it."""
    in_nets = False
    for index, line in enumerate(lines):
        if line.startswith("NETS"):
            in_nets = True
        elif in_nets and line.lstrip().startswith("- spare_c"):
            record = index
            while True:
                match = re.search(rf" \( ({pattern}) \)", lines[record])
                if match:
                    lines[record] = lines[record].replace(match.group(0), "", 1)
                    return match.group(1)
                if "+" in lines[record] or ";" in lines[record]:
                    break
                record += 1
    raise SystemExit(f"no pin {pattern} on a tie net in the DEF")


def untied_input(lines):
    """One input of a spare NAND gate taken off its tie net, so that it floats."""
    pin_out_of_tie(lines, r"spare_c\d+_nand2_\d+ A")
    return lines


def chained_flop(lines):
    """A spare flop's scan input moved from its tie net onto a scan chain."""
    pin = pin_out_of_tie(lines, r"spare_c\d+_flop_\d+ SI")
    in_nets = False
    for index, line in enumerate(lines):
        if line.startswith("NETS"):
            in_nets = True
        elif in_nets and re.search(r"\( (?!spare_)\S+ SI \)", line) and line.lstrip().startswith("- "):
            lines[index] = re.sub(r"^(\s*- \S+)", rf"\1 ( {pin} )", line, count=1)
            return lines
    raise SystemExit("no scan chain net in the DEF")


def gathered_nand2(lines):
    """Every spare NAND gate moved onto the first one, so that most logic is out of their reach."""
    pattern = re.compile(r"(\s*- spare_c\d+_nand2_\d+ \S+ .*\+ PLACED \( )(-?\d+ -?\d+)( \).*)")
    place = None
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            if place is None:
                place = match.group(2)
            lines[index] = f"{match.group(1)}{place}{match.group(3)}\n"
    if place is None:
        raise SystemExit("no placed spare NAND gate in the DEF")
    return lines


CASES = {
    "moved_spare": moved_spare,
    "untied_input": untied_input,
    "chained_flop": chained_flop,
    "gathered_nand2": gathered_nand2,
}


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: spare_bad_inputs.py FINAL_DEF OUTPUT_DIR")
    source = Path(sys.argv[1]).read_text().splitlines(keepends=True)
    output = Path(sys.argv[2])
    output.mkdir(parents=True, exist_ok=True)
    for name, damage in CASES.items():
        (output / f"{name}.def").write_text("".join(damage(list(source))))
        print(f"spare_bad_inputs: {output / name}.def, {damage.__doc__.lower()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
