#!/usr/bin/env python3
"""Write the pin order of each edge of the block from its DEF, for the neighbours.

    pins.py FINAL.def OUT_DIR

Writes OUT_DIR/pins_south.csv (toward the front end), pins_north.csv (toward
the cube memory controller), pins_west.csv (toward the previous slice) and
pins_east.csv (toward the next slice), one signal pin a row, in order along
the edge: west to east on the south and north edges, south to north on the
west and east edges. The position is the centre of the pin shape, from the
die's south-west corner, and the depth is how far the shape reaches into the
die from the edge. On the west and east edges, each ring and scan pin names
the pin of the neighbouring slice that it meets. OUT_DIR/pins_power.csv lists
the supply straps (net, layer, x_um, width_um, y_min_um, y_max_um).

A signal pin that touches no edge, or two, is an error. So is a ring or scan
pin on the east edge that does not stand at the height and on the layer of
its partner on the west edge, because two abutted slices would then not meet
pin to pin.
"""


import csv
import os
import re
import sys

EDGES = ("south", "north", "west", "east")
NEIGHBOURS = {
    "south": "the front end",
    "north": "the cube memory controller",
    "west": "the previous slice, whose east edge abuts this one",
    "east": "the next slice, whose west edge abuts this one",
}
ALONG = {
    "south": "west to east",
    "north": "west to east",
    "west": "south to north",
    "east": "south to north",
}

# ring and scan pins leaving on the east edge, and their partners on the west edge
ABUTTED = (("ring_out_", "ring_in_"), ("scan_out", "scan_in"))


def partner(name):
    """The pin of the neighbouring slice that a ring or scan pin meets."""
    for east, west in ABUTTED:
        if name.startswith(east):
            return west + name[len(east):]
        if name.startswith(west):
            return east + name[len(west):]
    return ""


def abutment_faults(edges, units):
    """Ring and scan pins of the east edge against their partners on the west edge."""
    faults = []
    west = {name: (position, layer) for position, name, direction, layer, depth in edges["west"]}
    east = {name: (position, layer) for position, name, direction, layer, depth in edges["east"]}
    pairs = 0
    for name, (position, layer) in sorted(east.items()):
        other = partner(name)
        if not other:
            continue
        if other not in west:
            faults.append(f"{name} on the east edge has no {other} on the west edge")
            continue
        west_position, west_layer = west[other]
        if (position, layer) != (west_position, west_layer):
            faults.append(f"{name} stands at {position / units:.3f} um on {layer} on the east edge, "
                          f"{other} at {west_position / units:.3f} um on {west_layer} on the west edge")
            continue
        pairs += 1
    for name in sorted(west):
        other = partner(name)
        if other and other not in east:
            faults.append(f"{name} on the west edge has no {other} on the east edge")
    return pairs, faults


def orient(x, y, orientation):
    """A point of a pin shape, turned as DEF's orientation of the pin says."""
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FW": (y, x), "FS": (x, -y), "FE": (-y, -x),
    }[orientation]


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.MULTILINE).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL).group(1)
    pins = []
    for entry in section.split(";"):
        head = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not head:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            if place is None:
                continue
            px, py, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            corners = [orient(int(x), int(y), orientation) for x, y in ((x0, y0), (x1, y1))]
            xs = [px + x for x, y in corners]
            ys = [py + y for x, y in corners]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        pins.append({
            "name": head.group(1).replace("\\", ""),
            "net": head.group(2),
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        })
    return units, die, pins


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    units, die, pins = read_def(argv[1])
    out = argv[2]
    die_x0, die_y0, die_x1, die_y1 = die
    edges = {edge: [] for edge in EDGES}
    power = []
    faults = []

    for pin in pins:
        if not pin["shapes"]:
            faults.append(f"{pin['name']} is not placed")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            for layer, x0, y0, x1, y1 in pin["shapes"]:
                power.append((pin["net"], layer, (x0 + x1) / 2 / units, (x1 - x0) / units, y0 / units, y1 / units))
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        touched = [edge for edge, touches in (
            ("south", y0 == die_y0), ("north", y1 == die_y1), ("west", x0 == die_x0), ("east", x1 == die_x1)) if touches]
        if len(touched) != 1:
            faults.append(f"{pin['name']} touches {len(touched)} edges")
            continue
        edge = touched[0]
        position = (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2
        depth = (y1 - y0) if edge in ("south", "north") else (x1 - x0)
        edges[edge].append((position, pin["name"], pin["direction"], layer, depth))

    pairs, abutment = abutment_faults(edges, units)
    faults += abutment

    command = " ".join(["scripts/pins.py"] + argv[1:])
    os.makedirs(out, exist_ok=True)
    for edge in EDGES:
        with open(os.path.join(out, f"pins_{edge}.csv"), "w", newline="") as stream:
            stream.write(f"# Oxlip-RDP pin order of the {edge} edge, toward {NEIGHBOURS[edge]}\n")
            stream.write(f"# Written from the final DEF by {command}, run by make pins, and copied here by make pin-order. Do not edit.\n")
            stream.write(f"# Pins run {ALONG[edge]}. Positions are pin centres in um from the die's south-west corner.\n")
            writer = csv.writer(stream, lineterminator="\n")
            header = ["pin", "direction", "layer", "position_um", "depth_um"]
            if edge in ("west", "east"):
                header.append("meets")
            writer.writerow(header)
            for position, name, direction, layer, depth in sorted(edges[edge]):
                row = [name, direction, layer, f"{position / units:.3f}", f"{depth / units:.3f}"]
                if edge in ("west", "east"):
                    row.append(partner(name))
                writer.writerow(row)
        print(f"pins: {edge} edge, {len(edges[edge])} pins")
    print(f"pins: {pairs} ring and scan pins on the east edge at the height and layer of their west partners")
    with open(os.path.join(out, "pins_power.csv"), "w", newline="") as stream:
        stream.write("# Oxlip-RDP supply straps on the top of the block\n")
        stream.write(f"# Written from the final DEF by {command}, run by make pins, and copied here by make pin-order. Do not edit.\n")
        stream.write("# Positions in um from the die's south-west corner.\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["net", "layer", "x_um", "width_um", "y_min_um", "y_max_um"])
        for net, layer, x, width, y_min, y_max in sorted(power, key=lambda strap: (strap[0], strap[2])):
            writer.writerow([net, layer, f"{x:.3f}", f"{width:.3f}", f"{y_min:.3f}", f"{y_max:.3f}"])
    print(f"pins: {len(power)} supply straps")
    print(f"pins: die {(die_x1 - die_x0) / units:.3f} x {(die_y1 - die_y0) / units:.3f} um")

    for fault in faults:
        print(f"pins: FAULT {fault}", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
