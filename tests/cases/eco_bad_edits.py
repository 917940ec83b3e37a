#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
# the pin to damage: a data pin, or ENA for the enable of a spare clock gate
victim_pin = sys.argv[3] if len(sys.argv) > 3 else "D"
with open(source) as handle:
    lines = handle.read().split("\n")
pattern = re.compile(r"^(\s*\{\{.+?\} (\S+) \{)(.+?)(\}\}\s*)$")
connections = [index for index, line in enumerate(lines) if pattern.match(line)]
data = [index for index in connections if pattern.match(lines[index]).group(2) == victim_pin]
if len(connections) < 2 or not data:
    sys.exit(f"{source}: too few connections to damage")
# the first such pin takes the net of a spare's pin that carries another signal
victim = data[0]
other = next(index for index in connections
             if pattern.match(lines[index]).group(2) not in ("D", "CLK", "ENA", "SI", "SE")
             and pattern.match(lines[index]).group(3) != pattern.match(lines[victim]).group(3))
match = pattern.match(lines[victim])
lines[victim] = match.group(1) + pattern.match(lines[other]).group(3) + match.group(4)
with open(target, "w") as handle:
    handle.write("\n".join(lines))
