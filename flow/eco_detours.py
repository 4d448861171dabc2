# Nets that the closing ECO's route made longer, against the routed database before the ECO (make eco-detours)
#
# The closing ECO repairs on the wires of the routed database and then routes every signal net again from its guides
# (flow/eco_route.tcl, ECO_ROUTE=all). On route-a13 the worst setup slack at SS fell from +10.1 ps in the ECO session
# to -251.7 ps at sign-off (run final-a13), and net36812 on the worst path went from 114.7 to 220.9 um with the same
# 12 pins. This script compares each signal net of the ECO's routed database with the same net before the ECO, and
# lists those that kept their pins (same count, pin bounding box within 0.5 um) and grew by more than DETOUR_RATIO
# times their old length plus DETOUR_UM. It is an analysis; the flow does not use its list (runs/eco-a13.rst).
#
# Run with: openroad -python -exit flow/eco_detours.py, with BEFORE_DB, AFTER_DB and NETS_OUT set. The list goes to
# NETS_OUT, one net name a line, and a summary to standard output.

import os
import sys

import odb

RATIO = float(os.environ.get("DETOUR_RATIO", "1.3"))
EXTRA_UM = float(os.environ.get("DETOUR_UM", "10"))


def lengths(path):
    """Each signal net's routed length and pin box (um) and its pin count, by name."""
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    nets = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        xs, ys = [], []
        for iterm in net.getITerms():
            box = iterm.getInst().getBBox()
            xs.append((box.xMin() + box.xMax()) // 2)
            ys.append((box.yMin() + box.yMax()) // 2)
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            xs.append((box.xMin() + box.xMax()) // 2)
            ys.append((box.yMin() + box.yMax()) // 2)
        if not xs:
            continue
        pins = (min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, max(ys) / dbu)
        nets[net.getName()] = (wire.getLength() / dbu, pins, len(xs))
    return nets


def main():
    for name in ("BEFORE_DB", "AFTER_DB", "NETS_OUT"):
        if not os.environ.get(name):
            sys.exit(f"eco_detours: {name} is not set")
    before = lengths(os.environ["BEFORE_DB"])
    after = lengths(os.environ["AFTER_DB"])
    if not before or not after:
        sys.exit("eco_detours: a database has no routed signal net")
    same = 0
    detours = []
    for name, (length, pins, count) in after.items():
        if name not in before:
            continue
        old_length, old_pins, old_count = before[name]
        if count != old_count or max(abs(a - b) for a, b in zip(pins, old_pins)) > 0.5:
            continue
        same += 1
        if length > old_length * RATIO + EXTRA_UM:
            detours.append((length - old_length, name, old_length, length))
    detours.sort(reverse=True)
    with open(os.environ["NETS_OUT"], "w") as out:
        for _, name, _, _ in detours:
            out.write(name + "\n")
    total_before = sum(value[0] for value in before.values())
    total_after = sum(value[0] for value in after.values())
    print(f"eco_detours: {len(after)} routed signal nets after the ECO, {same} with the pins they had before; "
          f"total wire {total_before:.0f} um before, {total_after:.0f} um after")
    print(f"eco_detours: {len(detours)} nets longer than {RATIO} times their old length plus {EXTRA_UM} um, "
          f"{sum(d[0] for d in detours):.0f} um more in all")
    for grown, name, old_length, length in detours[:20]:
        print(f"eco_detours:   {name}: {old_length:.1f} -> {length:.1f} um")


main()
