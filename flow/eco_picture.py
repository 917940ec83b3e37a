#!/usr/bin/env python3
"""Picture of a layout changed in metal: the layout, its spare clusters, the spares that the
change uses and the wires of the nets that it routed."""

import argparse
import csv
import re

import klayout.db as db
import klayout.lay as lay

SPARE = re.compile(r"^spare_(c\d+)_")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(path, nets_wanted):
    """Spare places, the die, and the wire segments of the wanted nets, in DEF units."""
    spares = {}
    segments = []
    die = None
    units = 1000
    section = None
    record = ""
    net = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", stripped)]
                die = db.Box(values[0], values[1], values[2], values[3])
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components":
                record += " " + stripped
                if not record.endswith(";"):
                    continue
                match = COMPONENT.match(record.strip())
                record = ""
                if match and SPARE.match(match.group(1)):
                    spares[match.group(1)] = (int(match.group(3)), int(match.group(4)))
                continue
            if stripped.startswith("- "):
                name = stripped.split()[1]
                net = name if name in nets_wanted else None
                continue
            if net is None:
                continue
            if "ROUTED" in stripped or stripped.startswith("NEW"):
                points = POINT.findall(stripped.split("RECT")[0])
                previous = None
                for x, y in points:
                    if previous is None:
                        current = (int(x), int(y))
                    else:
                        current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                        segments.append((previous, current))
                    previous = current
            if stripped.endswith(";"):
                net = None
    if die is None:
        raise SystemExit(f"{path}: no DIEAREA")
    return units, die, spares, segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--use", required=True, help="the spares that the change uses")
    parser.add_argument("--edits", required=True, help="the change's connection list")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    with open(args.use) as handle:
        used = {row["instance"] for row in csv.DictReader(line for line in handle if not line.startswith("#"))}
    with open(args.edits) as handle:
        nets = set(re.findall(r"^\s*\{\{.+?\} \S+ \{(.+?)\}\}\s*$", handle.read(), flags=re.M))
    units, die, spares, segments = read_def(args.def_file, nets)

    # markers in a layout of their own, in the GDS's database unit
    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    base = view.cellview(0)
    scale = base.layout().dbu * units
    markers = db.Layout()
    markers.dbu = base.layout().dbu
    top = markers.create_cell("markers")
    cluster_layer = markers.layer(1, 0)
    used_layer = markers.layer(2, 0)
    wire_layer = markers.layer(3, 0)

    def place(point):
        return db.Point(round(point[0] / scale), round(point[1] / scale))

    clusters = {}
    for name, point in spares.items():
        clusters.setdefault(SPARE.match(name).group(1), []).append(place(point))
    margin = round(1.5 / markers.dbu)
    for points in clusters.values():
        box = db.Box(min(p.x for p in points), min(p.y for p in points), max(p.x for p in points),
                     max(p.y for p in points)).enlarged(margin, margin)
        top.shapes(cluster_layer).insert(db.Path([box.p1, db.Point(box.left, box.top), box.p2,
                                                  db.Point(box.right, box.bottom), box.p1], round(0.5 / markers.dbu)))
    size = round(1.2 / markers.dbu)
    for name in used:
        if name in spares:
            centre = place(spares[name])
            top.shapes(used_layer).insert(db.Box(centre.x - size, centre.y - size, centre.x + size, centre.y + size))
    width = round(0.6 / markers.dbu)
    for first, second in segments:
        top.shapes(wire_layer).insert(db.Path([place(first), place(second)], width))

    index = view.create_layout(True)
    view.cellview(index).layout().assign(markers)
    view.cellview(index).cell_name = "markers"
    view.clear_layers()
    view.add_missing_layers()
    for properties in view.each_layer():
        if properties.source_cellview == index:
            number = properties.source_layer
            properties.fill_color = properties.frame_color = {1: 0x00c000, 2: 0xff0000, 3: 0x00a0ff}.get(number, 0xffffff)
            properties.dither_pattern = 0 if number == 2 else 1
            properties.width = 2
        else:
            properties.dither_pattern = 1
            properties.transparent = True
            properties.frame_color = properties.fill_color = 0x606060
    view.set_config("background-color", "#000000")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.max_hier()
    view.zoom_box(db.DBox(0, 0, die.right / units, die.top / units))
    height = round(args.width * die.height() / die.width())
    view.save_image(args.output, args.width, height)
    print(f"eco_picture: {len(clusters)} clusters, {len(used & set(spares))} used spares, "
          f"{len(nets)} nets ({len(segments)} wire segments), written to {args.output}")


if __name__ == "__main__":
    main()
