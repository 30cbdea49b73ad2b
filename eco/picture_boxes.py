# Instance boxes of the final database for the layout picture
import sys

from openroad import Design, Tech

database_path, table_path = sys.argv[1], sys.argv[2]

tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(box):
    return [f"{value / dbu:.3f}" for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


rows = [["die", "-", *microns(block.getDieArea())]]

for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        continue
    if master.getName().startswith("fake"):
        rows.append(["macro", inst.getName(), *microns(inst.getBBox())])
        continue
    if inst.getName().startswith("eco1_"):
        rows.append(["eco", inst.getName(), *microns(inst.getBBox())])
        continue
    flavour = master.getName().rsplit("_", 1)[-1]
    rows.append([flavour, "-", *microns(inst.getBBox())])

with open(table_path, "w") as table:
    table.write("class\tname\txmin\tymin\txmax\tymax\n")
    for row in rows:
        table.write("\t".join(row) + "\n")
