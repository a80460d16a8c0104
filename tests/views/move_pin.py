#!/usr/bin/env python3
"""Copy a DEF or LEF with one pin moved, as a bad input for the view checks.

    move_pin.py IN OUT PIN DX_UM DY_UM
"""

import re
import sys


def move_def(text, pin, dx, dy):
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))
    entry = re.compile(r"(-\s+" + re.escape(pin) + r"\s+\+\s+NET.*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))", re.DOTALL)
    found = entry.search(text)
    if not found:
        sys.exit(f"move_pin: no pin {pin} in the DEF")
    x = int(found.group(2)) + round(dx * units)
    y = int(found.group(3)) + round(dy * units)
    return text[:found.start()] + f"{found.group(1)}{x} {y}{found.group(4)}" + text[found.end():]


def move_lef(text, pin, dx, dy):
    start = text.find(f"  PIN {pin}\n")
    end = text.find(f"  END {pin}\n", start)
    if start < 0 or end < 0:
        sys.exit(f"move_pin: no pin {pin} in the LEF")

    def shift(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return f"RECT  {x0 + dx:.3f} {y0 + dy:.3f} {x1 + dx:.3f} {y1 + dy:.3f} ;"

    block = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", shift, text[start:end])
    return text[:start] + block + text[end:]


def main(argv):
    if len(argv) != 6:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    source, target, pin = argv[1:4]
    dx, dy = float(argv[4]), float(argv[5])
    with open(source) as stream:
        text = stream.read()
    moved = move_lef(text, pin, dx, dy) if source.endswith(".lef") else move_def(text, pin, dx, dy)
    with open(target, "w") as stream:
        stream.write(moved)
    print(f"move_pin: {pin} moved by ({dx}, {dy}) um in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
