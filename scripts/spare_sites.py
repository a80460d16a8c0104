#!/usr/bin/env python3
"""Choose the centres of the spare cell groups from the placed registers.

    spare_sites.py REGISTERS.txt RADIUS_UM BIN_UM OUT.txt

REGISTERS.txt has one register centre a line (x and y in um), lines
'row X0 Y0 X1 Y1' giving the rows, and lines 'site X0 Y0 X1 Y1' giving the
rows long enough for a group. Registers are counted in square bins. Each
step takes the bin centre, among those inside a site, whose Manhattan
circle of RADIUS_UM holds the most registers not yet within RADIUS_UM of a
chosen centre, until no site adds any. A bin out of reach of every site
then gets its nearest site, and the distance is printed. A register
outside every row (over a macro, before legalisation) is counted at the
nearest point of a row. OUT.txt gets one centre a line, in the order
chosen.
"""

import sys


def main(argv):
    if len(argv) != 5:
        print(__doc__)
        return 2
    registers = []
    rows = []
    sites = []
    with open(argv[1]) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "row":
                rows.append(tuple(float(word) for word in words[1:5]))
            elif words[0] == "site":
                sites.append(tuple(float(word) for word in words[1:5]))
            else:
                registers.append((float(words[0]), float(words[1])))
    radius = float(argv[2])
    size = float(argv[3])
    if not registers or not rows or not sites:
        print("spare_sites: no registers, rows or sites")
        return 1

    def nearest_point(x, y):
        best = None
        for x0, y0, x1, y1 in rows:
            point = (min(max(x, x0), x1), min(max(y, y0), y1))
            distance = abs(point[0] - x) + abs(point[1] - y)
            if best is None or distance < best[0]:
                best = (distance, point)
                if distance == 0:
                    break
        return best[1]

    counts = {}
    for x, y in (nearest_point(x, y) for x, y in registers):
        key = (int(x // size), int(y // size))
        counts[key] = counts.get(key, 0) + 1

    def inside(x, y):
        return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in sites)

    span = int(radius // size) + 1
    columns = [key[0] for key in counts]
    lines = [key[1] for key in counts]
    candidates = []
    for column in range(min(columns) - span, max(columns) + span + 1):
        for row in range(min(lines) - span, max(lines) + span + 1):
            centre = ((column + 0.5) * size, (row + 0.5) * size)
            if inside(*centre):
                candidates.append(centre)

    # bins within reach of each candidate, judged by bin centres
    reach = {}
    for centre in candidates:
        column = int(centre[0] // size)
        row = int(centre[1] // size)
        covered = []
        for dx in range(-span, span + 1):
            for dy in range(-span, span + 1):
                key = (column + dx, row + dy)
                if key in counts and (abs(dx) + abs(dy)) * size <= radius:
                    covered.append(key)
        reach[centre] = covered

    left = dict(counts)
    chosen = []
    while left:
        best = max(candidates, key=lambda centre: sum(left.get(key, 0) for key in reach[centre]))
        gain = sum(left.get(key, 0) for key in reach[best])
        if gain == 0:
            break
        chosen.append(best)
        for key in reach[best]:
            left.pop(key, None)

    # Bins beyond the radius of every site, in pockets between macros, get the nearest site each.
    farthest = 0.0
    for key in sorted(left):
        if key not in left:
            continue
        bin_centre = ((key[0] + 0.5) * size, (key[1] + 0.5) * size)
        best = min(candidates, key=lambda centre: abs(centre[0] - bin_centre[0]) + abs(centre[1] - bin_centre[1]))
        farthest = max(farthest, abs(best[0] - bin_centre[0]) + abs(best[1] - bin_centre[1]))
        chosen.append(best)
        for other in list(left):
            other_centre = ((other[0] + 0.5) * size, (other[1] + 0.5) * size)
            if abs(best[0] - other_centre[0]) + abs(best[1] - other_centre[1]) <= farthest:
                left.pop(other)
    if farthest > 0:
        print(f"spare_sites: bins beyond {radius:g} um of every site took their nearest site, "
              f"the farthest {farthest:g} um away")

    with open(argv[4], "w") as stream:
        for x, y in chosen:
            stream.write(f"{x:.3f} {y:.3f}\n")
    print(f"spare_sites: {len(chosen)} centres for {len(registers)} registers, radius {radius:g} um "
          f"(bins of {size:g} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
