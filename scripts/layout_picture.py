#!/usr/bin/env python3
"""Floorplan picture of the block from its final DEF.

    layout_picture.py PLATFORM_DIR FINAL.def OUT.png [ECO_PLAN.txt]

Draws the die outline, the standard cells shaded by unit, the memory macros
outlined and named, and the signal pins marked on their edges with labels.
Wires, supplies, tap and filler cells are left out. The picture is rendered
with KLayout's Python module (klayout.db, klayout.lay) in the offscreen mode.

A standard cell belongs to the unit that the first part of its instance name
names (u_acc, u_corr, ...). Cells whose names carry no unit (the buffers,
clock tree and scan cells that the layout added, and the reset synchronisers)
are "other". The core is cut into square bins, and each bin takes the colour
of the unit with the most cell area in it; a bin that holds only "other"
cells is grey, and one without cells stays white. Spare cell groups
(spare_N_*) are drawn apart, each as a dark square of at least 2.4 um a
side on its group's centre, and are not counted in the shading. With the
plan of a metal-only change (scripts/eco_plan.py), a group that holds a spare
that the change uses is drawn in a colour of its own.

A pin group is a run of pins along one edge whose names share a prefix
(smp_, rp_, col_, dop_, ring_in_, ring_out_, scan_in, scan_out). Any other pin
is a group of its own. Lone pins that stand within 5 um of each other on the
south or north edge share one label.

The script stops with an error when the DEF holds no macro or no signal pin,
when a signal pin touches no edge or two, or when two labels overlap.
"""

import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defread  # noqa: E402
import pins  # noqa: E402

WIDTH_PX = 1200
OVERSAMPLING = 2
RESOLUTION = 0.5          # gives KLayout's small fixed font, about 7.5 px a character
CHAR_PX = 7.6             # width of one character of that font, measured 7.53 px
LINE_PX = 13.0            # line pitch of that font
GLYPH_PX = 12.0           # height of its glyphs with descenders, measured
BIN_UM = 1.35             # side of a shading bin (five rows)

UNITS = ("u_smp_in", "u_rfft", "u_corr", "u_acc", "u_xfe", "u_ring", "u_regs")
COLOURS = {
    "u_smp_in": 0xffd400,
    "u_rfft": 0x6baed6,
    "u_corr": 0x74c476,
    "u_acc": 0xfdae6b,
    "u_xfe": 0xb39ddb,
    "u_ring": 0xe7298a,
    "u_regs": 0x17becf,
    "other": 0xc8c8c8,
}
FRAMES = {"u_smp_in": 0x7a5c00}    # a dark frame keeps the few bins of u_smp_in visible
PREFIXES = (("smp_", "samples smp_*"), ("rp_", "range profile rp_*"), ("col_", "column col_*"),
            ("dop_", "Doppler dop_*"), ("ring_in_", "ring_in_*"), ("ring_out_", "ring_out_*"),
            ("scan_in", "scan_in*"), ("scan_out", "scan_out*"))
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")
SPARE = re.compile(r"^spare_(\d+)_")
SPARE_SIDE_UM = 2.4       # a group is 3.8 x 0.54 um, too thin to see at this scale
SPARE_COLOUR = 0x000000

LAYER_DIE, LAYER_MACRO, LAYER_PIN, LAYER_LEADER, LAYER_TEXT, LAYER_SPARE = 1, 2, 3, 4, 5, 6
LAYER_SPARE_USED = 7
SPARE_USED_COLOUR = 0xff0000
UNIT_LAYER = {unit: 10 + index for index, unit in enumerate(UNITS + ("other",))}


def unit_of(name):
    first = name.split(".", 1)[0]
    return first if first in UNITS else "other"


def macro_lines(name):
    """Short name of a macro: the unit, then each numbered level as initial and number."""
    parts = [part for part in name.split(".") if part not in ("u_macro", "u_sram")]
    lines = [parts[0][2:] if parts[0].startswith("u_") else parts[0]]
    numbered = []
    for part in parts[1:]:
        match = re.match(r"u_([a-z]+)_?\[?(\d+)\]?$", part)
        if match:
            numbered.append(match.group(1)[0] + match.group(2))
    if numbered:
        return lines + numbered
    rest = [part[2:] if part.startswith("u_") else part for part in parts[1:]]
    return [lines[0] + " " + rest[-1]] if rest else lines


