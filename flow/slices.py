# Slice placement of the window and lane activation registers
#
# Slice s holds bit s of the four pixel bytes: the 64 window registers window_q[k][s] and
# the activation_q[s] register of each of the eight lanes. Slices are horizontal strips
# from the slice map, whose coordinates count from the core centre. Inside a strip the
# window registers stand in eight columns of eight, position k in column k/8 and row k%8+1,
# so that each row-group clock gate drives one column of four rows through all 32 slices.
# The lane registers stand in one column at the east end, lane k in row k+1.
#
# Registers are set FIRM rather than fenced. Placement, repair and the clock tree then
# leave them where they are, while the gather logic can still be placed between them, as
# an exclusive region would not allow.

import os
import re
import sys

import odb

WINDOW_POSITIONS = 64
LANES = 8
SLICES = 32
EXPECTED = SLICES * (WINDOW_POSITIONS + LANES)
COLUMNS = 8
EAST_SPACE = 6.0

WINDOW_NAME = re.compile(r"(?:^|[./])u_window\w*[./]window_q\[(\d+)\](?:\[(\d+)\])?")
LANE_NAME = re.compile(r"(?:^|[./])u_window\w*[./]gen_lane\[(\d+)\][./]u_gather[./]activation_q\[(\d+)\]")
REGISTER_MASTER = re.compile(r"^(SDFH|DFFHQN)")


def fail(message):
    print(f"slices: {message}")
    sys.exit(1)


def read_map(path):
    slices = {}
    with open(path) as table:
        header = table.readline().split()
        for line in table:
            fields = dict(zip(header, line.split()))
            slices[int(fields["slice"])] = {
                key: float(fields[key]) for key in ("x_low", "y_low", "x_high", "y_high")
            }
    if sorted(slices) != list(range(SLICES)):
        fail(f"{path} must list slices 0 to {SLICES - 1}")
    return slices


def find_registers(block):
    """Returns {(slice, 'window' or 'lane', index): instance}."""
    registers = {}
    unmatched = []
    for inst in block.getInsts():
        if not REGISTER_MASTER.match(inst.getMaster().getName()):
            continue
        name = inst.getName().replace("\\", "")
        window = WINDOW_NAME.search(name)
        lane = LANE_NAME.search(name)
        if window:
            if window.group(2) is None:
                position, bit = divmod(int(window.group(1)), SLICES)
            else:
                position, bit = int(window.group(1)), int(window.group(2))
            key = (bit, "window", position)
            valid = position < WINDOW_POSITIONS and bit < SLICES
        elif lane:
            key = (int(lane.group(2)), "lane", int(lane.group(1)))
            valid = key[0] < SLICES and key[2] < LANES
        else:
            continue
        if not valid or key in registers:
            unmatched.append(name)
            continue
        registers[key] = inst
    if unmatched:
        fail(f"{len(unmatched)} registers match no slice, for example {unmatched[:5]}")
    if len(registers) != EXPECTED:
        fail(f"found {len(registers)} slice registers, expected {EXPECTED}")
    return registers


class Rows:
    """Row segments and the cells already fixed in them."""

    def __init__(self, block):
        self.segments = {}
        for row in block.getRows():
            box = row.getBBox()
            self.segments.setdefault(box.yMin(), []).append(row)
        self.taken = {}
        for inst in block.getInsts():
            if inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") and not inst.getMaster().isBlock():
                box = inst.getBBox()
                self.taken.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))

    def place(self, inst, x, y, x_limit):
        """Puts inst at the first free site from x in the row at y, short of x_limit."""
        width = inst.getMaster().getWidth()
        for row in self.segments.get(y, []):
            box = row.getBBox()
            site = row.getSite().getWidth()
            start = max(x, box.xMin())
            start = box.xMin() + -(-(start - box.xMin()) // site) * site
            while start + width <= min(box.xMax(), x_limit):
                clash = [high for low, high in self.taken.get(y, []) if low < start + width and start < high]
                if not clash:
                    inst.setOrient(row.getOrient())
                    inst.setLocation(start, y)
                    inst.setPlacementStatus("FIRM")
                    self.taken.setdefault(y, []).append((start, start + width))
                    return True
                start = box.xMin() + -(-(max(clash) - box.xMin()) // site) * site
        return False


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["IN_DB"])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    centre_x = (core.xMin() + core.xMax()) // 2
    centre_y = (core.yMin() + core.yMax()) // 2

    slices = read_map("flow/slice_map.tsv")
    registers = find_registers(block)
    rows = Rows(block)
    row_height = block.getRows()[0].getSite().getHeight()

    missed = []
    for (bit, kind, index), inst in sorted(registers.items(), key=lambda item: item[0]):
        strip = slices[bit]
        x_low = centre_x + round(strip["x_low"] * dbu)
        x_high = centre_x + round(strip["x_high"] * dbu)
        y_low = centre_y + round(strip["y_low"] * dbu)
        if kind == "window":
            pitch = (x_high - x_low - round(EAST_SPACE * dbu)) // COLUMNS
            x = x_low + (index // COLUMNS) * pitch + pitch // 4
            y = y_low + (index % COLUMNS + 1) * row_height
        else:
            x = x_high - round(EAST_SPACE * dbu / 2)
            y = y_low + (index + 1) * row_height
        if not rows.place(inst, x, y, x_high):
            missed.append(inst.getName())
    if missed:
        fail(f"{len(missed)} registers found no free site in their slice, for example {missed[:5]}")

    odb.write_db(db, os.environ["OUT_DB"])

    with open(os.path.join(os.environ["REPORTS_DIR"], "slices.txt"), "w") as report:
        for output in (sys.stdout, report):
            print(f"slice registers placed and fixed: {len(registers)}", file=output)
            for bit in range(SLICES):
                strip = slices[bit]
                count = sum(1 for key in registers if key[0] == bit)
                print(
                    f"slice {bit:2d}: {count} registers, x {strip['x_low']:+.2f} to {strip['x_high']:+.2f},"
                    f" y {strip['y_low']:+.2f} to {strip['y_high']:+.2f} um from the core centre",
                    file=output,
                )


main()
