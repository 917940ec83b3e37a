#!/usr/bin/env python3
"""The nets of a metal-only change on the base's global-route congestion map, with each net's
routed length against the half-perimeter of its pins."""

import argparse
import csv
import os
import re

import klayout.db as db
import klayout.lay as lay

BLOCK = re.compile(r"violation type: (\w+) congestion\s+srcs:.*?\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+"
                   r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\) on Layer \S+", re.S)
CONNECTION = re.compile(r"^\s*\{\{.+?\} \S+ \{(.+?)\}\}\s*$", re.M)
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
ROUTE = re.compile(r"(?:^NEW|\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD))\s+\S+\s+(.*)")
BUCKET = 10000
COLOURS = {1: 0x806000, 2: 0xb07000, 3: 0xff9000, 4: 0xff4000, 5: 0xff0000}


def read_congestion(path):
    """Overflowed gcell edges as (direction, congestion, box in um)."""
    with open(path) as handle:
        text = handle.read()
    blocks = re.split(r"^(?=violation type:)", text, flags=re.M)
    if blocks[0].strip():
        raise SystemExit(f"eco_congestion: {path}: text before the first block: {blocks[0].strip()[:80]!r}")
    edges = []
    for number, block in enumerate(blocks[1:], 1):
        match = BLOCK.fullmatch(block.strip())
        if not match:
            shown = " / ".join(line.strip() for line in block.strip().splitlines() if not line.strip().startswith("srcs:"))
            raise SystemExit(f"eco_congestion: {path}: block {number} not understood: {shown}")
        x1, y1, x2, y2 = (float(value) for value in match.group(5, 6, 7, 8))
        edges.append((match.group(1), int(match.group(4)), (x1, y1, x2, y2)))
    return edges


