#!/usr/bin/env python3
"""Check the register clones of a routed netlist against their registers, and write a copy without them.

    merge_clones.py NETLIST CLONES.tsv [COPY]

A clone must be the same flop as its register (cell name apart from drive and
threshold voltage), with every input but SI (D, SE, CLK and any clear or
enable) reaching the register's net through buffers and inverters, with the
same count of inversions, and SI taking the register's output, since a clone
follows its register in the scan chain. A copy of a clock gate is checked the
same way (CLK, ENA and SE), with no scan input. The copy moves every load of a
clone back onto its register or gate and drops the clone, so that each register
and gate of the copy has one partner in the RTL. Exit 1 on any difference.
"""

import csv
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "H", "L"}
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s(){}]+)?\s*\)")


def net_name(text):
    return text[1:] if text.startswith("\\") else text


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


def read_netlist(text):
    """Instances by name, and the driver of each net. Bus pins of macros are not read."""
    instances = {}
    drivers = {}
    body = text.index(");") + 2
    statement = re.compile(r"^[ \t]+(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\);\n", re.M | re.S)
    for match in statement.finditer(text, body):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "inout", "wire"):
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(connections) if net}
        instance = Instance(cell, net_name(name), pins, match.start(), match.end())
        instances[instance.name] = instance
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = instance
    return instances, drivers


def cell_function(cell):
    return re.sub(r"x\d+\w*_ASAP7_75t_\w+$", "", cell)


def source(drivers, net):
    """The net behind buffers and inverters, and whether an odd count of inverters lies between."""
    inverted = False
    while net in drivers:
        instance = drivers[net]
        if BUFFER.match(instance.cell):
            net = instance.pins["A"]
        elif INVERTER.match(instance.cell):
            net = instance.pins["A"]
            inverted = not inverted
        else:
            break
    return net, inverted


def describe(found):
    net, inverted = found
    return net + (" inverted" if inverted else "")


def check_pair(drivers, register, clone):
    faults = []
    if cell_function(register.cell) != cell_function(clone.cell):
        faults.append(f"cell {clone.cell} against {register.cell}")
    for pin in sorted((set(register.pins) | set(clone.pins)) - OUTPUTS - {"SI"}):
        if pin not in register.pins or pin not in clone.pins:
            faults.append(f"{pin} is connected on one of the two alone")
            continue
        ours = source(drivers, register.pins[pin])
        theirs = source(drivers, clone.pins[pin])
        if ours != theirs:
            faults.append(f"{pin} reaches {describe(theirs)}, the register's reaches {describe(ours)}")
    if "SI" in register.pins and source(drivers, clone.pins.get("SI", "")) != (register.pins.get("QN"), False):
        faults.append(f"SI takes {clone.pins.get('SI')}, not the register's output {register.pins.get('QN')}")
    if output_pin(register) not in register.pins or output_pin(clone) not in clone.pins:
        faults.append("the output is not connected")
    return faults


def output_pin(instance):
    """QN of a flop, GCLK of a clock gate."""
    return "GCLK" if "GCLK" in instance.pins or instance.cell.startswith("ICG") else "QN"


def spelled(name):
    """A net name as its declaration spells it: plain where Verilog allows, escaped otherwise."""
    return name + " " if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def merged_copy(text, pairs):
    for register, clone in sorted(pairs, key=lambda pair: -pair[1].start):
        text = text[:clone.start] + text[clone.end:]
    names = {clone.pins[output_pin(clone)]: register.pins[output_pin(register)] for register, clone in pairs}
    for old in names:
        text = re.sub(r"^[ \t]*wire " + re.escape("\\" + old) + r" ;\n", "", text, flags=re.M)

    def rename(match):
        name = net_name(match.group(0).rstrip())
        return spelled(names[name]) if name in names else match.group(0)
    return re.sub(r"\\\S+ ", rename, text)


def main(argv):
    if len(argv) not in (3, 4):
        print(__doc__, file=sys.stderr)
        return 2
    with open(argv[1]) as stream:
        text = stream.read()
    instances, drivers = read_netlist(text)
    if not instances:
        print(f"FAIL {argv[1]}: no instances read")
        return 1
    with open(argv[2]) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))

    pairs = []
    faults = 0
    for row in rows:
        register_name = row["register"].replace("\\", "")
        clone_name = row["copy"].replace("\\", "")
        if clone_name == register_name:
            continue
        register = instances.get(register_name)
        clone = instances.get(clone_name)
        if register is None or clone is None:
            print(f"FAIL {clone_name}: {'register' if register is None else 'clone'} not in the netlist")
            faults += 1
            continue
        problems = check_pair(drivers, register, clone)
        for problem in problems:
            print(f"FAIL {clone_name}: {problem}")
        faults += bool(problems)
        pairs.append((register, clone))

    # a clone that the list lacks would stay in the copy without a partner
    listed = {clone.name for register, clone in pairs}
    for name in sorted(name for name in instances if re.search(r"_clone\d+$", name) and name not in listed):
        print(f"FAIL {name}: not in {argv[2]}")
        faults += 1

    print(f"{len(pairs)} clones, {faults} with faults")
    if faults:
        return 1
    if len(argv) == 4:
        with open(argv[3], "w") as stream:
            stream.write(merged_copy(text, pairs))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
