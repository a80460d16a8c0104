#!/usr/bin/env python3
"""Put the mode's derates on a timing model's clock-to-output arcs.

    derate_model.py RAW.lib MODE.sdc OUT.lib

The model writer derates the setup and hold checks, the pulse widths and the
clock tree paths, but writes each clock-to-output arc (timing_type
rising_edge or falling_edge) with no derate at all, on the launch clock and
on the data alike: a derate of 0.90 and 1.10 in place of 0.95 and 1.05 left
those arcs unchanged to the last digit (runs/views.rst). The block's late
arrival at an output is the sum of its stage delays, each times the late
derate, so with one late derate on every cell and wire of those paths the
late arrival is the writer's delay times that derate; likewise early.

The writer gives each output two arcs from its clock, which differ only in
their delay tables: the smaller is the early (min) arc, the larger the late
(max) one. This script scales the late arc's cell_rise and cell_fall tables
by the late derate and the early arc's by the early derate, and leaves the
transition tables, the checks and everything else as written. The derates
are read from the SDC's design-wide set_timing_derate lines. It refuses a
model or SDC that breaks these premises: cell and wire derates that differ,
an output with other than two arcs from one clock, or two arcs whose tables
do not order.
"""

import re
import sys


def derates(sdc):
    """The design-wide late and early derates, which must be equal for cells and wires."""
    found = {}
    with open(sdc) as stream:
        for line in stream:
            words = line.split()
            if words[:1] != ["set_timing_derate"]:
                continue
            if any(word.startswith("[") for word in words):
                continue
            side = "late" if "-late" in words else "early" if "-early" in words else None
            kinds = [kind for kind in ("-cell_delay", "-net_delay") if kind in words]
            value = next(float(word) for word in words[1:] if re.match(r"^[0-9.]+$", word))
            if side is None or not kinds or any(word in words for word in ("-clock", "-data", "-rise", "-fall")):
                raise SystemExit(f"derate_model: FAULT unexpected derate line in {sdc}: {line.strip()}")
            for kind in kinds:
                found[(side, kind)] = value
    for side in ("late", "early"):
        cell, net = found.get((side, "-cell_delay")), found.get((side, "-net_delay"))
        if cell is None or net is None:
            raise SystemExit(f"derate_model: FAULT {sdc} sets no {side} derate on cells and wires both")
        if cell != net:
            raise SystemExit(f"derate_model: FAULT {sdc}: {side} derate {cell} on cells, {net} on wires")
    return found[("late", "-cell_delay")], found[("early", "-cell_delay")]


def groups(text, start, end):
    """(name, argument, open brace, close brace) of each group directly inside text[start:end]."""
    found = []
    position = start
    pattern = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return found
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        found.append((match.group(1), match.group(2), match.end() - 1, index))
        position = index + 1


def values(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]


def templates(text):
    """index_1 and index_2 of each lu_table_template."""
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.DOTALL):
        body = match.group(2)
        first = re.search(r'index_1\("([^"]*)"\)', body)
        second = re.search(r'index_2\("([^"]*)"\)', body)
        found[match.group(1)] = (values(first.group(1)) if first else [0.0], values(second.group(1)) if second else [0.0])
    return found


def grid(body, table, known):
    """(index_1, index_2, rows) of one delay table of an arc."""
    match = re.search(table + r"\((\w+)\)\s*\{(.*?)\}", body, re.DOTALL)
    if not match:
        return None
    first, second = known.get(match.group(1), ([0.0], [0.0]))
    own_first = re.search(r'index_1\("([^"]*)"\)', match.group(2))
    own_second = re.search(r'index_2\("([^"]*)"\)', match.group(2))
    first = values(own_first.group(1)) if own_first else first
    second = values(own_second.group(1)) if own_second else second
    rows = [values(row) for row in re.findall(r'"([^"]*)"', re.search(r"values\((.*?)\);", match.group(2), re.DOTALL).group(1))]
    if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
        raise SystemExit(f"derate_model: FAULT a {table} table does not fit its template")
    return first, second, rows


def at(axis, point):
    """Index and weight of point between two entries of axis, held to its ends."""
    if len(axis) == 1 or point <= axis[0]:
        return 0, 0.0
    for index in range(len(axis) - 1):
        if point <= axis[index + 1]:
            return index, (point - axis[index]) / (axis[index + 1] - axis[index])
    return len(axis) - 2, 1.0


