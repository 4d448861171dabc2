# Threshold-voltage swaps applied to the routed database

import os
import sys
import time

import odb

start = time.time()


def progress(text):
    print(f"ECO swap apply ({time.time() - start:5.0f} s): {text}", flush=True)


database = odb.dbDatabase.create()
odb.read_db(database, os.environ["ECO_IN"])
block = database.getChip().getBlock()
progress(f"read {os.environ['ECO_IN']}")

# Swap each listed cell to its twin of the same layout
# The swap session decides the swaps on a copy whose swapped cells' nets lost their wires to the resizer's global
# router, so the swaps are made again here on the database as routed, where swapMaster keeps every wire.
swaps = [line.split() for line in open(os.path.join(os.environ["ECO_REPORTS"], "swapped.txt")) if line.strip()]
nets = {}
for name, old, new in swaps:
    inst = block.findInst(name)
    master = database.findMaster(new)
    if inst is None or master is None or inst.getMaster().getName() != old:
        sys.exit(f"ECO swap apply: cannot swap {name} from {old} to {new}")
    if not inst.swapMaster(master):
        sys.exit(f"ECO swap apply: swapMaster refused {name} to {new}")
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() not in ("POWER", "GROUND"):
            nets[net.getName()] = net
progress(f"swapped {len(swaps)} cells")

# Check that every net of the swapped cells kept its wire
unrouted = [name for name, net in nets.items() if net.getWire() is None and net.getITermCount() + net.getBTermCount() > 1]
if unrouted:
    sys.exit(f"ECO swap apply: {len(unrouted)} nets of swapped cells have no wire: {' '.join(unrouted[:10])}")
progress(f"all {len(nets)} nets of the swapped cells keep their wires")

odb.write_db(database, os.environ["ECO_OUT"])
progress(f"wrote {os.environ['ECO_OUT']}")
