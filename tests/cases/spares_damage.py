# Copies of a database with spares, each damaged once: a spare resized, a spare output put to use,
# a cluster moved into a macro halo, and a logic cell moved out of every cluster's reach
import sys

import odb

source, folder = sys.argv[1], sys.argv[2]


def load():
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    return db


def spare(block, suffix):
    found = sorted((inst for inst in block.getInsts()
                    if inst.getName().startswith("spare_") and inst.getName().endswith(suffix)), key=lambda i: i.getName())
    if not found:
        sys.exit(f"no spare ending in {suffix}")
    return found[0]


# A NAND of the first cluster made larger
db = load()
block = db.getChip().getBlock()
nand = spare(block, "_nand0")
nand.setDoNotTouch(False)
nand.swapMaster(db.findMaster("sg13g2_nand2_2"))
odb.write_db(db, f"{folder}/resized.odb")
print(f"Resized {nand.getName()}")

# An inverter's output joined to a flop's scan input
db = load()
block = db.getChip().getBlock()
inverter = spare(block, "_inv0")
flop = spare(block, "_flop1")
inverter.setDoNotTouch(False)
inverter.findITerm("Y").connect(flop.findITerm("SCD").getNet())
odb.write_db(db, f"{folder}/output_used.odb")
print(f"Joined {inverter.getName()}/Y to {flop.getName()}/SCD")

# The cluster nearest to the state table moved against it
db = load()
block = db.getChip().getBlock()
table = [inst for inst in block.getInsts() if inst.getMaster().getName() == "RM_IHPSG13_1P_64x64_c2_bm_bist"][0]
box = table.getBBox()
members = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
nearest = min(members, key=lambda inst: abs(inst.getLocation()[0] - box.xMin()) + abs(inst.getLocation()[1] - box.yMax()))
cluster = nearest.getName()[:nearest.getName().rindex("_")]
x, y = nearest.getLocation()
for inst in members:
    if inst.getName().startswith(cluster + "_"):
        inst_x, inst_y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(inst_x - x + box.xMin() + 20 * block.getDbUnitsPerMicron(),
                         inst_y - y + box.yMax() + 2 * block.getDbUnitsPerMicron())
odb.write_db(db, f"{folder}/moved.odb")
print(f"Moved cluster {cluster[len('spare_'):]} next to {table.getName()}")

# A logic gate of the design moved to the point of the core, on a 10 um grid, farthest from every cluster
db = load()
block = db.getChip().getBlock()
core = block.getCoreArea()
boxes = []
for inst in block.getInsts():
    if inst.getName().startswith("spare_"):
        boxes.append(inst.getBBox())
step = 10 * block.getDbUnitsPerMicron()
points = [(x, y) for x in range(core.xMin(), core.xMax(), step) for y in range(core.yMin(), core.yMax(), step)]
far = max(points, key=lambda point: min(max(box.xMin() - point[0], 0, point[0] - box.xMax())
                                        + max(box.yMin() - point[1], 0, point[1] - box.yMax()) for box in boxes))
gate = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_nand2_1")
        and not inst.getName().startswith("spare_")][0]
gate.setPlacementStatus("PLACED")
gate.setLocation(*far)
odb.write_db(db, f"{folder}/far.odb")
print(f"Moved {gate.getName()} to {far[0] / block.getDbUnitsPerMicron():.1f}, {far[1] / block.getDbUnitsPerMicron():.1f}")
