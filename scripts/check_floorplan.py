#!/usr/bin/env python3
"""Hold a placed or routed layout and the flow's settings to the floorplan and scan targets.

    check_floorplan.py PLATFORM_DIR DEF CHAINS REPORT

Checks the outline, utilisation, macro places and orientations, the keep-outs at
the pin channels, the pin sides and heights, the scan chains and the routing
layers. Writes one line per check and the figures to REPORT; exits 1 on a failure.
"""

import collections
import pathlib
import re
import sys

from defread import Def, core_box, read_lef_sizes

ROOT = pathlib.Path(__file__).resolve().parent.parent
MACROS = ("fakeram_256x128", "fakeram7_128x64", "fakeregfile_128x64")
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
CHAINS = 8
RING_CHAIN = 7
EDGE_TOLERANCE = 0.5


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, name, passed, detail=""):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {name} {detail}".rstrip())
        self.failed += not passed

    def figure(self, name, value):
        self.lines.append(f"FIGURE {name} {value}")


def digits(name):
    return [int(value) for value in re.findall(r"\d+", name)]


def pin_side(position, die):
    x, y = position
    sides = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(sides, key=sides.get)


def check_outline(report, design, core, sizes, classes):
    width, height = core[2] - core[0], core[3] - core[1]
    report.figure("core_width_um", f"{width:.3f}")
    report.figure("core_height_um", f"{height:.3f}")
    report.check("outline/aspect", 3.8 <= width / height <= 4.2, f"{width / height:.2f}, long edges east-west")

    cell_area = macro_area = tap_area = 0.0
    for master, *_ in design.components.values():
        area = sizes[master][0] * sizes[master][1]
        if master in MACROS:
            macro_area += area
        elif master.startswith("TAPCELL"):
            tap_area += area
        elif not re.match(r"(FILLER|DECAP)", master):
            cell_area += area
    core_area = width * height
    utilisation = 100 * (cell_area + tap_area + macro_area) / core_area
    report.figure("cell_area_um2", f"{cell_area:.0f}")
    report.figure("macro_area_um2", f"{macro_area:.0f}")
    report.figure("utilisation_pct", f"{utilisation:.1f}")
    report.check("outline/utilisation", utilisation <= 80.0, f"{utilisation:.1f} % of the core, 80 % at most")


def check_macros(report, design, core, sizes):
    found = collections.defaultdict(list)
    for name, (master, x, y, orientation, status) in design.components.items():
        if master in MACROS:
            width, height = sizes[master]
            found[master].append((name, x, y, x + width, y + height, orientation, status))
    report.check("macros/count", [len(found[kind]) for kind in MACROS] == [12, 3, 1],
                 f"{len(found['fakeram_256x128'])} banks, {len(found['fakeram7_128x64'])} spectrum, "
                 f"{len(found['fakeregfile_128x64'])} spillover")
    if [len(found[kind]) for kind in MACROS] != [12, 3, 1]:
        return []

    for kind in MACROS:
        for name, x0, y0, x1, y1, orientation, status in found[kind]:
            flush = abs(y1 - core[3]) < 0.001
            on_grid = round(y0 * 1000) % 48 == 0
            report.check(f"macros/place/{name}", status == "FIXED" and flush and on_grid and orientation in ("N", "FN"),
                         f"{status} {orientation} at ({x0:.3f}, {y0:.3f}), north edge {'flush' if flush else 'apart'}, "
                         f"y {'on' if on_grid else 'off'} the M4 grid")

    # group g holds bank g of every set: two facing pairs, a pin channel between each pair
    channels = []
    spectra = sorted(found["fakeram7_128x64"], key=lambda entry: entry[1])
    for group in range(3):
        banks = sorted((entry for entry in found["fakeram_256x128"] if digits(entry[0])[-1] == group), key=lambda entry: entry[1])
        sets = sorted(digits(entry[0])[-2] for entry in banks)
        orientations = [entry[5] for entry in banks]
        report.check(f"macros/group{group}/banks", sets == [0, 1, 2, 3] and orientations == ["FN", "N", "FN", "N"],
                     f"sets {sets}, orientations west to east {orientations}")
        for left, right in ((banks[0], banks[1]), (banks[2], banks[3])):
            channels.append((left[3], right[1], left[2]))
            report.check(f"macros/group{group}/channel", right[1] - left[3] >= 4.0,
                         f"{right[1] - left[3]:.2f} um between {left[0]} and {right[0]}")
        spectrum = spectra[group]
        report.check(f"macros/group{group}/spectrum", digits(spectrum[0])[-1] == group and spectrum[3] <= banks[0][1]
                     and spectrum[5] == "N", f"{spectrum[0]} west of the group, pins facing west")
    spill = found["fakeregfile_128x64"][0]
    corner = abs(spill[3] - core[2]) < 0.001 and abs(spill[4] - core[3]) < 0.001
    report.check("macros/spillover", corner and spill[5] == "N", f"{spill[0]} in the north-east corner: {corner}")
    return channels


