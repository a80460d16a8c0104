#!/usr/bin/env python3
"""Check that the hand-off views describe the final layout.

    check_views.py wrapper MODEL.lib OUT.v
    check_views.py budgets MODE.sdc REFERENCE.tsv OUT.sdc
    check_views.py reference MODE.sdc SIGNOFF_STA.tsv OUT.sdc
    check_views.py check [--lef L --def D] --signoff DIR --sdc MODE=SDC ...
                         --model MODE-CORNER=MODEL,OWN,MODEL_ON_BLOCK,BLOCK ...
                         --reference MODE-CORNER=OWN_REFERENCE,BLOCK_REFERENCE ...
                         --sdc-log MODE=LOG ... [--tolerance PS] [--pending-key KEY] --out FIGURES.txt

wrapper writes a top that holds one timing model. budgets turns a mode's
port budgets, which count from the mean clock arrival at the block's
registers, into delays at the model's clock pins. reference writes a mode's
SDC for the block's own timing runs, with sign-off's reference register of
each clock in place of the search for the one nearest the mean. check
compares the LEF with the DEF, each model's port slacks with the block's own
sign-off slacks of the same ports and corner, and reads the logs of the SDC
read-back. It writes the figures and exits 1 on any fault.
"""

import argparse
import csv
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pins  # noqa: E402


# model top

def model_ports(path):
    with open(path) as stream:
        text = stream.read()
    return re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction : (\w+);', text)


def write_wrapper(model, out):
    buses = {}
    for name, direction in model_ports(model):
        bit = re.match(r"(\w+)\[(\d+)\]$", name)
        if bit:
            buses.setdefault(bit.group(1), [direction, []])[1].append(int(bit.group(2)))
        else:
            buses[name] = [direction, None]
    lines = [f"module oxlip_rdp_model ({', '.join(buses)});"]
    for name, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append("  oxlip_rdp u_slice (" + ", ".join(f".{name}({name})" for name in buses) + ");")
    lines.append("endmodule")
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 0


# budgets at the model's pins

def read_reference(path):
    with open(path) as stream:
        return {row["clock"]: row for row in csv.DictReader(stream, delimiter="\t")}


def port_lists(stream):
    """The SDC's lines, each port list that a variable holds written out in place."""
    lists = {}
    for line in stream:
        line = line.strip()
        held = re.match(r"set (\w+) (\[get_ports .*\])$", line)
        if held:
            lists[held.group(1)] = held.group(2)
            continue
        yield re.sub(r"\$(\w+)$", lambda name: lists.get(name.group(1), name.group(0)), line)


def write_budgets(sdc, reference_path, out):
    """The mode's clocks, neighbours and port delays, for a top that holds the model.

    An input's budget counts from the reference register's clock arrival, so
    the late arrival is added to its -max delay and the early one to its
    -min. An output's budget is taken off the capture edge at that register,
    so the early arrival comes off its -max delay and the late one off its
    -min. The model carries the block's own derates, so none are set here.
    """
    reference = read_reference(reference_path)
    names = {}
    lines = ["# port budgets at the model's clock pins"]
    in_period = False
    with open(sdc) as stream:
        for line in port_lists(stream):
            # the core period's default, which the clock and the bounds read
            if line.startswith("if {![info exists clk_period]}"):
                in_period = True
            if in_period:
                lines.append(line)
                in_period = line != "}"
                continue
            # the period of another grade, set before that default
            if re.match(r"set clk_period \S+$", line):
                lines.append(line)
                continue
            alias = re.match(r"set (\w+) \[at_mean_arrival (\w+)\]$", line)
            if alias:
                names[alias.group(1)] = alias.group(2)
                continue
            if re.match(r"(create_clock|set_clock_uncertainty|set_case_analysis|set_driving_cell|set_load) ", line):
                lines.append(line)
                if line.startswith("create_clock") and "ring_clk" in line:
                    lines.append("set_propagated_clock [all_clocks]")
                continue
            delay = re.match(r"set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (\S+) (\[get_ports .*\])$", line)
            if delay:
                kind, alias_name, side, budget, ports_expr = delay.groups()
                clock = names[alias_name]
                late = float(reference[clock]["late_ps"])
                early = float(reference[clock]["early_ps"])
                if kind == "input":
                    value = float(budget) + (late if side == "max" else early)
                else:
                    value = float(budget) - (early if side == "max" else late)
                lines.append(f"set_{kind}_delay -clock {clock} -{side} {value:.3f} {ports_expr}")
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 0


