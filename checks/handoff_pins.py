#!/usr/bin/env python3
import argparse
import re
import sys

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
GRID_LAYERS = ["M8", "M9"]
SUPPLY_LAYER = "M9"


def read_lef(path, macro):
    text = open(path).read()
    start = re.search(rf"^MACRO {macro}\s*$", text, re.M)
    if not start:
        raise SystemExit(f"{path}: no MACRO {macro}")
    body = text[start.end():text.index(f"END {macro}", start.end())]
    size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
    pins = {}
    for name, block in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", block)
        use = re.search(r"USE (\w+)", block)
        shapes = set()
        layer = None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.add((layer,) + tuple(round(float(value) * 1000) for value in words[1:5]))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstructions = {}
    match = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if match:
        layer = None
        for line in match.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.setdefault(layer, []).append(tuple(round(float(value) * 1000) for value in words[1:5]))
    return (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)), pins, obstructions


def place(box, origin, orientation):
    x1, y1, x2, y2 = box
    x, y = origin
    turns = {
        "N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v),
        "W": lambda u, v: (-v, u), "E": lambda u, v: (v, -u),
        "FN": lambda u, v: (-u, v), "FS": lambda u, v: (u, -v),
        "FW": lambda u, v: (v, u), "FE": lambda u, v: (-v, -u),
    }[orientation]
    corners = [turns(x1, y1), turns(x2, y2)]
    return (min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
            max(c[0] for c in corners) + x, max(c[1] for c in corners) + y)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    scale = 1000 / units
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = {}
    for entry in section.split(";")[:-1]:
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match:
            continue
        name = match.group(1)
        direction = re.search(r"DIRECTION (\w+)", entry)
        use = re.search(r"USE (\w+)", entry)
        shapes = set()
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            boxes = re.findall(r"LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            location = re.search(r"(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not location:
                raise SystemExit(f"{path}: pin {name} is not placed")
            origin = (int(location.group(1)), int(location.group(2)))
            for layer, *box in boxes:
                placed = place([int(value) for value in box], origin, location.group(3))
                shapes.add((layer,) + tuple(round((value - offset) * scale)
                                            for value, offset in zip(placed, (die[0], die[1], die[0], die[1]))))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    size = (round((die[2] - die[0]) * scale), round((die[3] - die[1]) * scale))
    return size, pins


def edges(shapes, size):
    found = set()
    for _, x1, y1, x2, y2 in shapes:
        if x1 <= 0:
            found.add("left")
        if x2 >= size[0]:
            found.add("right")
        if y1 <= 0:
            found.add("bottom")
        if y2 >= size[1]:
            found.add("top")
    return found


def lane_order(pins, size, lanes):
    faults = []
    spans = []
    for lane in range(lanes):
        shapes = [shape for name, pin in pins.items() if re.match(rf"lane{lane}_", name) for shape in pin["shapes"]]
        if not shapes:
            faults.append(f"lane {lane} has no pins")
            continue
        if any(shape[4] < size[1] for shape in shapes):
            faults.append(f"lane {lane} has pins off the top edge")
        centres = [(shape[1] + shape[3]) / 2 for shape in shapes]
        spans.append((lane, min(centres), max(centres)))
    for (lane, _, right), (following, left, _) in zip(spans, spans[1:]):
        if right >= left:
            faults.append(f"lane {lane} reaches {right / 1000:.3f} um, past lane {following}'s first pin at {left / 1000:.3f} um")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", default="moth_pbc")
    parser.add_argument("--lanes", type=int, default=16)
    args = parser.parse_args()

    lef_size, lef_pins, obstructions = read_lef(args.lef, args.macro)
    def_size, def_pins = read_def(args.def_file)
    print(f"read {len(lef_pins)} pins of {args.lef} and {len(def_pins)} of {args.def_file}")
    faults = []

    # outline
    if lef_size != def_size:
        faults.append(f"outline {lef_size[0] / 1000} x {lef_size[1] / 1000} um in the LEF, "
                      f"{def_size[0] / 1000} x {def_size[1] / 1000} um in the DEF")

    # pins by name, direction, layer, shape and edge
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"{name}: in the DEF only")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"{name}: in the LEF only")
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef, placed = lef_pins[name], def_pins[name]
        if lef["direction"] != placed["direction"] or lef["use"] != placed["use"]:
            faults.append(f"{name}: {lef['direction']} {lef['use']} in the LEF, {placed['direction']} {placed['use']} in the DEF")
        lef_layers = {shape[0] for shape in lef["shapes"]}
        def_layers = {shape[0] for shape in placed["shapes"]}
        if lef_layers != def_layers:
            faults.append(f"{name}: layer {'/'.join(sorted(lef_layers))} in the LEF, {'/'.join(sorted(def_layers))} in the DEF")
        elif lef["shapes"] != placed["shapes"]:
            faults.append(f"{name}: shapes differ, {sorted(lef['shapes'])[:1]} in the LEF, {sorted(placed['shapes'])[:1]} in the DEF")
        if lef["use"] in ("POWER", "GROUND"):
            if lef_layers != {SUPPLY_LAYER}:
                faults.append(f"{name}: supply pin on {'/'.join(sorted(lef_layers))}, not {SUPPLY_LAYER} alone")
            continue
        lef_edges = edges(lef["shapes"], lef_size)
        if len(lef_edges) != 1:
            faults.append(f"{name}: on edges {sorted(lef_edges) or 'none'} in the LEF")
        elif lef_edges != edges(placed["shapes"], def_size):
            faults.append(f"{name}: {lef_edges.pop()} edge in the LEF, {sorted(edges(placed['shapes'], def_size))} in the DEF")
    for name in ("VDD", "VSS"):
        if name not in lef_pins:
            faults.append(f"no supply pin {name}")

    # lanes in order along the top edge, in both views
    for label, pins, size in (("LEF", lef_pins, lef_size), ("DEF", def_pins, def_size)):
        faults += [f"{label}: {fault}" for fault in lane_order(pins, size, args.lanes)]

    # obstructions: signal layers and the grid covered over the whole outline
    outline = (0, 0) + lef_size
    for layer in SIGNAL_LAYERS + GRID_LAYERS:
        boxes = obstructions.get(layer, [])
        if not boxes:
            faults.append(f"no obstruction on {layer}")
        elif layer != SUPPLY_LAYER and outline not in boxes:
            faults.append(f"the obstruction on {layer} does not cover the outline")

    for fault in faults[:30]:
        print(f"  {fault}")
    if len(faults) > 30:
        print(f"  and {len(faults) - 30} more")
    verdict = "FAIL" if faults or not lef_pins else "PASS"
    print(f"CHECK handoff_pins {verdict} {len(faults)} 0")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