def lookup(table, x, y):
    first, second, rows = table
    i, u = at(first, x)
    j, v = at(second, y)
    i1 = min(i + 1, len(first) - 1)
    j1 = min(j + 1, len(second) - 1)
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i1][j]
            + (1 - u) * v * rows[i][j1] + u * v * rows[i1][j1])


def arc_order(pair, known):
    """'first early', 'first late' or 'unordered', over both delay tables at every index point that both cover."""
    verdicts = set()
    for table in ("cell_rise", "cell_fall"):
        a, b = (grid(body, table, known) for body in pair)
        if a is None or b is None:
            continue
        xs = sorted(x for x in set(a[0]) | set(b[0]) if max(a[0][0], b[0][0]) <= x <= min(a[0][-1], b[0][-1]))
        ys = sorted(y for y in set(a[1]) | set(b[1]) if max(a[1][0], b[1][0]) <= y <= min(a[1][-1], b[1][-1]))
        points = [(x, y) for x in xs for y in ys]
        if not points:
            continue
        gaps = [lookup(a, x, y) - lookup(b, x, y) for x, y in points]
        if all(gap <= 0 for gap in gaps):
            verdicts.add("first early")
        elif all(gap >= 0 for gap in gaps):
            verdicts.add("first late")
        else:
            verdicts.add("unordered")
    return verdicts


def scale_tables(body, factor):
    """body with the values of its cell_rise and cell_fall tables times factor."""
    def scaled(match):
        numbers = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", lambda number: f"{float(number.group(0)) * factor:.4f}".rstrip("0").rstrip("."), match.group(2))
        return match.group(1) + numbers + match.group(3)
    return re.sub(r"(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\()(.*?)(\);)", scaled, body, flags=re.DOTALL)


def derate_model(raw, sdc, out):
    late, early = derates(sdc)
    with open(raw) as stream:
        text = stream.read()
    known = templates(text)
    edits = []
    outputs = 0
    for name, argument, begin, finish in groups(text, 0, len(text)):
        if name != "library":
            continue
        for cell_name, _, cell_begin, cell_end in groups(text, begin + 1, finish):
            if cell_name != "cell":
                continue
            pins = []
            for pin_kind, pin, pin_begin, pin_end in groups(text, cell_begin + 1, cell_end):
                if pin_kind == "pin":
                    pins.append((pin, pin_begin, pin_end))
                elif pin_kind == "bus":
                    pins.append((pin, pin_begin, pin_end))
                    pins += [(bit, bit_begin, bit_end) for bit_kind, bit, bit_begin, bit_end
                             in groups(text, pin_begin + 1, pin_end) if bit_kind == "pin"]
            for pin, pin_begin, pin_end in pins:
                arcs = {}
                for group_name, _, arc_begin, arc_end in groups(text, pin_begin + 1, pin_end):
                    if group_name != "timing":
                        continue
                    body = text[arc_begin:arc_end + 1]
                    kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
                    if not kind or kind.group(1) not in ("rising_edge", "falling_edge"):
                        continue
                    related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
                    key = (related.group(1) if related else "", kind.group(1))
                    arcs.setdefault(key, []).append((arc_begin, arc_end, body))
                for key, pair in arcs.items():
                    if len(pair) != 2:
                        raise SystemExit(f"derate_model: FAULT {pin} has {len(pair)} {key[1]} arcs from {key[0]}, not two")
                    # The two arcs may have different load indices, so their
                    # tables are compared at every index point that both cover.
                    verdicts = arc_order([body for _, _, body in pair], known)
                    if verdicts == {"first early"}:
                        factors = (early, late)
                    elif verdicts == {"first late"}:
                        factors = (late, early)
                    else:
                        raise SystemExit(f"derate_model: FAULT {pin}: the two arcs from {key[0]} do not order "
                                         f"({', '.join(sorted(verdicts)) or 'no table on a shared index range'})")
                    for (arc_begin, arc_end, body), factor in zip(pair, factors):
                        edits.append((arc_begin, arc_end, scale_tables(body, factor)))
                    outputs += 1
    if not outputs:
        raise SystemExit(f"derate_model: FAULT {raw} has no clock-to-output arcs")
    for arc_begin, arc_end, body in sorted(edits, reverse=True):
        text = text[:arc_begin] + body + text[arc_end + 1:]
    text = text.replace("\n", f"\n/* clock-to-output arcs derated by scripts/derate_model.py: late {late}, early {early} */\n", 1)
    with open(out, "w") as stream:
        stream.write(text)
    print(f"derate_model: {outputs} output arc pairs of {raw} derated, late {late}, early {early}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    sys.exit(derate_model(*sys.argv[1:]))
