#!/usr/bin/env python3
"""Workload power of a sign-off run, by unit and by kind, as reStructuredText tables.

    power_breakdown.py SIGNOFF_DIR LIMITS OUT

SIGNOFF_DIR is the sign-off folder of one level (power/, activity/,
layout/final.v, report.json). LIMITS gives the specification's fixed macro
estimates. Fails on a missing file, a row it can't parse or sums that miss
the reported totals by more than 0.01 mW.
"""

import collections
import json
import pathlib
import re
import sys
import tomllib

TOLERANCE_MW = 0.01
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
FILL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ADDED = [
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers and remapped gates", re.compile(r"^(rebuffer\d+|remap\d+|load_slew\d+)$")),
    ("clock buffers", re.compile(r"^(clkbuf_\S+|clock_macro_buffer_\d+|spare_clock_buffer_\d+|port_clock_buffer_\d+)$")),
    ("scan enable and scan out drivers", re.compile(r"^(scan_en_buffer_\S+|scan_out_buffer_\d+)$")),
    ("scan link buffers", re.compile(r"^scan_(link|leaf)_buffer_\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("top-level synthesized gates", re.compile(r"^_\d+_$")),
    ("spare cells", re.compile(r"^spare_\d+_[a-z0-9]+_\d+$")),
    ("revision tie cells", re.compile(r"^u_revision\[\d+\]\.")),
]


def fail(text):
    sys.exit(f"power_breakdown: {text}")


def read(path):
    if not path.is_file():
        fail(f"missing file {path}")
    return path.read_text()


def mw(watts):
    return watts * 1e3


def table(header, rows):
    cells = [[str(item) for item in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


# instances.tsv of the power check
def read_instances(folder):
    text = read(folder / "power" / "instances.tsv").splitlines()
    if not text or text[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail("instances.tsv has no header of the expected columns")
    rows = []
    for number, line in enumerate(text[1:], 2):
        fields = line.split("\t")
        try:
            values = [float(item) for item in fields[2:6]]
        except ValueError:
            fail(f"instances.tsv line {number}: {line!r}")
        if len(fields) != 6 or not fields[0] or not fields[1]:
            fail(f"instances.tsv line {number}: {line!r}")
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            fail(f"instances.tsv line {number}: parts don't add up to total_w")
        rows.append((fields[0], fields[1], *values))
    return rows


# activity.tcl of the workload run: pin name -> (toggles per second, share of time high)
def read_activity(folder):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for number, line in enumerate(read(folder / "activity" / "activity.tcl").splitlines(), 1):
        if not line.startswith("set "):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"activity.tcl line {number}: {line[:120]!r}")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in activity:
        fail("activity.tcl has no activity for clk")
    return activity


def read_cycles(folder):
    match = re.search(r"^FIGURE cycles (\d+)$", read(folder / "activity" / "run.log"), re.M)
    if not match:
        fail("activity/run.log has no cycle count")
    return int(match.group(1))


# clock pin energy per transition of each macro, from the Liberty the power check read
def read_macro_clock_energy(folder):
    energy = {}
    for path in sorted((folder / "power").glob("macro*.lib")):
        text = read(path)
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if not cell:
            fail(f"{path} has no cell")
        pins = {}
        for pin in re.finditer(r"pin\s*\(\s*(\w+)\s*\)\s*\{(.*?)\n    \}", text, re.S):
            if not re.search(r"clock\s*:\s*true", pin.group(2)):
                continue
            values = re.findall(r"(rise|fall)_power\([^)]*\)\s*\{\s*index_1\s*\([^)]*\);\s*values\s*\(\"([\d.]+)", pin.group(2))
            if len(values) != 2:
                fail(f"{path}: clock pin {pin.group(1)} has no rise and fall energy")
            pins[pin.group(1)] = sum(float(value) for _, value in values) / 2 * 1e-12
        if not pins:
            fail(f"{path}: no clock pin with internal power")
        energy[cell.group(1)] = pins
    if not energy:
        fail(f"no macro Liberty in {folder / 'power'}")
    return energy


# netlist: instance -> (cell, {pin: [nets]})
def read_netlist(path):
    text = read(path)
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()\s]*)\s*\)", re.S)
    body = text[text.index(");", text.index("module ")) + 2:]
    for match in statement.finditer(body):
        if match.group(1) in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        pins = {}
        for pin, nets in connection.findall(match.group(3)):
            nets = [net.strip().lstrip("\\") for net in nets.strip("{} \n").split(",")]
            pins[pin] = [net for net in nets if net]
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def clock_source(netlist, drivers, register):
    net = netlist[register][1]["CLK"][0]
    for _ in range(64):
        if net not in drivers:
            return net
        instance, pin = drivers[net]
        cell = netlist[instance][0]
        if CLOCK_GATE.match(cell):
            return "gated " + clock_source(netlist, drivers, instance)
        if not re.match(r"^(BUF|CKINV|INV|HB)", cell):
            fail(f"clock of {register} comes from {instance} ({cell})")
        net = netlist[instance][1]["A"][0]
    fail(f"clock of {register} passes more than 64 buffers")


def added_group(name):
    for label, pattern in ADDED:
        if pattern.match(name):
            return label
    return None


def unit_of(name, units):
    if name.startswith("u_"):
        return name.split(".")[0]
    if name.startswith("clkbuf_") or name.startswith("clock_macro_buffer_"):
        for unit in sorted(units, key=len, reverse=True):
            if f"_{unit}_" in name:
                return unit
        return "clock root"
    if re.match(r"^(spare|port)_clock_buffer_\d+$", name):
        return "clock root"
    return None


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    folder = pathlib.Path(sys.argv[1])
    limits = tomllib.loads(read(pathlib.Path(sys.argv[2])))
    out = pathlib.Path(sys.argv[3])
    report = json.loads(read(folder / "report.json"))["figures"]
    rows = read_instances(folder)
    activity = read_activity(folder)
    cycles = read_cycles(folder)
    clock_energy = read_macro_clock_energy(folder)
    netlist = read_netlist(folder / "layout" / "final.v")
    estimates = limits.get("power", {}).get("macro_mw", {})
    if not estimates:
        fail("no power.macro_mw in the limits")

    # drivers and loads of every net
    loads = collections.defaultdict(list)
    drivers = {}
    for instance, (cell, pins) in netlist.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in ("Y", "Q", "QN", "GCLK", "CON", "SN") or pin.endswith("_out"):
                    drivers[net] = (instance, pin)
                else:
                    loads[net].append((instance, pin))

    units = {name.split(".")[0] for name, *_ in rows if name.startswith("u_")}
    kinds = collections.defaultdict(float)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    cells = collections.Counter()
    added = collections.Counter()
    slvt = collections.Counter()
    signoff_groups = collections.defaultdict(float)
    macros = []
    registers = collections.defaultdict(lambda: [0, 0.0])
    leakage_vt = collections.defaultdict(lambda: [0, 0.0])
    flops = []

    for name, cell, internal, switching, leakage, total in rows:
        if FILL.match(cell):
            continue
        group = added_group(name)
        unit = unit_of(name, units)
        row_unit = group if group and group != "clock buffers" else unit
        if row_unit is None:
            fail(f"instance {name} belongs to no unit or layout group")
        added[group] += 1
        kinds["leakage"] += leakage
        unit_row = by_unit[row_unit]
        unit_row["leakage"] += leakage
        if cell in estimates:
            macros.append((name, cell, internal, switching, leakage))
            kinds["macro internal (Liberty, clock pins)"] += internal
            kinds["macro output switching"] += switching
            kinds["macro fixed estimates"] += estimates[cell] * 1e-3
            unit_row["macro"] += internal + switching
            unit_row["estimate"] += estimates[cell] * 1e-3
            signoff_groups["macro"] += total
            continue
        vt = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
        if not vt:
            fail(f"instance {name}: cell {cell} is neither a macro nor a cell of the kit")
        cells[row_unit] += 1
        slvt[row_unit] += vt.group(1) == "SL"
        leakage_vt[vt.group(1)][0] += 1
        leakage_vt[vt.group(1)][1] += leakage
        if REGISTER.match(cell):
            kinds["register internal"] += internal
            flops.append((name, cell, internal))
            kinds["register output switching"] += switching
            unit_row["registers"] += internal + switching
            signoff_groups["sequential"] += total
            if ".u_delay." in name:
                line = name[:name.index(".u_delay.") + len(".u_delay")]
                registers[line][0] += 1
                registers[line][1] += total
        elif CLOCK_GATE.match(cell) or group == "clock buffers":
            kinds["clock network (buffers, gates, clock nets)"] += internal + switching
            unit_row["clock"] += internal + switching
            signoff_groups["clock"] += total
        else:
            label = f"logic: {group}" if group and group != "top-level synthesized gates" else "logic: synthesized gates"
            kinds[label] += internal + switching
            unit_row["logic"] += internal + switching
            signoff_groups["combinational"] += total

    # Register clock pin energy per clock edge, from the registers whose D and QN
    # never toggle while their clock runs at full rate, so that their internal
    # power is their clock pin's alone.
    full_rate = activity["clk"][0]
    quiet = []
    for name, cell, internal in flops:
        clock, data, output = (activity.get(f"{name}.{pin}") for pin in ("CLK", "D", "QN"))
        if clock is None or output is None:
            fail(f"activity.tcl has no activity for the clock or output of {name}")
        if clock[0] >= 0.999 * full_rate and output[0] == 0 and data is not None and data[0] == 0:
            quiet.append(internal / clock[0])
    if len(quiet) < 10:
        fail("fewer than 10 quiet registers to take the clock pin energy from")
    flop_energy = sum(quiet) / len(quiet)
    clock_domains = collections.defaultdict(lambda: [0, 0.0])
    register_clock = 0.0
    for name, cell, internal in flops:
        rate = activity[f"{name}.CLK"][0]
        register_clock += flop_energy * rate
        parts = name.split(".")
        block = ".".join(parts[:2]) if len(parts) > 2 else parts[0]
        domain = f"{block} ({clock_source(netlist, drivers, name)})"
        clock_domains[domain][0] += 1
        clock_domains[domain][1] += flop_energy * rate
    kinds["register internal"] -= register_clock
    kinds["register clock pins"] = register_clock
    kinds["register data (internal)"] = kinds.pop("register internal")
    domain_rows = [[domain, count, f"{mw(value):.3f}"]
                   for domain, (count, value) in sorted(clock_domains.items(), key=lambda item: -item[1][1])]

    # sums against the report
    total_cells = sum(sum(row[2:5]) for row in rows)
    fixed = kinds["macro fixed estimates"]
    checks = [
        ("cells and macros (Liberty)", total_cells, report["power_mw"] * 1e-3 - fixed),
        ("internal", sum(row[2] for row in rows), report["internal_power_mw"] * 1e-3),
        ("switching", sum(row[3] for row in rows), report["switching_power_mw"] * 1e-3),
        ("leakage", kinds["leakage"], report["leakage_power_mw"] * 1e-3),
        ("macro (Liberty plus estimates)", signoff_groups["macro"] + fixed, report["macro_power_mw"] * 1e-3),
        ("sequential", signoff_groups["sequential"], report["sequential_power_mw"] * 1e-3),
        ("clock", signoff_groups["clock"], report["clock_power_mw"] * 1e-3),
        ("combinational", signoff_groups["combinational"], report["combinational_power_mw"] * 1e-3),
        ("total", sum(kinds.values()), report["power_mw"] * 1e-3),
    ]
    check_rows = []
    worst = 0.0
    for label, ours, theirs in checks:
        difference = mw(ours - theirs)
        worst = max(worst, abs(difference))
        check_rows.append([label, f"{mw(ours):.4f}", f"{mw(theirs):.4f}", f"{difference:+.6f}"])

    # power by kind
    grand = sum(kinds.values())
    kind_rows = [[label, f"{mw(value):.2f}", f"{100 * value / grand:.1f}"]
                 for label, value in sorted(kinds.items(), key=lambda item: -item[1])]
    kind_rows.append(["total", f"{mw(grand):.2f}", "100.0"])

    # power by unit
    unit_rows = []
    order = sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values()))
    columns = ["estimate", "macro", "registers", "clock", "logic", "leakage"]
    for unit in order:
        values = by_unit[unit]
        share = f"{100 * slvt[unit] / cells[unit]:.1f}" if cells[unit] else "-"
        unit_rows.append([unit, cells[unit], share] + [f"{mw(values[column]):.2f}" for column in columns]
                         + [f"{mw(sum(values.values())):.2f}"])
    sums = [sum(by_unit[unit][column] for unit in by_unit) for column in columns]
    unit_rows.append(["total", sum(cells.values()), f"{100 * sum(slvt.values()) / sum(cells.values()):.1f}"]
                     + [f"{mw(value):.2f}" for value in sums] + [f"{mw(sum(sums)):.2f}"])

    # macro accesses
    clock_ns = 1e9 / (activity["clk"][0] / 2)
    macro_rows = []
    gating_saving = 0.0
    for name, cell, internal, switching, leakage in sorted(macros):
        if cell not in clock_energy:
            fail(f"no Liberty clock energy for {cell}")
        enables = [("ce_in", "clk")] if "ce_in" in netlist[name][1] else [("ren_in", "rclk"), ("wen_in", "wclk")]
        for enable, clock in enables:
            pin = f"{name}.{enable}"
            if pin not in activity or f"{name}.{clock}" not in activity:
                fail(f"activity.tcl has no activity for {pin}")
            duty = activity[pin][1]
            pin_power = clock_energy[cell][clock] * activity[f"{name}.{clock}"][0]
            saving = pin_power * (1 - duty)
            gating_saving += saving
            write = activity.get(f"{name}.we_in", (0.0, 0.0))[1] if enable == "ce_in" else None
            macro_rows.append([name, cell, clock, enable, f"{100 * duty:.2f}", round(duty * cycles),
                               "-" if write is None else f"{100 * write:.2f}",
                               f"{mw(pin_power):.3f}", f"{mw(saving):.3f}"])

    # clock gates
    gate_rows = []
    for name, cell, internal, switching, leakage, total in sorted(rows):
        if not CLOCK_GATE.match(cell):
            continue
        pin = f"{name}.ENA"
        if pin not in activity:
            fail(f"activity.tcl has no activity for {pin}")
        rate, duty = activity[pin]
        gate_rows.append([name.removesuffix(".u_cell"), f"{100 * duty:.2f}", round(rate * clock_ns * 1e-9 * cycles),
                          f"{mw(total) * 1e3:.2f}"])

    # delay lines
    line_rows = []
    for line, (count, total) in sorted(registers.items(), key=lambda item: -item[1][1]):
        tag = line.replace(".", "_")
        clock_power = sum(row[5] for row in rows if row[0].startswith("clkbuf_") and f"_{tag}_" in row[0])
        gate = next(row[5] for row in rows if row[0] == f"{line}.u_icg.u_cell")
        line_rows.append([line, count, f"{mw(total):.3f}", f"{mw(clock_power + gate):.3f}",
                          f"{mw(total + clock_power + gate):.3f}"])

    # hold buffers: follow each chain to the pins it ends at
    hold = [name for name in netlist if name.startswith("hold") and name[4:].isdigit()]
    endpoints = collections.Counter()
    buffers = collections.Counter()
    sources = collections.Counter()
    hold_power = collections.Counter()
    power_of = {row[0]: row[5] for row in rows}
    for name in hold:
        cell, pins = netlist[name]
        input_net = pins.get("A", [None])[0]
        if input_net is None or "Y" not in pins:
            fail(f"hold buffer {name} has no input pin A")
        source = drivers.get(input_net, ("port", input_net))
        if source[0].startswith("hold"):
            continue
        chain = 1
        chain_power = power_of.get(name, 0.0)
        ends = []
        queue = list(pins["Y"])
        while queue:
            net = queue.pop()
            for instance, pin in loads.get(net, []):
                if instance.startswith("hold") and instance[4:].isdigit():
                    chain += 1
                    chain_power += power_of.get(instance, 0.0)
                    queue.extend(netlist[instance][1]["Y"])
                else:
                    ends.append((instance, pin))
        source_cell = netlist[source[0]][0] if source[0] in netlist else "port"
        source_kind = ("macro output" if source_cell in estimates else
                       "register output" if REGISTER.match(source_cell) else
                       "port" if source_cell == "port" else "gate output")
        for number, (instance, pin) in enumerate(ends):
            end_cell = netlist[instance][0]
            end_unit = instance.split(".")[0] if instance.startswith("u_") else (added_group(instance) or instance)
            end_kind = (f"macro {pin}" if end_cell in estimates else
                        f"register {pin}" if REGISTER.match(end_cell) else "gate input")
            endpoints[(end_unit, end_kind, source_kind)] += 1
            if number == 0:
                buffers[(end_unit, end_kind, source_kind)] += chain
        hold_power[source_kind] += chain_power
        sources[source_kind] += chain
    hold_rows = [[unit, kind, source, count, buffers[(unit, kind, source)]]
                 for (unit, kind, source), count in endpoints.most_common()]

    # leakage by threshold voltage
    vt_rows = [[vt, count, f"{mw(value):.3f}", f"{mw(value) * 1e6 / count:.1f}"]
               for vt, (count, value) in sorted(leakage_vt.items())]

    def heading(title):
        return f"\n{title}\n{'~' * len(title)}\n\n"

    text = [f"Written by scripts/power_breakdown.py from {folder}.\n"]
    text.append(heading("Sums against the report"))
    text.append(table(["figure", "sum of instances (mW)", "report.json (mW)", "difference (mW)"], check_rows))
    text.append(heading("Power by kind"))
    text.append(table(["kind", "mW", "%"], kind_rows))
    text.append(heading("Power by unit"))
    text.append(table(["unit or group", "cells", "SLVT %", "estimate", "macros", "registers", "clock", "logic",
                       "leakage", "total"], unit_rows))
    text.append("\nPower columns are in mW.\n")
    text.append(heading("Macro accesses"))
    text.append(table(["macro", "cell", "clock", "enable", "enabled %", "cycles", "write %", "clock pin mW",
                       "gated saving mW"], macro_rows))
    text.append(f"\nThe workload runs {cycles} cycles of clk at {clock_ns:.3f} ns. Gating each macro clock with its "
                f"enable would save {mw(gating_saving):.2f} mW of Liberty clock pin power.\n")
    text.append(heading("Clock gate enables"))
    text.append(table(["clock gate", "enabled %", "enable edges", "gate power uW"], gate_rows))
    text.append(heading("Register clock pins"))
    text.append(f"A register clock pin takes {flop_energy * 1e15:.3f} fJ per clock edge, the mean of "
                f"{len(quiet)} registers whose D and QN never toggle on the full-rate clock.\n\n")
    text.append(table(["block and clock", "registers", "clock pin mW"], domain_rows))
    text.append(heading("Delay lines"))
    text.append(table(["delay line", "registers", "registers mW", "clock buffers and gate mW", "total mW"], line_rows))
    text.append(heading("Hold buffers"))
    text.append(table(["endpoint unit", "endpoint pin", "chain starts at", "endpoints", "buffers"], hold_rows))
    by_pin = collections.Counter()
    for (unit, kind, source), count in buffers.items():
        by_pin["macro input" if kind.startswith("macro") else kind] += count
    text.append("\n" + "".join(f"- {count} buffers end at a {kind}\n" for kind, count in by_pin.most_common()))
    text.append("".join(f"- {sources[kind]} buffers follow a {kind}, {mw(hold_power[kind]):.3f} mW\n"
                        for kind in sorted(sources)))
    text.append(heading("Leakage by threshold voltage"))
    text.append(table(["Vt", "cells", "leakage mW", "per cell nW"], vt_rows))
    text.append(heading("Cells by layout group"))
    text.append(table(["group", "cells"], [[label, added[label]] for label, _ in ADDED]))
    if worst > TOLERANCE_MW:
        fail(f"sums miss the report by {worst:.6f} mW")
    if not gate_rows or not macro_rows:
        fail("no clock gates or no macros")
    out.write_text("".join(text))
    print(f"power_breakdown: {mw(grand):.2f} mW in all, largest difference from the report {worst:.6f} mW")


if __name__ == "__main__":
    main()
