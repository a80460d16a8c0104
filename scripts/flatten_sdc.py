#!/usr/bin/env python3
"""Write a mode's SDC with each file that it sources from its own folder in place.

    flatten_sdc.py MODE.sdc OUT.sdc

func_1500.sdc sets the 1.5 GHz grade's period and then sources func.sdc.
The views' scripts read an SDC's lines as text, so they get it in one file.
"""

import os
import re
import sys


def flatten(sdc, out):
    folder = os.path.dirname(os.path.abspath(sdc))
    lines = []
    with open(sdc) as stream:
        for line in stream:
            local = re.match(r"\s*source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$", line)
            if not local:
                lines.append(line)
                continue
            with open(os.path.join(folder, local.group(1))) as source:
                lines.append(f"# {local.group(1)}\n")
                lines += source.readlines()
    with open(out, "w") as stream:
        stream.writelines(lines)
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        sys.exit(2)
    sys.exit(flatten(sys.argv[1], sys.argv[2]))
