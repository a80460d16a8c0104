#!/usr/bin/env python3
"""Spare cell groups and revision tie cells of a layout, against the plan.

    spare_check.py PLATFORM_DIR DEF REPORT

The plan (doc/plan.rst, Spare cells) asks for groups of 20 cells named
spare_N_KIND, placed and locked; every spare input on the group's tie net
spare_N_tie_low, driven by the group's TIELOx1, except the flops' CLK, SE and
SI; every combinational spare output open; a group within 30 um of every
register (Manhattan distance from the register's centre to the group's
centre); and eight revision tie cells u_revision[b], each driving a net of
its own. Each spare keeps the LVT cell of the plan. The report gives the
pool as a share of the cells and of the standard-cell area, and the
distance by unit. Exits 1 on any miss.
"""

import collections
import glob
import math
import os
import re
import sys

from defread import Def, read_lef_sizes

GROUP_CELLS = 20
KINDS = {"tielo": "TIELOx1", "tiehi": "TIEHIx1", "sdfh": "SDFHx1", "nand2": "NAND2xp5", "nor2": "NOR2xp33",
         "nand3": "NAND3xp33", "nor3": "NOR3xp33", "aoi21": "AOI21xp5", "oai21": "OAI21xp5", "aoi22": "AOI22xp5",
         "oai22": "OAI22xp5", "xor2": "XOR2xp5", "xnor2": "XNOR2xp5", "inv": "INVx2", "buf": "BUFx2", "hb1": "HB1xp67"}
BOUND_UM = 30.0
REVISION_BITS = 8
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
FLOP_INPUTS = {"CLK", "SE", "SI"}
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    platform, def_path, report_path = sys.argv[1:]
    lefs = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    sizes, _ = read_lef_sizes(lefs)
    design = Def(def_path)
    faults = []

    # groups, their cells and their centres
    groups = collections.defaultdict(list)
    for name, (master, x, y, orientation, status) in design.components.items():
        match = SPARE.match(name)
        if not match:
            continue
        groups[int(match.group(1))].append((name, master, x, y, status))
        if master != f"{KINDS.get(match.group(2), '?')}_ASAP7_75t_L":
            faults.append(f"{name} is a {master}, not the plan's LVT {KINDS.get(match.group(2), '?')}")
        if status != "FIXED":
            faults.append(f"{name} is {status}, not locked")
    if not groups:
        faults.append("no spare cells in the layout")
    centres = {}
    for group, cells in sorted(groups.items()):
        if len(cells) != GROUP_CELLS:
            faults.append(f"spare_{group} has {len(cells)} cells, not {GROUP_CELLS}")
        boxes = [(x, y, x + sizes[master][0], y + sizes[master][1]) for _, master, x, y, _ in cells if x is not None]
        if boxes:
            centres[group] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                              (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)

    # connections
    pins_of = collections.defaultdict(list)
    for net, entry in design.nets.items():
        for inst, pin in entry["pins"]:
            pins_of[inst].append((pin, net))
    for group, cells in groups.items():
        tie_net = f"spare_{group}_tie_low"
        tie_pins = design.nets.get(tie_net, {"pins": []})["pins"]
        drivers = [inst for inst, pin in tie_pins if pin == "L"]
        if drivers != [f"spare_{group}_tielo_0"]:
            faults.append(f"{tie_net} is driven by {drivers or 'nothing'}, not the group's TIELOx1")
        for name, master, *_ in cells:
            flop = master.startswith("SDFH")
            for pin, net in pins_of.get(name, []):
                output = pin in ("Y", "QN", "H", "L")
                if output:
                    if not flop and not (pin == "L" and net == tie_net):
                        faults.append(f"{name}/{pin} drives {net}; a spare output stays open")
                elif not (flop and pin in FLOP_INPUTS) and net != tie_net:
                    faults.append(f"{name}/{pin} is on {net}, not {tie_net}")

    # distance from each register to its nearest group
    distances = []
    for name, (master, x, y, *_rest) in design.components.items():
        if not master.startswith("SDFH") or SPARE.match(name) or x is None:
            continue
        width, height = sizes[master]
        cx, cy = x + width / 2, y + height / 2
        nearest = min((abs(cx - gx) + abs(cy - gy) for gx, gy in centres.values()), default=math.inf)
        distances.append((nearest, name))
    distances.sort()
    farthest = distances[-1] if distances else (math.inf, "none")
    beyond = [entry for entry in distances if entry[0] > BOUND_UM]
    if beyond:
        faults.append(f"{len(beyond)} registers are more than {BOUND_UM:g} um from a spare group, "
                      f"the farthest {farthest[1]} at {farthest[0]:.1f} um")
    by_unit = collections.defaultdict(list)
    for distance, name in distances:
        by_unit[re.split(r"[./]", name)[0]].append(distance)

    # revision tie cells
    revision = sorted(name for name in design.components if name.startswith("u_revision"))
    if len(revision) != REVISION_BITS:
        faults.append(f"{len(revision)} revision tie cells, not {REVISION_BITS}")
    for name in revision:
        master = design.components[name][0]
        if not re.match(r"TIE(LO|HI)x1_", master):
            faults.append(f"{name} is a {master}, not a tie cell")
        outputs = [net for pin, net in pins_of.get(name, []) if pin in ("H", "L")]
        if len(outputs) != 1 or len(design.nets[outputs[0]]["pins"]) < 2:
            faults.append(f"{name} drives no load")

    # pool size
    logic = [(name, master) for name, (master, *_rest) in design.components.items()
             if not NOT_LOGIC.match(master) and master in sizes]
    spare_names = {name for cells in groups.values() for name, *_ in cells}
    area = sum(sizes[master][0] * sizes[master][1] for _, master in logic)
    spare_area = sum(sizes[master][0] * sizes[master][1] for name, master in logic if name in spare_names)

    lines = [
        f"spare cells of {def_path}",
        f"groups                       {len(groups)}",
        f"spare cells                  {len(spare_names)} of {len(logic)} standard cells "
        f"({100.0 * len(spare_names) / max(len(logic), 1):.2f} %)",
        f"spare area                   {spare_area:.1f} of {area:.1f} um2 ({100.0 * spare_area / max(area, 1e-9):.2f} %)",
        f"cells without spares         {len(logic) - len(spare_names)}",
        f"revision tie cells           {len(revision)}: "
        + " ".join(f"{name}={design.components[name][0].split('_')[0]}" for name in revision),
        f"registers                    {len(distances)}",
        f"farthest register            {farthest[1]} at {farthest[0]:.1f} um (bound {BOUND_UM:g} um)",
        "",
        "unit            registers   mean um   max um",
    ]
    for unit, values in sorted(by_unit.items()):
        lines.append(f"{unit:<16}{len(values):>9}{sum(values) / len(values):>10.1f}{max(values):>9.1f}")
    lines.append("")
    lines += [f"FAIL {fault}" for fault in faults] or ["PASS"]
    text = "\n".join(lines) + "\n"
    with open(report_path, "w") as stream:
        stream.write(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