def check_keepouts(report, design, channels):
    soft = [box for kind, box in design.blockages if kind == "soft"]
    for x0, x1, bottom in channels:
        covered = any(box[0] >= x0 - 0.01 and box[2] <= x1 + 0.01 and abs(box[1] - bottom) < 0.01 for box in soft)
        report.check(f"keepouts/channel_{x0:.1f}", covered, f"soft blockage at the mouth of the channel {x0:.2f} to {x1:.2f} um")


def check_pins(report, design):
    die = design.die
    rules = [
        (r"smp_|clk$|rst_n$", "south"),
        (r"(rp|col|dop)_", "north"),
        (r"ring_in_|ring_clk|ring_rst_n|scan_en|scan_in", "west"),
        (r"ring_out_|scan_out", "east"),
    ]
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            report.check(f"pins/supply/{name}", pin["layers"] == {"M9"}, f"layers {sorted(pin['layers'])}")
            continue
        wanted = next((side for pattern, side in rules if re.match(pattern, name)), None)
        side = pin_side(pin["at"], die) if pin["at"] else None
        report.check(f"pins/side/{name}", side == wanted and pin["layers"] <= SIGNAL_LAYERS, f"{side}, {wanted} wanted")

    middle = (die[0] + die[2]) / 2
    for name in ("clk", "rst_n"):
        offset = abs(design.pins[name]["at"][0] - middle)
        report.check(f"pins/middle/{name}", offset <= 0.02 * (die[2] - die[0]), f"{offset:.2f} um from the middle")

    pairs = [("ring_in_valid", "ring_out_valid")]
    pairs += [(f"ring_in_data[{bit}]", f"ring_out_data[{bit}]") for bit in range(8)]
    pairs += [(f"scan_in[{chain}]", f"scan_out[{chain}]") for chain in range(CHAINS)]
    for west, east in pairs:
        gap = abs(design.pins[west]["at"][1] - design.pins[east]["at"][1])
        report.check(f"pins/height/{west}", gap < 0.001, f"{east} {gap:.3f} um apart in height")


def read_chains(path):
    chains = {}
    current = None
    for line in pathlib.Path(path).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        match = re.match(r"chain (\d+) (\S+)$", line)
        if match:
            current = int(match.group(1))
            chains[current] = {"clock": match.group(2), "flops": []}
        else:
            chains[current]["flops"].append(line.replace("\\", ""))
    return chains


