#!/usr/bin/env python3
"""Spare cells and connections of a metal-only change, from its description.

    eco_plan.py PLATFORM_DIR BASE_DEF DESCRIPTION.toml EDITS.tcl PLAN.txt

BASE_DEF is the final layout that the change starts from. DESCRIPTION lists
the change's cells, each with a spare kind and its inputs (eco/README.rst
gives the format). The script resolves every named net and pin in the base,
chooses a spare for each cell, and writes the edits as Tcl commands for
flow/eco_metal.tcl, and the plan as a text report.

The rule for choosing a spare, which the report repeats:
- Cells are taken in the order of the description.
- A cell's target is the mean of the places of the instances it connects to
  that are placed already: the drivers of its input nets, the pins that it
  drives, and the spares already chosen for the cells of the description
  that it reads or that read it. A cell with an 'aim' list aims instead at
  the mean place of what that list names: instances of the base
  ("inst:NAME") or cells of the description chosen before it ("cell:NAME").
  The description uses it where a cell should sit at one end of a long wire.
- The free spare of its kind nearest to the target takes it: least Manhattan
  distance between placement points, then the lower name.
Places are the instances' placement points in the DEF (lower-left corner).

Nothing is written, and the script fails, when a net or pin does not exist
in the base, a cell reads an unknown cell, or no spare of a kind is left.
"""

import glob
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defread import Def  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")

# spare kind: input pins, output pin
KINDS = {
    "inv": (["A"], "Y"),
    "buf": (["A"], "Y"),
    "hb1": (["A"], "Y"),
    "nand2": (["A", "B"], "Y"),
    "nor2": (["A", "B"], "Y"),
    "nand3": (["A", "B", "C"], "Y"),
    "nor3": (["A", "B", "C"], "Y"),
    "aoi21": (["A1", "A2", "B"], "Y"),
    "oai21": (["A1", "A2", "B"], "Y"),
    "aoi22": (["A1", "A2", "B1", "B2"], "Y"),
    "oai22": (["A1", "A2", "B1", "B2"], "Y"),
    "xor2": (["A", "B"], "Y"),
    "xnor2": (["A", "B"], "Y"),
    "sdfh": (["D"], "QN"),
    "tiehi": ([], "H"),
    "tielo": ([], "L"),
}


def tcl_word(text):
    return "{" + text + "}"


def read_lef_outputs(paths):
    """{macro: set of output pins} from LEF files."""
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


