#!/usr/bin/env python3
"""Spare cells within reach of each tap point of a planned change, against twice its need.

    spare_reach.py DEF NEEDS.tsv REACH_UM REPORT

NEEDS.tsv has a line for each tap point: a name, a regular expression for the
instances whose centre is the tap point, and the flops, gates and inverters
that the change needs there. A gate is any spare NAND, NOR, AOI, OAI, XOR or
XNOR; an inverter is a spare INVx2. Tap points take spares in the order of
the file, each from the groups nearest to it first, and a spare taken by one
tap point is not counted again for another. A tap point passes when the
groups within REACH_UM of it (Manhattan, centre to centre) give it twice its
need of each class. Exits 1 if any tap point falls short or matches no
instance.
"""

import re
import sys

from defread import Def

CLASSES = {"flops": ("sdfh",), "gates": ("nand2", "nor2", "nand3", "nor3", "aoi21", "oai21", "aoi22", "oai22",
                                        "xor2", "xnor2"), "inverters": ("inv",)}
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_\d+$")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    design = Def(sys.argv[1], nets=False)
    reach = float(sys.argv[3])

    groups = {}
    for name, (master, x, y, *_rest) in design.components.items():
        match = SPARE.match(name)
        if match and x is not None:
            group = groups.setdefault(int(match.group(1)), {"points": [], "left": {key: 0 for key in CLASSES}})
            group["points"].append((x, y))
            for key, kinds in CLASSES.items():
                if match.group(2) in kinds:
                    group["left"][key] += 1
    for group in groups.values():
        points = group["points"]
        group["centre"] = ((min(p[0] for p in points) + max(p[0] for p in points)) / 2 + 1.89,
                           (min(p[1] for p in points) + max(p[1] for p in points)) / 2 + 0.135)

    lines = [f"spare cells within {reach:g} um of each tap point of {sys.argv[2]}, in {sys.argv[1]}", "",
             "tap point        centre um       groups  flops need/took  gates need/took  inverters need/took"]
    faults = []
    for line in open(sys.argv[2]):
        if not line.strip() or line.startswith("#"):
            continue
        tap, pattern, *needs = line.rstrip("\n").split("\t")
        needs = dict(zip(CLASSES, (int(value) for value in needs)))
        points = [(x, y) for name, (master, x, y, *_rest) in design.components.items()
                  if x is not None and re.search(pattern, name)]
        if not points:
            faults.append(f"{tap}: no instance matches {pattern}")
            continue
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        near = sorted((abs(g["centre"][0] - cx) + abs(g["centre"][1] - cy), number)
                      for number, g in groups.items())
        near = [number for distance, number in near if distance <= reach]
        took = {}
        for key in CLASSES:
            wanted = 2 * needs[key]
            taken = 0
            for number in near:
                step = min(groups[number]["left"][key], wanted - taken)
                groups[number]["left"][key] -= step
                taken += step
            took[key] = taken
            if taken < wanted:
                faults.append(f"{tap}: {taken} {key} within {reach:g} um, twice the need is {wanted}")
        lines.append(f"{tap:<16} {cx:6.1f} {cy:6.1f}   {len(near):>6}  "
                     + "  ".join(f"{needs[key]:>10}/{took[key]:<4}" for key in CLASSES))
    lines.append("")
    lines += [f"FAIL {fault}" for fault in faults] or ["PASS"]
    text = "\n".join(lines) + "\n"
    with open(sys.argv[4], "w") as stream:
        stream.write(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
