# B0 ECO check

import os
import sys
from pathlib import Path

import odb

PENDING = Path(os.environ.get("PENDING", Path(__file__).resolve().parent.parent / "signoff" / "pending"))
CELL_LIMIT = 2500

# Master classes that have no logic function
PHYSICAL_ONLY = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                 "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}


def listed():
    """Keys of the project's own open items in signoff/pending."""
    if not PENDING.exists():
        return set()
    return {line.split()[0] for line in PENDING.read_text().splitlines() if line.strip() and not line.startswith("#")}


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def clock_net(inst):
    """The net on a register's clock pin."""
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() == "CLOCK" or iterm.getMTerm().getName() == "CLK":
            net = iterm.getNet()
            return net.getName() if net else None
    return None


def cells(block):
    """Master, place, orientation and clock net of every cell with a logic function, by name."""
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in PHYSICAL_ONLY:
            continue
        clock = clock_net(inst) if master.isSequential() else None
        found[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient(), master.isBlock(),
                                 master.isSequential(), clock)
    return found


def supply_shapes(block, layer):
    """Boxes of the supply wires on a layer."""
    boxes = []
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == layer:
                    boxes.append(box)
    return boxes


def main():
    results = []
    opened = []
    open_items = listed()

    def judge(ok, text, examples=(), key=None):
        if not ok and key in open_items:
            print(f"OPEN  {text} (listed in signoff/pending as {key})")
            opened.append(key)
            return
        print(("ok    " if ok else "FAIL  ") + text + (f", such as {', '.join(examples[:3])}" if examples and not ok else ""))
        results.append(bool(ok))

    _, start = read(sys.argv[1])
    _, final = read(sys.argv[2])
    dbu = final.getDbUnitsPerMicron()
    print(f"Checking {sys.argv[2]} against its start {sys.argv[1]}")
    before = cells(start)
    after = cells(final)

    # Count every changed cell, threshold-voltage swaps and removals included
    added = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    resized = [name for name in after if name in before and after[name][0] != before[name][0]]
    moved = [name for name in after if name in before and after[name][1:3] != before[name][1:3]]
    changed = set(added) | set(removed) | set(resized) | set(moved)
    print(f"      {len(added)} added, {len(resized)} resized or swapped, {len(moved)} moved, {len(removed)} removed")
    judge(len(changed) <= CELL_LIMIT, f"{len(changed)} cells added, resized, moved or removed, limit {CELL_LIMIT:,}",
          sorted(changed)[:3], key="b0_cells_changed")

    # Keep the SRAMs in place
    shifted = [name for name, record in before.items() if record[3] and after.get(name, (None,) * 3)[:3] != record[:3]]
    judge(not shifted, f"SRAMs in place ({sum(1 for record in before.values() if record[3])} macros)", shifted,
          key="b0_srams")

    # Keep every moved register on its clock leaf
    registers = [name for name in moved if before[name][4]]
    off_leaf = [name for name in registers if after[name][5] != before[name][5]]
    farthest = max([abs(after[name][1][0] - before[name][1][0]) + abs(after[name][1][1] - before[name][1][1])
                    for name in registers] or [0]) / dbu
    judge(not off_leaf, f"{len(registers)} moved registers on their clock leaves, farthest move {farthest:.1f} um",
          off_leaf, key="b0_leaves")

    # Check the eastbound outputs on the north-facing edge below the notch, in pin order, clear of the supply
    edge = round(float(os.environ["B0_PIN_EDGE"]) * dbu)
    left, right = (round(float(value) * dbu) for value in os.environ["B0_PIN_SPAN"].split())
    shapes = {layer: supply_shapes(final, layer) for layer in ("M5", "M7")}
    places = []
    faults = []
    for bterm in final.getBTerms():
        if not bterm.getName().startswith("gr_eb_out_"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            faults.append(f"{bterm.getName()} with {len(boxes)} shapes")
            continue
        box = boxes[0]
        layer = box.getTechLayer()
        spacing = layer.getSpacing()
        if layer.getName() not in shapes or box.yMax() != edge or box.xMin() < left or box.xMax() > right:
            faults.append(f"{bterm.getName()} on {layer.getName()} at ({box.xMin() / dbu:.3f}, {box.yMax() / dbu:.3f})")
            continue
        for shape in shapes[layer.getName()]:
            if shape.xMin() - spacing < box.xMax() and shape.xMax() + spacing > box.xMin() and \
                    shape.yMin() - spacing < box.yMax() and shape.yMax() + spacing > box.yMin():
                faults.append(f"{bterm.getName()} within the spacing of a supply shape on {layer.getName()}")
                break
        places.append((box.xMin(), bterm.getName()))
    order = [name for _, name in sorted(places)]
    if order != sorted(order, key=lambda name: [int(part) if part.isdigit() else part
                                                 for part in name.replace("[", " ").replace("]", " ").split()]):
        faults.append("pins out of order")
    judge(len(places) == 452 and not faults,
          f"eastbound outputs: {len(places)} of 452 pins at y = {edge / dbu:g} um, x {left / dbu:g} to {right / dbu:g} um, "
          "on M5 and M7 in pin order and clear of the supply", faults, key="b0_pins")

    if opened:
        print(f"open items: {', '.join(opened)}")
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    sys.exit(0 if all(results) else 1)


main()
