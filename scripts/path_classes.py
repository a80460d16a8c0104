#!/usr/bin/env python3
"""Failing and near endpoints by class, from the tables of scripts/endpoint_slack.tcl.

    path_classes.py TSV [TSV ...] REPORT

Each endpoint falls in the first class whose rule matches its worst path:

  1. tready inputs into the skid buffers: the startpoint is the port rp_tready or dop_tready
  2. other port paths: the startpoint or the endpoint is any other port
  3. macro reads and writes: the startpoint or the endpoint is a pin of a fakeram* or fakeregfile* instance
  4. datapath u_rfft, u_corr, u_acc, u_xfe: the endpoint lies in that unit
  5. control: the rest (u_regs, u_ring, u_smp_in, top level)

A table lists each endpoint below its near bound once: as failing below 0 ps,
or as near from 0 ps up to the bound. Writes a table per check with, per class,
the failing count, worst and total negative slack, the near count and the worst
slack of both (ps); the clock figures of each class's worst path, failing or
near; and the worst path from each tready input whether or not it fails.
Exits 1 on a table it can't read.
"""

import pathlib
import re
import sys

COLUMNS = [
    "check", "list", "endpoint", "endpoint_cell", "startpoint", "startpoint_cell", "slack_ps",
    "launch_pin", "launch_latency_ps", "capture_pin", "capture_latency_ps", "common_pin",
    "shared_launch_ps", "shared_capture_ps", "crpr_ps", "ocv_unshared_ps", "ocv_shared_ps", "note",
]
NUMBERS = [
    "slack_ps", "launch_latency_ps", "capture_latency_ps", "shared_launch_ps", "shared_capture_ps",
    "crpr_ps", "ocv_unshared_ps", "ocv_shared_ps",
]
TREADY_PORTS = ["rp_tready", "dop_tready"]
UNITS = ["u_rfft", "u_corr", "u_acc", "u_xfe"]
CLASSES = [
    "tready inputs into the skid buffers",
    "other port paths",
    "macro reads and writes",
    *[f"datapath {unit}" for unit in UNITS],
    "control",
]
RULES = [
    "1 tready inputs into the skid buffers: startpoint is the port rp_tready or dop_tready",
    "2 other port paths: startpoint or endpoint is any other port",
    "3 macro reads and writes: startpoint or endpoint on a fakeram* or fakeregfile* instance",
    "4 datapath u_rfft, u_corr, u_acc, u_xfe: by the unit of the endpoint",
    "5 control: the rest (u_regs, u_ring, u_smp_in, top level)",
]
SUMMARY = re.compile(r"^# (setup|hold): (\d+) failing endpoints, total negative slack (-?[\d.]+) ps")
NEAR = re.compile(r"^# (setup|hold): (\d+) near endpoints, slack at least 0 and below ([\d.]+) ps")
TITLE = re.compile(r"^# written by scripts/endpoint_slack.tcl: (\S+ at \S+),")


class TableError(Exception):
    pass


def is_port(cell):
    return cell == "port"


def is_macro(cell):
    return cell.startswith(("fakeram", "fakeregfile"))


def classify(row):
    if is_port(row["startpoint_cell"]) and row["startpoint"] in TREADY_PORTS:
        return "tready inputs into the skid buffers"
    if is_port(row["startpoint_cell"]) or is_port(row["endpoint_cell"]):
        return "other port paths"
    if is_macro(row["startpoint_cell"]) or is_macro(row["endpoint_cell"]):
        return "macro reads and writes"
    unit = row["endpoint"].split("/")[0].split(".")[0]
    if unit in UNITS:
        return f"datapath {unit}"
    return "control"


