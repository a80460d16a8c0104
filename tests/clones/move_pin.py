#!/usr/bin/env python3
"""Write a copy of a netlist with one pin of a register clone moved, to see the clone check fail.

    move_pin.py NETLIST CLONES.tsv CASE.tsv COPY

Each line of CASE.tsv names a clone by its place among the clones of
CLONES.tsv (from 1), the pin to move, and the pin of the same clone whose net
it moves onto.
"""

import csv
import re
import sys


def verilog_name(name):
    if re.match(r"^[A-Za-z_][\w$]*$", name):
        return name
    return "\\" + name + " "


def pin_span(text, start, end, pin):
    connection = re.compile(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)").search(text, start, end)
    if not connection:
        raise SystemExit(f"move_pin: no connection of {pin}")
    return connection.start(1), connection.end(1)


def main(argv):
    if len(argv) != 5:
        print(__doc__, file=sys.stderr)
        return 2
    netlist, clone_list, case, copy = argv[1:]
    with open(clone_list) as stream:
        clones = [row["copy"].replace("\\", "") for row in csv.DictReader(stream, delimiter="\t")
                  if row["copy"] != row["register"]]
    with open(netlist) as stream:
        text = stream.read()
    with open(case) as stream:
        moves = [line.split() for line in stream if line.strip() and not line.startswith("#")]

    for place, pin, other in moves:
        name = clones[int(place) - 1]
        found = re.search(r"\s" + re.escape(verilog_name(name)) + r"\s*\(", text)
        if not found:
            raise SystemExit(f"move_pin: no instance {name}")
        end = text.index(";", found.end())
        net_start, net_end = pin_span(text, found.end(), end, other)
        net = text[net_start:net_end]
        pin_start, pin_end = pin_span(text, found.end(), end, pin)
        print(f"move_pin: {name} {pin} moved from {text[pin_start:pin_end].strip()} to {net.strip()}")
        text = text[:pin_start] + net + text[pin_end:]

    with open(copy, "w") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
