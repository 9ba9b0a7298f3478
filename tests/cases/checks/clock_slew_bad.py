"""A bank database whose clock buffer on the longest tree net is cut down to a BUFx2."""
import argparse

import odb

STRONG = ("BUFx8_ASAP7_75t_R", "BUFx12_ASAP7_75t_R")
WEAK = "BUFx2_ASAP7_75t_R"

parser = argparse.ArgumentParser()
parser.add_argument("--in-db", required=True)
parser.add_argument("--out-db", required=True)
parser.add_argument("--net", required=True, help="file that takes the slowed net's name")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.in_db)
block = db.getChip().getBlock()

# Strong buffers of the tree, by the routed length of the net each drives
candidates = []
for net in block.getNets():
    if net.getSigType() != "CLOCK" or net.getWire() is None:
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) == 1 and drivers[0].getInst().getMaster().getName() in STRONG:
        candidates.append((-net.getWire().getLength(), net.getName(), drivers[0].getInst()))
if not candidates:
    raise SystemExit("clock_slew_bad: no routed clock net driven by a BUFx8 or BUFx12")

# The longest
length, net, driver = sorted(candidates, key=lambda entry: entry[:2])[0]
strong = driver.getMaster().getName()
if not driver.swapMaster(db.findMaster(WEAK)):
    raise SystemExit(f"clock_slew_bad: {driver.getName()} could not be resized")
microns = -length / block.getDbUnitsPerMicron()
print(f"clock_slew_bad: {driver.getName()} on {net} ({microns:.1f} um) resized from {strong} to {WEAK}")

with open(args.net, "w") as handle:
    handle.write(net + "\n")
odb.write_db(db, args.out_db)