def read_table(path):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    except UnicodeDecodeError:
        raise TableError(f"{path}: not a text file")
    rows = []
    header = False
    summary = None
    near = None
    title = TITLE.match(lines[0]) if lines else None
    source = f"{title.group(1)} ({path})" if title else path
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            match = SUMMARY.match(line)
            if match:
                summary = (match.group(1), int(match.group(2)), float(match.group(3)))
            match = NEAR.match(line)
            if match:
                near = (match.group(1), int(match.group(2)), float(match.group(3)))
            continue
        fields = line.split("\t")
        if not header:
            if fields != COLUMNS:
                raise TableError(f"{path} line {number}: not the header of endpoint_slack.tcl's table")
            header = True
            continue
        if len(fields) != len(COLUMNS):
            raise TableError(f"{path} line {number}: {len(fields)} fields, {len(COLUMNS)} expected")
        row = dict(zip(COLUMNS, fields))
        for column in NUMBERS:
            if row[column] == "-" and column != "slack_ps":
                row[column] = None
                continue
            try:
                row[column] = float(row[column])
            except ValueError:
                raise TableError(f"{path} line {number}: {column} '{row[column]}' is not a number")
        if row["check"] not in ("setup", "hold") or row["list"] not in ("failing", "near", "tready"):
            raise TableError(f"{path} line {number}: check '{row['check']}' or list '{row['list']}' unknown")
        negative = fields[COLUMNS.index("slack_ps")].startswith("-")
        if row["list"] == "failing" and not negative:
            raise TableError(f"{path} line {number}: failing endpoint with slack {row['slack_ps']} ps")
        if row["list"] == "near":
            if near is None:
                raise TableError(f"{path} line {number}: near endpoint before the summary line of near endpoints")
            if negative or row["slack_ps"] >= near[2]:
                raise TableError(f"{path} line {number}: near endpoint with slack {row['slack_ps']:.3f} ps, "
                                 f"not at least 0 and below {near[2]:.2f} ps")
        if not row["endpoint"] or not row["startpoint"]:
            raise TableError(f"{path} line {number}: no endpoint or startpoint")
        rows.append(row)
    if not header:
        raise TableError(f"{path}: no header line, the table is empty")
    if summary is None:
        raise TableError(f"{path}: no summary line of failing endpoints")
    if near is None:
        raise TableError(f"{path}: no summary line of near endpoints")
    checks = {row["check"] for row in rows}
    if checks and checks != {summary[0]} or near[0] != summary[0]:
        raise TableError(f"{path}: rows of {', '.join(sorted(checks))} under {summary[0]} and {near[0]} summaries")
    failing = [row for row in rows if row["list"] == "failing"]
    if len(failing) != summary[1]:
        raise TableError(f"{path}: {len(failing)} failing rows, the summary gives {summary[1]}")
    total = sum(row["slack_ps"] for row in failing)
    if abs(total - summary[2]) > 0.01 * max(1, len(failing)):
        raise TableError(f"{path}: failing rows total {total:.2f} ps, the summary gives {summary[2]:.2f} ps")
    near_rows = [row for row in rows if row["list"] == "near"]
    if len(near_rows) != near[1]:
        raise TableError(f"{path}: {len(near_rows)} near rows, the summary gives {near[1]}")
    ports = [row["startpoint"] for row in rows if row["list"] == "tready"]
    if sorted(ports) != sorted(TREADY_PORTS):
        raise TableError(f"{path}: tready rows for {', '.join(ports) or 'no port'}, one each for "
                         f"{' and '.join(TREADY_PORTS)} expected")
    return summary[0], rows, source, near[2]


def figure(value):
    return "-" if value is None else f"{value + 0.0:.2f}"


def class_line(name, members):
    failing = [row["slack_ps"] for row in members if row["list"] == "failing"]
    near = [row["slack_ps"] for row in members if row["list"] == "near"]
    return (f"{name:40} {len(failing):7d} {figure(min(failing, default=None)):>16} {sum(failing):16.2f} "
            f"{len(near):6d} {figure(min(failing + near, default=None)):>9}")


def check_table(check, rows, source, bound):
    listed = [row for row in rows if row["list"] in ("failing", "near")]
    lines = [f"{check}, from {source}, endpoints below {bound:.2f} ps", ""]
    lines.append(f"{'class':40} {'failing':>7} {'failing_worst_ps':>16} {'failing_total_ps':>16} "
                 f"{'near':>6} {'worst_ps':>9}")
    worst_rows = {}
    for name in CLASSES:
        members = [row for row in listed if classify(row) == name]
        if members:
            worst_rows[name] = min(members, key=lambda row: row["slack_ps"])
        lines.append(class_line(name, members))
    lines.append(class_line("all", listed))

    lines += ["", f"worst path of each class below {bound:.2f} ps, failing or near, clock figures (ps)"]
    lines.append(f"{'class':40} {'list':>7} {'slack':>7} {'launch':>7} {'capture':>7} {'shared':>7} {'crpr':>6} "
                 f"{'ocv_unshared':>12} {'ocv_shared':>10}  endpoint, startpoint")
    for name in CLASSES:
        if name in worst_rows:
            lines.append(path_line(name, worst_rows[name]))
    if not worst_rows:
        lines.append(f"no endpoint below {bound:.2f} ps")

    lines += ["", "worst path from each tready input, at any slack (ps)"]
    for port in TREADY_PORTS:
        row = next(row for row in rows if row["list"] == "tready" and row["startpoint"] == port)
        lines.append(path_line(port, row))
    notes = sorted({row["note"] for row in rows if row["note"] != "-"})
    if notes:
        lines += ["", "notes on these paths"]
        lines += [f"  {note}" for note in notes]
    return lines


def path_line(name, row):
    return (f"{name:40} {row['list']:>7} {row['slack_ps']:7.2f} {figure(row['launch_latency_ps']):>7} "
            f"{figure(row['capture_latency_ps']):>7} {figure(row['shared_launch_ps']):>7} "
            f"{figure(row['crpr_ps']):>6} {figure(row['ocv_unshared_ps']):>12} "
            f"{figure(row['ocv_shared_ps']):>10}  {row['endpoint']}, {row['startpoint']}")


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    report = ["# written by scripts/path_classes.py; slack in ps", "# classes, the first rule that matches:"]
    report += [f"#   {rule}" for rule in RULES]
    report += ["# endpoints below the near bound: failing below 0 ps, near from 0 ps up to the bound",
               "# failing, failing_worst_ps, failing_total_ps: the failing endpoints; near: how many are near;",
               "# worst_ps: worst slack of failing and near alike",
               "# list: failing, near, or tready for the worst path from that port at any slack",
               "# launch, capture: clock latency; shared: latency of the common pin on the launch clock path;",
               "# crpr: credit given; ocv_unshared, ocv_shared: what the derates cost after and up to the common pin"]
    try:
        for path in sys.argv[1:-1]:
            check, rows, source, bound = read_table(path)
            report += [""] + check_table(check, rows, source, bound)
    except TableError as error:
        sys.exit(f"path_classes: {error}")
    text = "\n".join(report) + "\n"
    pathlib.Path(sys.argv[-1]).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