# sign-off's reference registers for the block's timing runs

def write_reference_sdc(sdc, report, out):
    """The mode's SDC, each clock's budgets counted from sign-off's reference register.

    Many registers lie within 0.1 ps of the mean clock arrival, and the
    block run's arrivals differ from sign-off's by about that much, so the
    search in at_mean_arrival can end on another register than sign-off's.
    Its early and late arrivals lie a different distance apart, and every
    port check moves with them. A clock that the report names gets its
    register, which ::views_reference keeps for the timing script; any other
    clock, or all of them without a report, keeps the search.
    """
    clocks = signoff_slacks(report)[1] if os.path.exists(report) else {}
    lines = []
    with open(sdc) as stream:
        for line in stream:
            search = re.match(r"set (\w+) \[at_mean_arrival (\w+)\]$", line.strip())
            if search and search.group(2) in clocks:
                name, clock = search.groups()
                lines.append(f"# {clock}: sign-off's reference register ({report})\n")
                lines.append(f"set ::views_reference({clock}) [get_pins {{{clocks[clock][0]}}}]\n")
                lines.append(f"set {name} [list -clock {clock} -reference_pin $::views_reference({clock})]\n")
                continue
            lines.append(line)
    with open(out, "w") as stream:
        stream.writelines(lines)
    return 0


# LEF against DEF

def read_lef(path):
    with open(path) as stream:
        text = stream.read()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.MULTILINE)
    found = {}
    for block in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.MULTILINE | re.DOTALL):
        name, body = block.group(1), block.group(2)
        direction = re.search(r"DIRECTION (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *(round(float(value) * 1000) for value in words[1:5])))
        found[name] = {"direction": direction.group(1).lower() if direction else "", "shapes": sorted(shapes)}
    return (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)), found


def check_lef(lef_path, def_path):
    """Faults and figures of the abstract against the final DEF."""
    faults = []
    units, die, def_pins = pins.read_def(def_path)
    scale = 1000 / units
    size, lef_pins = read_lef(lef_path)
    die_size = (round((die[2] - die[0]) * scale), round((die[3] - die[1]) * scale))
    if size != die_size or die[:2] != [0, 0]:
        faults.append(f"LEF size {size[0] / 1000} x {size[1] / 1000} um, DEF die {die_size[0] / 1000} x {die_size[1] / 1000} um")
    layout = {}
    for pin in def_pins:
        shapes = sorted((layer, round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale))
                        for layer, x0, y0, x1, y1 in pin["shapes"])
        layout[pin["name"]] = {"direction": pin["direction"], "shapes": shapes, "use": pin["use"]}
    for name in sorted(set(layout) - set(lef_pins)):
        faults.append(f"pin {name} is in the DEF, not in the LEF")
    for name in sorted(set(lef_pins) - set(layout)):
        faults.append(f"pin {name} is in the LEF, not in the DEF")
    signal = supply = shapes = 0
    for name in sorted(set(layout) & set(lef_pins)):
        ours, theirs = layout[name], lef_pins[name]
        if ours["direction"] != theirs["direction"]:
            faults.append(f"pin {name} is {theirs['direction']} in the LEF, {ours['direction']} in the DEF")
        if ours["shapes"] != theirs["shapes"]:
            moved = sorted(set(theirs["shapes"]) ^ set(ours["shapes"]))
            where = ", ".join(f"{layer} ({x0 / 1000}, {y0 / 1000}) ({x1 / 1000}, {y1 / 1000})" for layer, x0, y0, x1, y1 in moved[:2])
            faults.append(f"pin {name}: shapes differ between LEF and DEF: {where}")
            continue
        shapes += len(ours["shapes"])
        if ours["use"] in ("POWER", "GROUND"):
            supply += 1
        else:
            signal += 1
    figures = [
        f"LEF size                 {size[0] / 1000:.3f} x {size[1] / 1000:.3f} um",
        f"DEF die                  {die_size[0] / 1000:.3f} x {die_size[1] / 1000:.3f} um",
        f"pins in the LEF          {len(lef_pins)}",
        f"pins in the DEF          {len(layout)}",
        f"signal pins that agree   {signal} (name, direction, layer and shape)",
        f"supply pins that agree   {supply} ({shapes} shapes in all)",
    ]
    return figures, faults


