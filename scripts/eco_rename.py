#!/usr/bin/env python3
"""A copy of a netlist with the spare flops that a metal-only change uses named as its RTL registers.

    eco_rename.py NETLIST.v REGISTERS.tsv OUT.v

REGISTERS.tsv (from scripts/eco_plan.py) holds a spare instance and the RTL
register whose function it takes on each line. Each spare's instance name
becomes the register's name as synthesis writes it (NAME$_DFF_P_), so that
the equivalence proof pairs them by name. The layout keeps the spare names.
Fails if a spare is not in the netlist exactly once.
"""

import re
import sys


def main(argv):
    if len(argv) != 4:
        print(__doc__)
        return 2
    netlist, table, out = argv[1:]
    text = open(netlist).read()
    for line in open(table):
        spare, register = line.split()
        pattern = re.compile(r"(\s)" + re.escape(spare) + r"(\s+\()")
        found = len(pattern.findall(text))
        if found != 1:
            print(f"eco_rename: FAIL {spare} is in the netlist {found} times")
            return 1
        text = pattern.sub(lambda m: m.group(1) + "\\" + register + "$_DFF_P_ " + m.group(2).lstrip(), text)
        print(f"eco_rename: {spare} -> {register}")
    open(out, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