class Plan:
    def __init__(self, platform, base_def, description):
        self.design = Def(base_def)
        lefs = glob.glob(os.path.join(platform, "lef", "*.lef"))
        self.outputs = read_lef_outputs(lefs)
        with open(description, "rb") as stream:
            self.description = tomllib.load(stream)
        self.pin_net = {}
        for net, entry in self.design.nets.items():
            for inst, pin in entry["pins"]:
                self.pin_net[(inst, pin)] = net
        self.spares = {}
        for name, (master, x, y, _, status) in self.design.components.items():
            match = SPARE.match(name)
            if match:
                self.spares.setdefault(match.group(2), []).append((name, x, y))
        self.errors = []

    def place(self, inst):
        if inst == "PIN":
            return None
        master, x, y, _, _ = self.design.components[inst]
        return (x, y) if x is not None else None

    def driver(self, net):
        for inst, pin in self.design.nets[net]["pins"]:
            if inst == "PIN":
                continue
            master = self.design.components[inst][0]
            if pin in self.outputs.get(master, ()):
                return inst, pin
        return None

    def resolve(self, reference, cell):
        """(kind, value): ('net', NAME) or ('cell', NAME)."""
        kind, _, value = reference.partition(":")
        if kind == "net":
            if value not in self.design.nets:
                self.errors.append(f"{cell}: no net {value} in the base")
            return "net", value
        if kind == "pin":
            inst, _, pin = value.rpartition("/")
            net = self.pin_net.get((inst, pin))
            if net is None:
                self.errors.append(f"{cell}: no net on pin {value} in the base")
            return "net", net
        if kind == "cell":
            return "cell", value
        self.errors.append(f"{cell}: cannot read {reference}")
        return "net", None

    def build(self):
        cells = self.description["cell"]
        names = [cell["name"] for cell in cells]
        by_name = {cell["name"]: cell for cell in cells}
        for cell in cells:
            if cell["kind"] not in KINDS:
                self.errors.append(f"{cell['name']}: unknown kind {cell['kind']}")
                continue
            pins, _ = KINDS[cell["kind"]]
            if sorted(cell.get("inputs", {})) != sorted(pins):
                self.errors.append(f"{cell['name']}: inputs {sorted(cell.get('inputs', {}))} against {pins}")
            cell["resolved"] = {pin: self.resolve(ref, cell["name"]) for pin, ref in cell.get("inputs", {}).items()}
            for pin, (kind, value) in cell["resolved"].items():
                if kind == "cell" and value not in by_name:
                    self.errors.append(f"{cell['name']}: reads unknown cell {value}")
            drives = []
            for ref in cell.get("drives", []):
                inst, _, pin = ref.rpartition("/")
                if (inst, pin) not in self.pin_net:
                    self.errors.append(f"{cell['name']}: no pin {ref} in the base")
                drives.append((inst, pin))
            cell["drives_pins"] = drives
            if "takes_net" in cell:
                cell["takes"] = self.resolve(cell["takes_net"], cell["name"])[1]
            if "moves_loads_of" in cell:
                net = self.resolve(cell["moves_loads_of"], cell["name"])[1]
                if net:
                    found = self.driver(net)
                    cell["drives_pins"] += [(inst, pin) for inst, pin in self.design.nets[net]["pins"]
                                            if inst != "PIN" and (inst, pin) != found]
        if self.errors:
            return False
        # readers of each cell, for the targets
        readers = {name: [] for name in names}
        for cell in cells:
            for pin, (kind, value) in cell["resolved"].items():
                if kind == "cell":
                    readers[value].append(cell["name"])
        used = set()
        self.chosen = {}
        for cell in cells:
            points = []
            if "aim" in cell:
                for ref in cell["aim"]:
                    kind, _, value = ref.partition(":")
                    if kind == "inst" and value in self.design.components and self.place(value):
                        points.append(self.place(value))
                    elif kind == "cell" and value in self.chosen:
                        points.append(self.chosen[value][1:3])
                    else:
                        self.errors.append(f"{cell['name']}: cannot aim at {ref}")
                        return False
            for pin, (kind, value) in ([] if "aim" in cell else cell["resolved"].items()):
                if kind == "net":
                    found = self.driver(value)
                    if found and self.place(found[0]):
                        points.append(self.place(found[0]))
                elif value in self.chosen:
                    points.append(self.chosen[value][1:3])
            for inst, pin in ([] if "aim" in cell else cell["drives_pins"]):
                if self.place(inst):
                    points.append(self.place(inst))
            if cell.get("takes") and "aim" not in cell:
                for inst, pin in self.design.nets[cell["takes"]]["pins"]:
                    if inst != "PIN" and self.place(inst):
                        points.append(self.place(inst))
            for reader in ([] if "aim" in cell else readers[cell["name"]]):
                if reader in self.chosen:
                    points.append(self.chosen[reader][1:3])
            if not points:
                self.errors.append(f"{cell['name']}: nothing placed to aim at")
                return False
            tx = sum(p[0] for p in points) / len(points)
            ty = sum(p[1] for p in points) / len(points)
            free = [s for s in self.spares.get(cell["kind"], []) if s[0] not in used]
            if not free:
                self.errors.append(f"{cell['name']}: no free spare of kind {cell['kind']}")
                return False
            best = min(free, key=lambda s: (abs(s[1] - tx) + abs(s[2] - ty), s[0]))
            used.add(best[0])
            self.chosen[cell["name"]] = (best[0], best[1], best[2], tx, ty, len(points))
        self.cells = cells
        return True

    def output_net(self, name):
        cell = next(c for c in self.cells if c["name"] == name)
        spare = self.chosen[name][0]
        pins, out = KINDS[cell["kind"]]
        if cell.get("takes"):
            return cell["takes"]
        existing = self.pin_net.get((spare, out))
        return existing if existing else f"eco_{name}"

    def write(self, edits_path, plan_path, base_def, description):
        lines = [
            "# Edits of the metal-only change, written by scripts/eco_plan.py from",
            f"# {description} on {base_def}. Read by flow/eco_metal.tcl.",
        ]
        touched = set()
        new_nets = []
        for cell in self.cells:
            spare = self.chosen[cell["name"]][0]
            pins, out = KINDS[cell["kind"]]
            net = self.output_net(cell["name"])
            if net.startswith("eco_") and net not in self.design.nets:
                new_nets.append(net)
        for net in new_nets:
            lines.append(f"eco_new_net {tcl_word(net)}")
            touched.add(net)
        for cell in self.cells:
            spare = self.chosen[cell["name"]][0]
            pins, out = KINDS[cell["kind"]]
            lines.append(f"# {cell['name']}: {cell['kind']} {spare}")
            for pin in pins:
                kind, value = cell["resolved"][pin]
                net = value if kind == "net" else self.output_net(value)
                old = self.pin_net.get((spare, pin))
                if old:
                    touched.add(old)
                touched.add(net)
                lines.append(f"eco_connect {tcl_word(spare)} {pin} {tcl_word(net)}")
            net = self.output_net(cell["name"])
            if cell.get("takes"):
                found = self.driver(cell["takes"])
                if found:
                    lines.append(f"eco_disconnect {tcl_word(found[0])} {found[1]}")
                    touched.add(cell["takes"])
            if self.pin_net.get((spare, out)) != net:
                lines.append(f"eco_connect {tcl_word(spare)} {out} {tcl_word(net)}")
                touched.add(net)
            for inst, pin in cell["drives_pins"]:
                touched.add(self.pin_net[(inst, pin)])
                lines.append(f"eco_connect {tcl_word(inst)} {pin} {tcl_word(net)}")
                touched.add(net)
        with open(edits_path, "w") as stream:
            stream.write("\n".join(lines) + "\n")

        report = [
            "Metal-only change: spares chosen and nets touched",
            f"base: {base_def}",
            f"description: {description}",
            "",
            "Rule: cells in the order of the description; a cell's target is the mean place of the placed",
            "instances it connects to (drivers of its input nets, pins it drives, spares already chosen for",
            "cells it reads or that read it), or the mean place of what its 'aim' list names; the nearest free",
            "spare of its kind takes it (Manhattan distance between placement points, then name).",
            "",
            "cell\tkind\tspare\tspare_x_um\tspare_y_um\ttarget_x_um\ttarget_y_um\tdistance_um\tpoints",
        ]
        for cell in self.cells:
            spare, x, y, tx, ty, count = self.chosen[cell["name"]]
            report.append(f"{cell['name']}\t{cell['kind']}\t{spare}\t{x:.3f}\t{y:.3f}\t{tx:.3f}\t{ty:.3f}\t"
                          f"{abs(x - tx) + abs(y - ty):.1f}\t{count}")
        kinds = {}
        for cell in self.cells:
            kinds[cell["kind"]] = kinds.get(cell["kind"], 0) + 1
        report += ["", "spares used by kind: " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())),
                   f"spares used: {len(self.cells)}", f"new nets: {len(new_nets)}",
                   f"nets touched: {len(touched)}", "", "nets touched:"]
        report += sorted(touched)
        with open(plan_path, "w") as stream:
            stream.write("\n".join(report) + "\n")
        # spare flops and the RTL registers whose functions they take, for the equivalence proof
        with open(os.path.splitext(plan_path)[0] + "_registers.tsv", "w") as stream:
            for cell in self.cells:
                if cell.get("register"):
                    stream.write(f"{self.chosen[cell['name']][0]}\t{cell['register']}\n")
        return len(touched)


def main(argv):
    if len(argv) != 6:
        print(__doc__)
        return 2
    platform, base_def, description, edits_path, plan_path = argv[1:]
    plan = Plan(platform, base_def, description)
    if not plan.build():
        for error in plan.errors:
            print("eco_plan: FAIL " + error)
        return 1
    touched = plan.write(edits_path, plan_path, base_def, description)
    print(f"eco_plan: {len(plan.cells)} spares, {touched} nets touched; plan in {plan_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