# layout and netlist against the final layout's own files

def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def netlist_ports(path):
    """Port bits of the top module, by name and direction."""
    bits = {}
    with open(path) as stream:
        for line in stream:
            port = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
            if port:
                direction, msb, lsb, name = port.groups()
                if msb is None:
                    bits[name] = direction
                else:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        bits[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|assign|[A-Za-z]\w*_ASAP7\w*)\b", line):
                break
    return bits


def check_copies(gds, layout_gds, netlist, layout_netlist, lef_path):
    faults = []
    figures = []
    for view, source in ((gds, layout_gds), (netlist, layout_netlist)):
        same = digest(view) == digest(source)
        figures.append(f"{os.path.basename(view):25s} {'equal to' if same else 'DIFFERS from'} {source}")
        if not same:
            faults.append(f"{view} differs from {source}")
    size, lef_pins = read_lef(lef_path)
    try:
        import klayout.db
    except ImportError:
        return figures, faults + ["the GDS reader (klayout) is missing"]
    layout = klayout.db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cells()[0].dbbox() if tops else None
    figures.append(f"GDS top cells             {', '.join(tops)}")
    if box is not None:
        figures.append(f"GDS outline               ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
    if tops != ["oxlip_rdp"]:
        faults.append(f"the GDS has top cells {tops}, not oxlip_rdp alone")
    elif (round(box.left * 1000), round(box.bottom * 1000), round(box.right * 1000), round(box.top * 1000)) != (0, 0, *size):
        faults.append(f"the GDS outline {box} is not the LEF's 0 0 {size[0] / 1000} {size[1] / 1000}")
    ports = netlist_ports(netlist)
    signal = {name: pin["direction"] for name, pin in lef_pins.items() if name not in ("VDD", "VSS")}
    figures.append(f"netlist ports             {len(ports)} bits, {sum(ports.get(name) == direction for name, direction in signal.items())} "
                   f"of the LEF's {len(signal)} signal pins with the same direction")
    if ports != signal:
        faults.append(f"the netlist's ports and the LEF's signal pins differ: "
                      f"{sorted(set(ports.items()) ^ set(signal.items()))[:3]}")
    return figures, faults


# timing models against sign-off

def signoff_slacks(path):
    """Worst setup and hold slack of each port in sign-off's report, in ps."""
    worst = {}
    clocks = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference":
                clocks[fields[1]] = (fields[2], float(fields[3]) * 1000)
            if fields[0] != "slack" or len(fields) < 7:
                continue
            side, check, slack, end, start = fields[1], fields[2], float(fields[4]) * 1000, fields[5], fields[6]
            check_name = "setup" if side == "max" else "hold"
            for port in ((end,) if check.startswith("output") else (start,)):
                if "/" in port:
                    continue
                key = (port, check_name)
                worst[key] = min(worst.get(key, slack), slack)
    return worst, clocks


def budgeted_ports(sdc):
    """Ports that the mode's SDC gives a budget, by their get_ports patterns."""
    patterns = []
    with open(sdc) as stream:
        for line in port_lists(stream):
            delay = re.match(r"set_(input|output)_delay .*?\[get_ports (.*)\]$", line)
            if delay:
                patterns += delay.group(2).strip("{}").split()
    return [re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in patterns]


def interface(port):
    for prefix, name in (("smp_", "samples"), ("rp_", "range profiles"), ("col_", "returned columns"),
                         ("dop_", "Doppler output"), ("ring_in", "ring in"), ("ring_out", "ring out"),
                         ("scan_in", "scan in"), ("scan_out", "scan out")):
        if port.startswith(prefix):
            return name
    return "other"


def read_slacks(path):
    with open(path) as stream:
        return {row["port"]: row for row in csv.DictReader(stream, delimiter="\t")}


def differences(first, second, budgets, plain=False):
    """first minus second at every port check with a budget, by interface and check.

    With plain, second's slacks are taken without the common-path credit,
    which a model cannot carry, and each entry also keeps first minus
    second's full slack: how much more slack first reads than the block
    with its credit, its optimism.
    """
    groups = {}
    faults = []
    for port in sorted(second):
        if not any(pattern.match(port) for pattern in budgets):
            continue
        for check in ("setup", "hold"):
            column = f"{check}_no_crpr_ps" if plain else f"{check}_ps"
            if column not in second[port]:
                faults.append(f"{port} {check}: the block's run has no column {column}")
                continue
            ours = second[port][column]
            full = second[port][f"{check}_ps"]
            theirs = first.get(port, {}).get(f"{check}_ps", "")
            if ours == "" and theirs == "":
                continue
            if ours == "" or theirs == "" or full == "":
                faults.append(f"{port} {check}: timed in one run only")
                continue
            groups.setdefault((interface(port), check), []).append(
                (float(theirs) - float(ours), port, float(theirs), float(ours), float(theirs) - float(full)))
    return groups, faults


def table(title, groups):
    lines = [f"  {title}"]
    lines.append(f"    {'interface':18s} {'check':6s} {'ports':>5s} {'worst':>9s} {'worst':>9s} {'least':>7s} {'mean':>7s} {'most':>7s} "
                 f"{'optimism':>8s}  widest at")
    for (name, check), entries in sorted(groups.items()):
        spread = [entry[0] for entry in entries]
        widest = max(entries, key=lambda entry: abs(entry[0]))
        lines.append(f"    {name:18s} {check:6s} {len(entries):5d} {min(entry[2] for entry in entries):9.1f} "
                     f"{min(entry[3] for entry in entries):9.1f} {min(spread):7.1f} "
                     f"{sum(spread) / len(spread):7.1f} {max(spread):7.1f} {max(entry[4] for entry in entries):8.1f}  {widest[1]}")
    return lines


def wide(groups, tolerance):
    return sorted(((abs(entry[0]), entry[1], check) for (name, check), entries in groups.items()
                   for entry in entries if abs(entry[0]) > tolerance), reverse=True)


def optimistic(groups, tolerance):
    return sorted(((entry[4], entry[1], check) for (name, check), entries in groups.items()
                   for entry in entries if entry[4] > tolerance), reverse=True)


def check_model(mode, corner, paths, signoff_dir, budgets, tolerance, references=None):
    """Each model's port slacks against the block's, in two steps.

    A model is one cell with no clock tree, so it cannot carry the credit
    for the clock path that launch and capture share: it is held to the
    block's slack without that credit, within the tolerance both ways, and
    may read no more than the tolerance above the block's slack with it.
    The model is first held to the timing run that wrote it: the views'
    extraction, no drivers at the ports. That run is then held to the
    block as sign-off times it: sign-off's parasitics and the neighbours'
    drivers. The block's slacks are in turn held to sign-off's report
    wherever that report has the port: it keeps one path an endpoint, so a
    port whose path is not the worst at any of its endpoints is not in it.
    With references, the two runs' reference registers are listed and held
    to sign-off's.
    """
    faults = []
    tag = f"{mode} {corner.upper()}"
    report = os.path.join(signoff_dir, "timing", mode, corner.upper(), "sta.tsv")
    if not os.path.exists(report):
        return [f"{tag}: sign-off report {report} is missing"], [f"{tag}: sign-off report {report} is missing"]
    worst, clocks = signoff_slacks(report)
    model, own, model_on_block, block = (read_slacks(path) for path in paths)

    figures = [f"{tag}: slack differences in ps, by interface; worst slacks of the first and the second run; "
               f"a model is held to the block's slack without the common-path credit, and its optimism is its "
               f"slack less the block's with the credit"]
    steps = (
        ("model against the timing run that wrote it (views' extraction, no drivers)", model, own, True),
        ("that run against the block (sign-off's parasitics, the neighbours' drivers)", own, block, False),
        ("model against the block, both with the neighbours' drivers", model_on_block, block, True),
    )
    for title, first, second, held in steps:
        groups, missing = differences(first, second, budgets, plain=held)
        faults += [f"{tag} {fault}" for fault in missing]
        figures += table(title, groups)
        beyond = wide(groups, tolerance)
        if held and beyond:
            faults.append(f"{tag} {title.split(' (')[0]}: {len(beyond)} port checks differ by more than "
                          f"{tolerance:.0f} ps, the widest {beyond[0][0]:.1f} ps at {beyond[0][1]} {beyond[0][2]}")
        ahead = optimistic(groups, tolerance)
        if held and ahead:
            faults.append(f"{tag} {title.split(' (')[0]}: {len(ahead)} port checks read more than {tolerance:.0f} ps "
                          f"more slack than the block, the most {ahead[0][0]:.1f} ps at {ahead[0][1]} {ahead[0][2]}")

    against_table = []
    for (port, check), slack in worst.items():
        ours = block.get(port, {}).get(f"{check}_ps", "")
        if ours != "" and any(pattern.match(port) for pattern in budgets):
            against_table.append(float(ours) - slack)
    if against_table:
        figures.append(f"  block minus sign-off's report, at the {len(against_table)} port checks that the report lists: "
                       f"least {min(against_table):.1f}, mean {sum(against_table) / len(against_table):.1f}, "
                       f"most {max(against_table):.1f} ps")
        if max(against_table) > 1.0:
            faults.append(f"{tag}: the block's timing run reads up to {max(against_table):.1f} ps more slack than sign-off")
    for clock, (pin, arrival) in sorted(clocks.items()):
        figures.append(f"  sign-off reference of {clock}: {pin}, {arrival:.1f} ps")
    for run, path in zip(("own", "block"), references or ()):
        if not os.path.exists(path):
            faults.append(f"{tag}: the {run} run's reference table {path} is missing")
            continue
        for clock, row in sorted(read_reference(path).items()):
            arrival = (float(row["late_ps"]) + float(row["early_ps"])) / 2
            chosen = "sign-off's" if row.get("chosen_by") == "sign-off" else "its own"
            figures.append(f"  {run} run reference of {clock}: {row['reference_pin']}, {arrival:.1f} ps, {chosen}; "
                           f"mean {float(row['mean_ps']):.1f} ps, nearest {row.get('nearest_pin', '?')}")
            if clock in clocks and row["reference_pin"] != clocks[clock][0]:
                faults.append(f"{tag}: the {run} run counts {clock} from {row['reference_pin']}, sign-off from {clocks[clock][0]}")
    return figures, faults


# SDC read back on the final netlist

def check_sdc_log(mode, path):
    faults = []
    if not os.path.exists(path):
        return [f"{mode}: log {path} is missing"], [f"{mode}: log {path} is missing"]
    with open(path) as stream:
        text = stream.read()
    if "views sdc: reading" not in text:
        return [f"{mode}: the read-back did not start"], [f"{mode}: the read-back did not start"]
    text = text[text.index("views sdc: reading"):]
    warnings = [line for line in text.splitlines() if re.search(r"not found|\bWARNING\b|\bERROR\b", line, re.IGNORECASE)]
    if "views sdc: read" not in text:
        faults.append(f"{mode}: the read-back did not finish")
    faults += [f"{mode}: {line.strip()}" for line in warnings]
    counts = re.search(r"views sdc: read (\d+) lines, (\d+) clocks", text)
    if counts:
        figures = [f"{mode}: {counts.group(1)} lines read, {counts.group(2)} clocks, {len(warnings)} warnings or unmatched objects"]
    else:
        figures = [f"{mode}: no summary in {path}"]
    return figures, faults


def read_pending(path):
    keys = set()
    if os.path.exists(path):
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.add(words[0])
    return keys


def pairs(values):
    return dict(value.split("=", 1) for value in values)


def main(argv):
    if len(argv) > 1 and argv[1] == "wrapper" and len(argv) == 4:
        return write_wrapper(argv[2], argv[3])
    if len(argv) > 1 and argv[1] == "budgets" and len(argv) == 5:
        return write_budgets(argv[2], argv[3], argv[4])
    if len(argv) > 1 and argv[1] == "reference" and len(argv) == 5:
        return write_reference_sdc(argv[2], argv[3], argv[4])
    if len(argv) < 2 or argv[1] != "check":
        print(__doc__.strip(), file=sys.stderr)
        return 2
    parser = argparse.ArgumentParser(prog="check_views.py check")
    parser.add_argument("--lef", help="the abstract; with --def, checked against the final DEF")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--copies", nargs=4, metavar=("GDS", "LAYOUT_GDS", "NETLIST", "LAYOUT_NETLIST"),
                        help="the views' GDS and netlist, and the final layout's own")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=SDC, for the ports with a budget")
    parser.add_argument("--model", action="append", default=[],
                        help="MODE-CORNER=MODEL,OWN,MODEL_ON_BLOCK,BLOCK: four port slack tables, the model and its own run, "
                             "then the model and the block on sign-off's parasitics")
    parser.add_argument("--reference", action="append", default=[],
                        help="MODE-CORNER=OWN,BLOCK: the reference registers of the model's own run and the block's run")
    parser.add_argument("--sdc-log", action="append", default=[], help="MODE=LOG")
    parser.add_argument("--tolerance", type=float, default=5.0)
    parser.add_argument("--pending", help="the pending list; a row PENDING_KEY there leaves the faults open")
    parser.add_argument("--pending-key", default="views-check")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv[2:])
    if (args.lef is None) != (args.def_path is None) or (args.copies and args.lef is None):
        parser.error("--lef and --def go together, and --copies needs them")

    sections = [("Sign-off run", [args.signoff])]
    faults = []
    if args.lef:
        figures, found = check_lef(args.lef, args.def_path)
        sections.append(("Abstract against the final DEF", figures))
        faults += found
    if args.copies:
        figures, found = check_copies(*args.copies, args.lef)
        sections.append(("Layout and netlist against the final layout", figures))
        faults += found
    budgets = {mode: budgeted_ports(path) for mode, path in pairs(args.sdc).items()}
    references = {key: paths.split(",") for key, paths in pairs(args.reference).items()}
    for key, paths in pairs(args.model).items():
        mode, corner = key.split("-")
        figures, found = check_model(mode, corner, paths.split(","), args.signoff, budgets[mode], args.tolerance,
                                     references.get(key))
        sections.append((f"Timing model of {mode} at {corner.upper()} against sign-off (tolerance {args.tolerance:.0f} ps)", figures))
        faults += found
    for mode, path in pairs(args.sdc_log).items():
        figures, found = check_sdc_log(mode, path)
        sections.append((f"Constraints of {mode} read back on the final netlist", figures))
        faults += found

    lines = []
    for title, figures in sections:
        lines += [title, *figures, ""]
    lines.append(f"faults: {len(faults)}")
    lines += [f"FAULT {fault}" for fault in faults]
    pending = args.pending and args.pending_key in read_pending(args.pending)
    verdict = "PASS" if not faults else f"OPEN (signoff/pending: {args.pending_key})" if pending else "FAIL"
    lines.append(f"VIEWS CHECK {verdict}")
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write(text)
    sys.stdout.write(text)
    return 1 if faults and not pending else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
