"""A bank database with every second cell swapped to SLVT and hold buffers of a tenth of the cell area."""
import argparse
import os
import sys

import odb

PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
FLAVOURS = ("_R", "_L")

parser = argparse.ArgumentParser()
parser.add_argument("--in-db", required=True)
parser.add_argument("--out-db", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.in_db)
block = db.getChip().getBlock()
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
odb.read_lef(db, os.path.join(platform, "asap7sc7p5t_28_SL_1x_220121a.lef"))
dbu = block.getDbUnitsPerMicron()

cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getType() not in PHYSICAL_ONLY]
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / dbu / dbu

# SLVT swap
swapped = 0
for index, inst in enumerate(cells):
    name = inst.getMaster().getName()
    if index % 2 or not name.endswith(FLAVOURS):
        continue
    twin = db.findMaster(name[: name.rindex("_")] + "_SL")
    if twin is not None and inst.swapMaster(twin):
        swapped += 1

# Hold buffers in front of register data pins
buffer = db.findMaster("BUFx4_ASAP7_75t_R")
buffer_area = buffer.getWidth() * buffer.getHeight() / dbu / dbu
wanted = int(0.10 * area / buffer_area) + 1
added = 0
for inst in cells:
    if added >= wanted:
        break
    data = inst.findITerm("D")
    if not inst.getMaster().isSequential() or data is None or data.getNet() is None:
        continue
    net = data.getNet()
    hold = odb.dbInst.create(block, buffer, f"hold{900000 + added}")
    delayed = odb.dbNet.create(block, f"net_hold{900000 + added}")
    data.disconnect()
    hold.findITerm("A").connect(net)
    hold.findITerm("Y").connect(delayed)
    data.connect(delayed)
    hold.setLocation(*inst.getLocation())
    hold.setPlacementStatus("PLACED")
    added += 1

print(f"cell_share_bad: {swapped} of {len(cells)} cells swapped to SLVT, {added} hold buffers added")
if swapped * 100 <= 32 * len(cells) or added < wanted:
    sys.exit("cell_share_bad: the database is not bad enough")
odb.write_db(db, args.out_db)