def read_def(path, nets_wanted):
    """Units, die, places of the instances and ports, and the pins and wire segments of the
    wanted nets, in DEF units."""
    units = None
    die = None
    places = {}
    ports = {}
    pins = {}
    segments = {}
    section = None
    record = ""
    net = None
    routing = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", stripped)]
                elif stripped.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                continue

            # components and ports, one record to each semicolon
            if section in ("COMPONENTS", "PINS"):
                record += " " + stripped
                if not record.endswith(";"):
                    continue
                name = record.split()[1]
                place = PLACED.search(record)
                record = ""
                if place:
                    (ports if section == "PINS" else places).setdefault(name, (int(place.group(1)), int(place.group(2))))
                continue
            if section != "NETS":
                continue

            # wanted nets: pins before the first route, then wire segments
            # the DEF escapes the brackets of flattened names, the edits do not
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                net = name if name in nets_wanted else None
                routing = False
                if net is not None:
                    pins[net] = []
                    segments[net] = []
            if net is None:
                continue
            route = ROUTE.search(stripped)
            if not routing and route is None:
                pins[net] += PIN.findall(stripped.split(" + ")[0].split("- ", 1)[-1])
            if route is not None:
                routing = True
                previous = None
                for x, y in POINT.findall(re.split(r"\b(?:RECT|VIRTUAL)\b", route.group(1))[0]):
                    if previous is None:
                        current = (int(x), int(y))
                    else:
                        current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                        segments[net].append((previous, current))
                    previous = current
            if stripped.endswith(";"):
                net = None
    if units is None or die is None:
        raise SystemExit(f"eco_congestion: {path}: no UNITS DISTANCE MICRONS or DIEAREA")
    return units, die, places, ports, pins, segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--congestion", required=True, help="the base's global-route congestion report")
    parser.add_argument("--def", dest="def_file", required=True, help="the changed layout's final DEF")
    parser.add_argument("--edits", required=True, help="the change's connection list")
    parser.add_argument("--use", required=True, help="the spares that the change uses")
    parser.add_argument("--table", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    missing = [path for path in (args.congestion, args.def_file, args.edits, args.use) if not os.path.isfile(path)]
    if missing:
        raise SystemExit(f"eco_congestion: missing input: {' '.join(missing)}")

    edges = read_congestion(args.congestion)
    with open(args.edits) as handle:
        nets = set(CONNECTION.findall(handle.read()))
    if not nets:
        raise SystemExit(f"eco_congestion: {args.edits}: no connections")
    with open(args.use) as handle:
        used = {row["instance"] for row in csv.DictReader(line for line in handle if not line.startswith("#"))}

    units, die, places, ports, pins, segments = read_def(args.def_file, nets)
    absent = sorted(nets - set(pins))
    if absent:
        raise SystemExit(f"eco_congestion: {args.def_file}: nets of the edits not in the DEF ({len(absent)}): "
                         f"{' '.join(absent[:10])}")
    unplaced = sorted(({instance for net in nets for instance, _ in pins[net] if instance != "PIN"} | used) - set(places))
    unplaced += sorted({pin for net in nets for instance, pin in pins[net] if instance == "PIN"} - set(ports))
    if unplaced:
        raise SystemExit(f"eco_congestion: {args.def_file}: instances or ports without a place ({len(unplaced)}): "
                         f"{' '.join(unplaced[:10])}")

    # overflowed gcell edges in buckets of 10 um, in DEF units
    boxes = [tuple(round(value * units) for value in box) for _, _, box in edges]
    buckets = {}
    for index, (x1, y1, x2, y2) in enumerate(boxes):
        for column in range(x1 // BUCKET, x2 // BUCKET + 1):
            for row in range(y1 // BUCKET, y2 // BUCKET + 1):
                buckets.setdefault((column, row), []).append(index)

    # a wire on the boundary of two gcells counts for the upper or right one only
    def crossed(net):
        found = set()
        for (ax, ay), (bx, by) in segments[net]:
            low_x, high_x, low_y, high_y = min(ax, bx), max(ax, bx), min(ay, by), max(ay, by)
            for column in range(low_x // BUCKET, high_x // BUCKET + 1):
                for row in range(low_y // BUCKET, high_y // BUCKET + 1):
                    for index in buckets.get((column, row), ()):
                        x1, y1, x2, y2 = boxes[index]
                        if low_x < x2 and high_x >= x1 and low_y < y2 and high_y >= y1:
                            found.add(index)
        return found

    # the table
    rows = []
    for net in sorted(nets):
        points = [ports[pin] if instance == "PIN" else places[instance] for instance, pin in pins[net]]
        routed = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in segments[net]) / units
        straight = (max(p[0] for p in points) - min(p[0] for p in points)
                    + max(p[1] for p in points) - min(p[1] for p in points)) / units if points else 0.0
        ratio = routed / straight if straight > 0 else None
        rows.append((net, len(points), routed, straight, ratio, len(crossed(net))))
    with open(args.table, "w") as handle:
        handle.write("net\tpins\trouted_um\tstraight_um\tratio\toverflow_edges_crossed\n")
        for net, count, routed, straight, ratio, crossings in rows:
            handle.write(f"{net}\t{count}\t{routed:.2f}\t{straight:.2f}\t"
                         f"{'-' if ratio is None else f'{ratio:.2f}'}\t{crossings}\n")

    # the picture, in DEF units: overflow by congestion under the die outline, the change's
    # wires and its spares, with a key below the die; later layers are drawn on top
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco_congestion")
    layers = {number: layout.layer(number, 0) for number in (*COLOURS, 10, 20, 30, 40)}
    for (_, congestion, _), (x1, y1, x2, y2) in zip(edges, boxes):
        top.shapes(layers[min(congestion, 5)]).insert(db.Box(x1, y1, x2, y2))
    left, bottom, right, top_edge = die
    top.shapes(layers[10]).insert(db.Path([db.Point(left, bottom), db.Point(left, top_edge), db.Point(right, top_edge),
                                           db.Point(right, bottom), db.Point(left, bottom)], units))
    for net in nets:
        for first, second in segments[net]:
            top.shapes(layers[20]).insert(db.Path([db.Point(*first), db.Point(*second)], round(0.5 * units)))
    size = round(1.5 * units)
    for name in used:
        x, y = places[name]
        top.shapes(layers[30]).insert(db.Box(x - size, y - size, x + size, y + size))

    # key
    step = (right - left) // 8
    labels = [(value, f"congestion {value}{'+' if value == 5 else ''}") for value in COLOURS]
    labels += [(20, "change's nets"), (30, "used spares")]
    for position, (number, label) in enumerate(labels):
        x = left + position * step
        top.shapes(layers[number]).insert(db.Box(x, bottom - 7 * units, x + 3 * units, bottom - 4 * units))
        top.shapes(layers[40]).insert(db.Text(label, x + 4 * units, bottom - 6 * units))

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "eco_congestion"
    view.clear_layers()
    view.add_missing_layers()
    colours = {**COLOURS, 10: 0x909090, 20: 0x00c8ff, 30: 0x40ff40, 40: 0xffffff}
    for properties in view.each_layer():
        number = properties.source_layer
        properties.fill_color = properties.frame_color = colours[number]
        properties.dither_pattern = 1 if number == 30 else 0
        properties.width = 2 if number == 30 else 0
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-lazy-rendering", "false")
    view.max_hier()
    frame = db.DBox(left / units - 2, bottom / units - 9, right / units + 2, top_edge / units + 2)
    view.zoom_box(frame)
    view.save_image(args.output, args.width, round(args.width * frame.height() / frame.width()))

    # summary
    rated = [row for row in rows if row[4] is not None]
    worst = max(rated, key=lambda row: row[4]) if rated else None
    crossing = [row for row in rows if row[5]]
    values = sorted({congestion for _, congestion, _ in edges})
    print(f"eco_congestion: {len(edges)} overflowed gcell edges (congestion {values[0] if values else '-'} to "
          f"{values[-1] if values else '-'}), {len(rows)} nets of the change")
    print(f"eco_congestion: routed {sum(row[2] for row in rows):.1f} um, straight {sum(row[3] for row in rows):.1f} um, "
          f"worst ratio {'-' if worst is None else f'{worst[4]:.2f} ({worst[0]})'}")
    print(f"eco_congestion: {len(crossing)} nets cross overflowed gcells, {sum(row[5] for row in crossing)} crossings; "
          f"{len(used)} used spares; written to {args.table} and {args.output}")


if __name__ == "__main__":
    main()