def group_label(name):
    for prefix, label in PREFIXES:
        if name.startswith(prefix):
            return label
    return name


def spread(items, gap, low, high):
    """Place intervals (desired centre, size) in order without overlap, within [low, high]."""
    centres = [centre for centre, size in items]
    sizes = [size for centre, size in items]
    for _ in range(2):
        for index in range(len(items)):
            least = low + sizes[index] / 2 if index == 0 else centres[index - 1] + (sizes[index - 1] + sizes[index]) / 2 + gap
            centres[index] = max(centres[index], least)
        for index in reversed(range(len(items))):
            most = high - sizes[index] / 2 if index == len(items) - 1 else centres[index + 1] - (sizes[index + 1] + sizes[index]) / 2 - gap
            centres[index] = min(centres[index], most)
    return centres


def main(argv):
    if len(argv) not in (4, 5):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    platform, def_path, png_path = argv[1:4]
    used_groups = set()
    if len(argv) == 5:
        with open(argv[4]) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if len(fields) == 9 and SPARE.match(fields[2]):
                    used_groups.add(SPARE.match(fields[2]).group(1))
        if not used_groups:
            raise SystemExit(f"layout_picture: no spare in the plan {argv[4]}")
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x128", "fakeram7_128x64", "fakeregfile_128x64")]
    sizes, classes = defread.read_lef_sizes(lefs)
    design = defread.Def(def_path, nets=False)
    die_x0, die_y0, die_x1, die_y1 = design.die
    die_w, die_h = die_x1 - die_x0, die_y1 - die_y0

    # cells: macros apart, standard cells binned by unit
    macros = []
    columns, rows = int(die_w / BIN_UM) + 1, int(die_h / BIN_UM) + 1
    area = {}
    counts = {unit: 0 for unit in UNIT_LAYER}
    spare_boxes = {}
    for name, (master, x, y, orientation, status) in design.components.items():
        if x is None or SKIPPED.match(master):
            continue
        if master not in sizes:
            raise SystemExit(f"layout_picture: no LEF size for {master} ({name})")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        if classes.get(master, "").startswith("BLOCK"):
            macros.append((name, x, y, x + width, y + height))
            continue
        spare = SPARE.match(name)
        if spare:
            box = spare_boxes.get(spare.group(1), (x, y, x + width, y + height))
            spare_boxes[spare.group(1)] = (min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height))
            continue
        unit = unit_of(name)
        counts[unit] += 1
        key = (int((x + width / 2 - die_x0) / BIN_UM), int((y + height / 2 - die_y0) / BIN_UM))
        cell = area.setdefault(key, {})
        cell[unit] = cell.get(unit, 0.0) + width * height
    if not macros:
        raise SystemExit("layout_picture: no macro in the DEF")

    # signal pins by edge, grouped
    units_per_um, die_dbu, pin_list = pins.read_def(def_path)
    edges = {edge: [] for edge in pins.EDGES}
    for pin in pin_list:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            raise SystemExit(f"layout_picture: pin {pin['name']} is not placed")
        layer, x0, y0, x1, y1 = [pin["shapes"][0][0]] + [value / units_per_um for value in pin["shapes"][0][1:]]
        touched = [edge for edge, touches in (("south", y0 == die_y0), ("north", y1 == die_y1),
                                              ("west", x0 == die_x0), ("east", x1 == die_x1)) if touches]
        if len(touched) != 1:
            raise SystemExit(f"layout_picture: pin {pin['name']} touches {len(touched)} edges")
        edge = touched[0]
        position = (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2
        edges[edge].append((position, pin["name"], (x0, y0, x1, y1)))
    if not any(edges.values()):
        raise SystemExit("layout_picture: no signal pin in the DEF")
    groups = {}
    for edge, entries in edges.items():
        entries.sort()
        runs = []
        for position, name, box in entries:
            label = group_label(name)
            if runs and runs[-1]["label"] == label and label != name:
                runs[-1]["pins"].append((position, box))
            else:
                runs.append({"label": label, "pins": [(position, box)], "single": label == name})
        if edge in ("south", "north"):
            merged = []
            for run in runs:
                if merged and run["single"] and merged[-1]["single"] and run["pins"][0][0] - merged[-1]["pins"][-1][0] < 5.0:
                    merged[-1]["label"] += ", " + run["label"]
                    merged[-1]["pins"] += run["pins"]
                else:
                    merged.append(run)
            runs = merged
        for run in runs:
            count = len(run["pins"])
            if not run["single"]:
                run["label"] += f" ({count})"
            run["low"], run["high"] = run["pins"][0][0], run["pins"][-1][0]
        groups[edge] = runs

    # scale: the side labels fix the margins, the rest of the width is the die
    tick_px, leader_px, pad_px = 5.0, 18.0, 8.0
    macro_outside = []
    side_width = {"west": 0.0, "east": 0.0}
    for edge in ("west", "east"):
        for run in groups[edge]:
            side_width[edge] = max(side_width[edge], len(run["label"]) * CHAR_PX)
    scale = None
    for _ in range(3):
        west_px = side_width["west"] + tick_px + leader_px + 2 * pad_px
        east_px = side_width["east"] + tick_px + leader_px + 2 * pad_px
        scale = (WIDTH_PX - west_px - east_px) / die_w
        macro_outside = []
        for name, x0, y0, x1, y1 in macros:
            lines = macro_lines(name)
            fits = (max(len(line) for line in lines) * CHAR_PX + 2 <= (x1 - x0) * scale
                    and len(lines) * LINE_PX + 4 <= (y1 - y0) * scale)
            if not fits:
                edge = "east" if (x0 + x1) / 2 > (die_x0 + die_x1) / 2 else "west"
                macro_outside.append((edge, name, " ".join(lines)))
                side_width[edge] = max(side_width[edge], len(" ".join(lines)) * CHAR_PX)
    um = 1.0 / scale      # um per pixel
    char_um, line_um, glyph_um = CHAR_PX * um, LINE_PX * um, GLYPH_PX * um

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")

    def shapes(layer):
        return top.shapes(layout.layer(layer, 0))

    def text(string, x, y, halign=db.HAlign.HAlignCenter):
        label = db.DText(string, db.DTrans(db.DVector(x, y)))
        label.halign = halign
        label.valign = db.VAlign.VAlignCenter
        shapes(LAYER_TEXT).insert(label)
        width = len(string) * char_um
        left = x - width / 2 if halign == db.HAlign.HAlignCenter else (x if halign == db.HAlign.HAlignLeft else x - width)
        boxes.append((string, db.DBox(left, y - glyph_um / 2, left + width, y + glyph_um / 2)))

    def line(points, width_px=1.0):
        shapes(LAYER_LEADER).insert(db.DPath([db.DPoint(px, py) for px, py in points], width_px * um))

    boxes = []
    shapes(LAYER_DIE).insert(db.DBox(die_x0, die_y0, die_x1, die_y1))

    # unit shading
    regions = {unit: db.Region() for unit in UNIT_LAYER}
    for (column, row), cell in area.items():
        named = {unit: value for unit, value in cell.items() if unit != "other"}
        unit = max(named, key=named.get) if named else "other"
        x = die_x0 + column * BIN_UM
        y = die_y0 + row * BIN_UM
        regions[unit].insert(db.Box(round(x * 1000), round(y * 1000),
                                    round(min(x + BIN_UM, die_x1) * 1000), round(min(y + BIN_UM, die_y1) * 1000)))
    won = {}
    for unit, region in regions.items():
        shapes(UNIT_LAYER[unit]).insert(region.merged())
        won[unit] = region.count()

    # spare groups
    for group, (x0, y0, x1, y1) in spare_boxes.items():
        half_w = max(x1 - x0, SPARE_SIDE_UM) / 2
        half_h = max(y1 - y0, SPARE_SIDE_UM) / 2
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        shapes(LAYER_SPARE_USED if group in used_groups else LAYER_SPARE).insert(db.DBox(centre_x - half_w, centre_y - half_h, centre_x + half_w, centre_y + half_h))

    # macros and their names
    outside = {name for edge, name, label in macro_outside}
    for name, x0, y0, x1, y1 in macros:
        shapes(LAYER_MACRO).insert(db.DBox(x0, y0, x1, y1))
        if name in outside:
            continue
        lines = macro_lines(name)
        top_line = (y0 + y1) / 2 + (len(lines) - 1) * line_um / 2
        for index, string in enumerate(lines):
            text(string, (x0 + x1) / 2, top_line - index * line_um)

    # pins: a tick a pin, a leader from the middle of each group to its label
    tick, leader, pad = tick_px * um, leader_px * um, pad_px * um

    def outward(edge, along, out):
        """The point at distance along the edge and out of the die."""
        return {"south": (along, die_y0 - out), "north": (along, die_y1 + out),
                "west": (die_x0 - out, along), "east": (die_x1 + out, along)}[edge]

    for edge in ("south", "north", "west", "east"):
        for run in groups[edge]:
            for position, (x0, y0, x1, y1) in run["pins"]:
                if edge == "south":
                    shapes(LAYER_PIN).insert(db.DBox(x0 - 0.5 * um, die_y0 - tick, x1 + 0.5 * um, die_y0 + 0.2))
                elif edge == "north":
                    shapes(LAYER_PIN).insert(db.DBox(x0 - 0.5 * um, die_y1 - 0.2, x1 + 0.5 * um, die_y1 + tick))
                elif edge == "west":
                    shapes(LAYER_PIN).insert(db.DBox(die_x0 - tick, y0 - 0.5 * um, die_x0 + 0.2, y1 + 0.5 * um))
                else:
                    shapes(LAYER_PIN).insert(db.DBox(die_x1 - 0.2, y0 - 0.5 * um, die_x1 + tick, y1 + 0.5 * um))
            run["base"] = tick
            if len(run["pins"]) > 1:
                # a bracket over the group, 1.5 px short at each end, so that abutting groups stay apart
                low, high = run["low"] + 1.5 * um, run["high"] - 1.5 * um
                near, far = tick + 1.5 * um, tick + 4 * um
                line([outward(edge, low, near), outward(edge, low, far), outward(edge, high, far), outward(edge, high, near)])
                run["base"] = far

    left_px = side_width["west"] + tick_px + leader_px + 2 * pad_px
    right_px = side_width["east"] + tick_px + leader_px + 2 * pad_px
    view_x0 = die_x0 - left_px * um
    view_x1 = die_x1 + right_px * um
    for edge in ("south", "north"):
        runs = groups[edge]
        items = [((run["low"] + run["high"]) / 2, len(run["label"]) * char_um) for run in runs]
        centres = spread(items, 2 * char_um, view_x0 + pad, view_x1 - pad)
        for run, centre in zip(runs, centres):
            middle = (run["low"] + run["high"]) / 2
            if edge == "south":
                base, label_y = die_y0 - run["base"], die_y0 - tick - leader - line_um / 2
                line([(middle, base), (middle, base - leader / 2), (centre, label_y + line_um / 2)])
            else:
                base, label_y = die_y1 + run["base"], die_y1 + tick + leader + line_um / 2
                line([(middle, base), (middle, base + leader / 2), (centre, label_y - line_um / 2)])
            text(run["label"], centre, label_y)

    for edge in ("west", "east"):
        runs = [(run["label"], (run["low"] + run["high"]) / 2, run["base"]) for run in groups[edge]]
        for side, name, label in macro_outside:
            if side == edge:
                box = next(macro for macro in macros if macro[0] == name)
                runs.append((label, (box[2] + box[4]) / 2, box))
        # an entry's third field is a macro box, or the offset of its leader from the edge
        runs.sort(key=lambda entry: entry[1])
        centres = spread([(middle, line_um) for label, middle, box in runs], 0.3 * line_um,
                         die_y0 + line_um / 2, die_y1 - line_um / 2)
        for (label, middle, box), centre in zip(runs, centres):
            if edge == "west":
                start = (box[1] if isinstance(box, tuple) else die_x0 - box, middle)
                end_x = die_x0 - tick - leader
                line([start, (start[0] - leader / 3, middle), (end_x, centre)])
                text(label, end_x - pad / 2, centre, db.HAlign.HAlignRight)
            else:
                start = (box[3] if isinstance(box, tuple) else die_x1 + box, middle)
                end_x = die_x1 + tick + leader
                line([start, (start[0] + leader / 3, middle), (end_x, centre)])
                text(label, end_x + pad / 2, centre, db.HAlign.HAlignLeft)

    # legend and caption under the south labels
    legend_y = die_y0 - tick - leader - line_um - 1.6 * line_um
    x = view_x0 + pad
    swatch = 10 * um
    entries = [(unit, UNIT_LAYER[unit]) for unit in UNITS] + [("other: layout buffers, clock tree, scan", UNIT_LAYER["other"]),
                                                              ("spare group", LAYER_SPARE)]
    if used_groups:
        entries.append(("used", LAYER_SPARE_USED))
    entries += [("macro", LAYER_MACRO), ("pins", LAYER_PIN)]
    for label, layer in entries:
        shapes(layer).insert(db.DBox(x, legend_y - swatch / 2, x + swatch, legend_y + swatch / 2))
        text(label, x + swatch + 4 * um, legend_y, db.HAlign.HAlignLeft)
        x += swatch + 4 * um + len(label) * char_um + 14 * um
    captions = (f"oxlip_rdp, die {die_w:.1f} x {die_h:.1f} um, drawn from {os.path.basename(def_path)}; "
                "wires, supplies, tap and filler cells are not drawn.",
                "Macros: acc sN bM = u_acc set N bank M, corr sN = u_corr spec N, "
                "xfe rf = u_xfe spill register file.")
    caption_y = legend_y - 1.5 * line_um
    for index, caption in enumerate(captions):
        text(caption, view_x0 + pad, caption_y - index * line_um, db.HAlign.HAlignLeft)
        if view_x0 + pad + len(caption) * char_um > view_x1:
            raise SystemExit("layout_picture: a caption line is wider than the picture")
    view_y0 = caption_y - (len(captions) - 0.5) * line_um - pad
    view_y1 = die_y1 + tick + leader + line_um + pad
    if x > view_x1 + 1e-6:
        raise SystemExit("layout_picture: the legend is wider than the picture")

    # no two labels may overlap
    for index, (string, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            if box.overlaps(other_box):
                raise SystemExit(f"layout_picture: labels '{string}' and '{other}' overlap")

    # render
    height_px = round((view_y1 - view_y0) * scale)
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-color", "#000000"),
                       ("text-visible", "true"), ("text-lazy-rendering", "false")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.clear_layers()

    def style(layer, fill, frame, dither, width=1, transparent=False):
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/0"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = width
        node.transparent = transparent
        view.insert_layer(view.end_layers(), node)

    for unit, layer in UNIT_LAYER.items():
        style(layer, COLOURS[unit], FRAMES.get(unit, COLOURS[unit]), 0)
    style(LAYER_DIE, 0x000000, 0x404040, 1, 1)
    style(LAYER_MACRO, 0xf2f2f2, 0x202020, 0, 2)
    style(LAYER_LEADER, 0x606060, 0x606060, 0, 0)
    style(LAYER_PIN, 0xb00000, 0xb00000, 0, 1)
    style(LAYER_SPARE, SPARE_COLOUR, SPARE_COLOUR, 0, 1)
    style(LAYER_SPARE_USED, SPARE_USED_COLOUR, SPARE_USED_COLOUR, 0, 1)
    style(LAYER_TEXT, 0xffffff, 0xffffff, 1, 0, True)  # text in text-color; this hides the origin points
    view.max_hier()
    view.save_image_with_options(png_path, WIDTH_PX, height_px, 0, OVERSAMPLING, RESOLUTION,
                                 db.DBox(view_x0, view_y0, view_x1, view_y1), False)
    print(f"layout_picture: {png_path}, {WIDTH_PX} x {height_px} px, {scale:.3f} px/um, "
          f"{len(macros)} macros, {sum(len(run['pins']) for runs in groups.values() for run in runs)} signal pins "
          f"in {sum(len(runs) for runs in groups.values())} groups, {len(spare_boxes)} spare groups, "
          + ", ".join(f"{unit} {counts[unit]} cells {won[unit]} bins" for unit in UNIT_LAYER))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
