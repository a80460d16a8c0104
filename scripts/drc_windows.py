#!/usr/bin/env python3
"""Windows and marker classes of sign-off DRC runs, and the share of the die that they cover.

    drc_windows.py --out REPORT [--earlier REPORT] RUN_FOLDER..

Each RUN_FOLDER is the --out folder of one 'signoff run --only drc' (or of a
whole run). The script reads the run's report.json, its marker list
drc/violations.txt and its window cuts drc/window*.gds. A window is the cell of
the die's grid of windows (at most 10 um, even over the die) that holds, with
the cut's margin, at least 90 % of the cut's small shapes and cell
instances, since each cut also keeps whole every long shape that reaches it
and a tap. The report
gives each run's windows by column and line from the south-west corner,
those new to it, the windows covered so far, and
the markers by rule. It exits 1 where a run's drc check did not pass, where
sign-off judged a marker, where a rule shows up that no earlier run of the
list had, or where a file is missing or a window can't be placed. With
--earlier, the rules of an earlier report of this script (its 'all runs'
line, for instance a former base's) count as seen before the first run.
"""

import argparse
import json
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
SMALL_UM = 3.0


def fail(message):
    print(f"drc_windows: FAULT {message}")
    sys.exit(1)


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    xs, ys = [], []
    for instance in top.each_inst():
        box = instance.dbbox()
        if box.width() < SMALL_UM and box.height() < SMALL_UM:
            xs.append(box.center().x)
            ys.append(box.center().y)
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            box = shape.dbbox()
            if 0 < box.width() < SMALL_UM and 0 < box.height() < SMALL_UM:
                xs.append(box.center().x)
                ys.append(box.center().y)
    if not xs:
        fail(f"{path}: no small shape or cell to place the window by")
    columns, lines = (math.ceil(size / WINDOW_UM) for size in (die.width(), die.height()))
    pitch_x, pitch_y = die.width() / columns, die.height() / lines
    reach = 0.6 + SMALL_UM / 2
    best, best_count = None, -1
    for column in range(columns):
        left = die.left + column * pitch_x - reach
        right = left + pitch_x + 2 * reach
        inside_x = [y for x, y in zip(xs, ys) if left <= x <= right]
        if len(inside_x) <= best_count:
            continue
        for line in range(lines):
            bottom = die.bottom + line * pitch_y - reach
            top_edge = bottom + pitch_y + 2 * reach
            count = sum(1 for y in inside_x if bottom <= y <= top_edge)
            if count > best_count:
                best, best_count = (column, line), count
    if best_count < 0.9 * len(xs):
        fail(f"{path}: no window holds 90 % of the cut's {len(xs)} small shapes (best {best_count})")
    column, line = best
    return column, line, die


def read_run(folder):
    report_path = os.path.join(folder, "report.json")
    if not os.path.exists(report_path):
        fail(f"{report_path} is missing")
    report = json.load(open(report_path))
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        fail(f"{report_path} has no drc check")
    judged = drc.get("figures", {}).get("drc_violations", {}).get("value")
    if drc.get("status") != "pass" or judged != 0:
        fail(f"{folder}: drc is {drc.get('status')} with {judged} judged markers")
    markers_path = os.path.join(folder, "drc", "violations.txt")
    if not os.path.exists(markers_path):
        fail(f"{markers_path} is missing")
    rules = {}
    for number, line in enumerate(open(markers_path), 1):
        fields = line.split()
        if len(fields) != 5:
            fail(f"{markers_path}:{number}: unparsed line")
        rules[fields[0]] = rules.get(fields[0], 0) + 1
    cuts = sorted(name for name in os.listdir(os.path.join(folder, "drc")) if re.fullmatch(r"window\d+\.gds", name))
    if not cuts:
        fail(f"{folder}: no window cuts")
    windows = set()
    die = None
    for name in cuts:
        column, line, die = window_of(os.path.join(folder, "drc", name))
        windows.add((column, line))
    note = next((n for n in drc.get("notes", []) if "windows" in n), "")
    stated = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
    if not stated or int(stated.group(1)) != len(cuts):
        fail(f"{folder}: the note '{note}' does not match {len(cuts)} window cuts")
    if len(windows) != len(cuts):
        fail(f"{folder}: {len(cuts)} cuts placed on only {len(windows)} windows")
    total = int(stated.group(2))
    if math.ceil(die.width() / WINDOW_UM) * math.ceil(die.height() / WINDOW_UM) != total:
        fail(f"{folder}: the die's grid does not give {total} windows")
    return windows, rules, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--earlier")
    parser.add_argument("runs", nargs="+")
    arguments = parser.parse_args()
    covered, known_rules, lines = set(), None, []
    if arguments.earlier:
        found = [line for line in open(arguments.earlier) if line.startswith("all runs:") and " rules " in line]
        if len(found) != 1:
            fail(f"{arguments.earlier}: no 'all runs' line with its rules")
        known_rules = set(found[0].split(" rules ", 1)[1].split())
        lines.append(f"rules seen before, from {arguments.earlier}: {' '.join(sorted(known_rules))}")
    total = 0
    for folder in arguments.runs:
        windows, rules, total = read_run(folder)
        new = windows - covered
        covered |= windows
        lines.append(f"{folder}: {len(windows)} windows, {len(new)} new, {len(covered)} of {total} covered "
                     f"({100.0 * len(covered) / total:.1f} %), {sum(rules.values())} markers in {len(rules)} rules")
        lines.append("    windows (column.line): " + " ".join(f"{column}.{line}" for column, line in sorted(windows)))
        for rule, count in sorted(rules.items(), key=lambda item: -item[1]):
            lines.append(f"    {rule:24s} {count:7d}")
        if known_rules is not None and set(rules) - known_rules:
            print("\n".join(lines))
            fail(f"{folder}: rules not seen in the first run: {' '.join(sorted(set(rules) - known_rules))}")
        known_rules = set(rules) if known_rules is None else known_rules | set(rules)
    lines.append(f"all runs: {len(covered)} of {total} windows ({100.0 * len(covered) / total:.1f} %), "
                 f"rules {' '.join(sorted(known_rules))}")
    with open(arguments.out, "w") as report:
        report.write(f"# written by scripts/drc_windows.py from {len(arguments.runs)} sign-off DRC runs\n")
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
