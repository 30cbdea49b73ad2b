# Feed points for static IR analysis, from the M9 straps of a database
# Usage: openroad -python -exit -no_init scripts/bump_sources.py DATABASE
#
# The block is assumed to sit under a flip-chip bump array of 50 um pitch for each rail,
# with VDD and VSS bumps in a checkerboard and a VSS bump over the die centre. Each bump
# has a 16 um pad that lands on every M9 strap of its net within 8 um of the pad centre,
# and each such strap gets three feed points across the pad.

import sys

import odb

PITCH = 50.0
PAD_HALF = 8.0
POINT_STEP = 6.0

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_x = (die.xMin() / dbu, die.xMax() / dbu)
die_y = (die.yMin() / dbu, die.yMax() / dbu)
centre = ((die_x[0] + die_x[1]) / 2, (die_y[0] + die_y[1]) / 2)

# Straps
straps = {"VDD": [], "VSS": []}
for name in straps:
    net = block.findNet(name)
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M9":
                continue
            straps[name].append((box.xMin() / dbu, box.xMax() / dbu, box.yMin() / dbu, box.yMax() / dbu))
    if not straps[name]:
        sys.exit(f"bump_sources: no M9 straps on {name}")


def bumps(offset):
    points = []
    column = -10
    while column <= 10:
        row = -10
        while row <= 10:
            x = centre[0] + offset + column * PITCH
            y = centre[1] + offset + row * PITCH
            if die_x[0] <= x <= die_x[1] and die_y[0] <= y <= die_y[1]:
                points.append((x, y))
            row += 1
        column += 1
    return points


# Bumps and their feed points
# The checkerboard puts each rail's bumps on a 50 um square grid, VSS on the die centre
# and VDD half a pitch away in both directions.
offsets = {"VSS": 0.0, "VDD": PITCH / 2}
for name in ("VDD", "VSS"):
    sources = []
    for x, y in bumps(offsets[name]):
        for x_low, x_high, y_low, y_high in straps[name]:
            middle = (x_low + x_high) / 2
            if abs(middle - x) > PAD_HALF:
                continue
            for step in (-1, 0, 1):
                point_y = y + step * POINT_STEP
                if y_low <= point_y <= y_high:
                    sources.append(f'["M9", {middle:.3f}, {point_y:.3f}]')
    if not sources:
        sys.exit(f"bump_sources: no feed point on {name}")
    print(f"sources.{name} = [")
    for index in range(0, len(sources), 3):
        print("    " + ", ".join(sources[index:index + 3]) + ",")
    print("]")