def check_chains(report, design, chains):
    flops = {name for name, entry in design.components.items() if entry[0].startswith("SDFH")}
    plain = [name for name, entry in design.components.items() if entry[0].startswith("DFF")]
    report.check("scan/swapped", not plain, f"{len(plain)} flops without scan")
    report.check("scan/chains", sorted(chains) == list(range(CHAINS)), f"{len(chains)} chains")
    if sorted(chains) != list(range(CHAINS)):
        return
    stitched = [name for chain in chains.values() for name in chain["flops"]]
    counts = collections.Counter(stitched)
    report.check("scan/every_flop_once", set(stitched) == flops and max(counts.values()) == 1,
                 f"{len(flops)} scan flops, {len(set(stitched))} in chains, {sum(1 for value in counts.values() if value > 1)} twice")
    for chain, entry in sorted(chains.items()):
        report.figure(f"scan_chain_{chain}_length", len(entry["flops"]))
        wanted = "ring_clk" if chain == RING_CHAIN else "clk"
        last = entry["flops"][-1]
        first_stage = re.search(r"sync[^.]*\.(stage1|chain\[0\])", last) is not None
        report.check(f"scan/chain{chain}/clock", entry["clock"] == wanted, entry["clock"])
        report.check(f"scan/chain{chain}/end", not first_stage, f"ends on {last}")

    # connectivity: scan_in to the first SI, each QN to the next SI, the last QN to scan_out.
    # Repair may put buffers or pairs of inverters on these nets, clock inverters (CKINVDC) among them,
    # so a hop is followed through them and counts only where it arrives with its own polarity.
    pin_net = {}
    for net, entry in design.nets.items():
        for inst, pin in entry["pins"]:
            pin_net[(inst, pin)] = net

    def reach(net):
        found = set()
        todo = [(net, 0)]
        while todo:
            current, inverted = todo.pop()
            if current is None or (current, inverted) in found:
                continue
            found.add((current, inverted))
            for inst, pin in design.nets.get(current, {"pins": []})["pins"]:
                master = design.components.get(inst, ("",))[0]
                if pin == "A" and re.match(r"(BUF|HB)", master):
                    todo.append((pin_net.get((inst, "Y")), inverted))
                elif pin == "A" and re.match(r"(INV|CKINVDC)", master):
                    todo.append((pin_net.get((inst, "Y")), 1 - inverted))
        return {net for net, inverted in found if not inverted}

    for chain, entry in sorted(chains.items()):
        names = entry["flops"]
        broken = []
        if pin_net.get((names[0], "SI")) not in reach(pin_net.get(("PIN", f"scan_in[{chain}]"))):
            broken.append(f"scan_in[{chain}]")
        for before, after in zip(names, names[1:]):
            if pin_net.get((after, "SI")) not in reach(pin_net.get((before, "QN"))):
                broken.append(after)
        if pin_net.get(("PIN", f"scan_out[{chain}]")) not in reach(pin_net.get((names[-1], "QN"))):
            broken.append(f"scan_out[{chain}]")
        report.check(f"scan/chain{chain}/stitched", not broken, f"{len(names)} flops, broken at {broken[:3]}" if broken else f"{len(names)} flops")


def check_layers(report, design):
    high = [net for net, entry in design.nets.items() if entry["layers"] - SIGNAL_LAYERS - {"VIA12", "VIA23"}
            and any(layer in ("M8", "M9", "Pad") for layer in entry["layers"])]
    report.check("layers/signals", not high, f"{len(high)} signal nets above M7")
    supply = set().union(*design.special_layers.values()) if design.special_layers else set()
    report.check("layers/supply", {"M8", "M9"} <= supply, f"supply layers {sorted(supply)}")

    setup = (ROOT / "flow" / "setup.tcl").read_text()
    pdn = (ROOT / "flow" / "pdn.tcl").read_text()
    report.check("settings/signal_layers", "set_routing_layers -signal M2-M7 -clock M4-M7" in setup, "flow/setup.tcl")
    report.check("settings/supply_pins", "-pins M9" in pdn, "flow/pdn.tcl")
    flow = (ROOT / "flow" / "flow.mk").read_text()
    match = re.search(r"CORE_UTILISATION=([\d.]+)", flow)
    report.check("settings/utilisation", match is not None and abs(float(match.group(1)) - 0.62) < 1e-9,
                 f"CORE_UTILISATION {match.group(1) if match else 'missing'}")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    platform, def_path, chains_path, report_path = sys.argv[1:]
    lef = pathlib.Path(platform) / "lef"
    sizes, classes = read_lef_sizes([lef / f"asap7sc7p5t_28_{cells}_1x_220121a.lef" for cells in ("L", "SL")]
                                    + [lef / f"{macro}.lef" for macro in MACROS])
    design = Def(def_path)
    core = core_box(design)
    report = Report()
    check_outline(report, design, core, sizes, classes)
    channels = check_macros(report, design, core, sizes)
    check_keepouts(report, design, channels)
    check_pins(report, design)
    check_chains(report, design, read_chains(chains_path))
    check_layers(report, design)

    failures = [line for line in report.lines if line.startswith("FAIL")]
    report.lines.append(f"RESULT {'FAIL' if failures else 'PASS'} {len(failures)} failed")
    pathlib.Path(report_path).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(report_path).write_text("\n".join(report.lines) + "\n")
    for line in failures[:20]:
        print(line)
    print(report.lines[-1])
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
