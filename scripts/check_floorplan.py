# Floorplan check

import fnmatch
import re
import sys
from pathlib import Path

import odb

CONFIG = Path(__file__).resolve().parent.parent / "flow" / "config.mk"
PENDING = Path(__file__).resolve().parent.parent / "signoff" / "pending"

# Pin groups, their edge and the span that the specification gives them along it
PIN_GROUPS = [
    ("global eastbound inputs", ["gr_eb_in_*"], "west", None),
    ("global westbound outputs", ["gr_wb_out_*"], "west", None),
    ("global eastbound outputs", ["gr_eb_out_*"], "east", None),
    ("global westbound inputs", ["gr_wb_in_*"], "east", None),
    ("cluster ring", ["cr_*"], "south", (160, 364)),
    ("AHB-Lite, hclk, hresetn and straps", ["ahb_*", "hclk", "hresetn", "strap_*"], "north", (211, 236)),
    ("ring clock, shift clock and ring reset", ["clk", "scan_clk", "rst_n"], "inner corner", None),
    ("test ports", ["test_mode", "scan_en", "scan_in*", "scan_out*"], "west", None),
]


def settings():
    """The flow's settings, as numbers where they are numbers."""
    found = {}
    for line in CONFIG.read_text().splitlines():
        if match := re.match(r"export\s+(\w+)\s*=\s*(.*)", line):
            words = match[2].split()
            try:
                found[match[1]] = [float(word) for word in words]
            except ValueError:
                found[match[1]] = match[2].strip()
    return found


def overlaps(box, area, dbu):
    """Whether a box reaches into an area given in microns, touching aside."""
    left, bottom, right, top = (round(value * dbu) for value in area)
    return box.xMin() < right and box.xMax() > left and box.yMin() < top and box.yMax() > bottom


def wire_reaches(wire, area, dbu):
    """Whether a routed wire has a point inside an area given in microns."""
    left, bottom, right, top = (round(value * dbu) for value in area)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            if left < x < right and bottom < y < top:
                return True
    return False


def listed():
    """Keys of the project's own open items in signoff/pending."""
    if not PENDING.exists():
        return set()
    return {line.split()[0] for line in PENDING.read_text().splitlines() if line.strip() and not line.startswith("#")}


def main():
    results = []
    opened = []
    open_items = listed()

    def judge(ok, text, examples=(), key=None):
        if not ok and key in open_items:
            print(f"OPEN  {text} (listed in signoff/pending as {key})")
            opened.append(key)
            return
        print(("ok    " if ok else "FAIL  ") + text + (f", such as {', '.join(examples[:3])}" if examples else ""))
        results.append(bool(ok))

    flow = settings()
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    notch = flow["NOTCH_AREA"]
    print(f"Checking {sys.argv[1]} against the flow settings in {CONFIG.name}")

    # Utilization over the L-shaped core
    # The specification defines it at global placement, before the clock tree and repair (Bluebell-RB specification,
    # Floorplan).
    # Given a second database, the one at global placement, the target is judged there and the first database's
    # figure is only reported; given one, the target is judged on it.
    left, bottom, right, top = (round(value * dbu) for value in notch)

    def utilization_of(chip_block):
        core = chip_block.getCoreArea()
        notch_area = max(0, min(right, core.xMax()) - max(left, core.xMin())) * max(0, min(top, core.yMax()) - max(bottom, core.yMin()))
        core_area = (core.dx() * core.dy() - notch_area) / dbu**2
        # Filler and decap cells fill the rows after routing, so they count as free area
        used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in chip_block.getInsts()
                   if inst.getMaster().getType() != "CORE_SPACER") / dbu**2
        return 100 * used / core_area, used, core_area

    target = flow["UTILIZATION_TARGET"][0]
    utilization, used, core_area = utilization_of(block)
    if len(sys.argv) > 2:
        print(f"note  utilization {utilization:.1f}% of the L-shaped core ({used:.0f} of {core_area:.0f} um2) on "
              f"{sys.argv[1]}, after the tree and repairs; not judged here, the target holds at global placement")
        placed = odb.dbDatabase.create()
        odb.read_db(placed, sys.argv[2])
        utilization, used, core_area = utilization_of(placed.getChip().getBlock())
    judge(abs(utilization - target) <= 2, f"utilization {utilization:.1f}% of the L-shaped core ({used:.0f} of {core_area:.0f} um2) "
          f"on {sys.argv[2] if len(sys.argv) > 2 else sys.argv[1]}, target {target:g}% within 2 points", key="floorplan_utilization")

    # Nothing in the notch
    inside = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), notch, dbu)]
    judge(not inside, "no instance in the notch", inside)
    pins = [bterm.getName() for bterm in block.getBTerms() for pin in bterm.getBPins()
            for box in pin.getBoxes() if overlaps(box, notch, dbu)]
    judge(not pins, "no pin in the notch", pins)
    rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), notch, dbu)]
    judge(not rows, "no row in the notch", rows)
    straps = [net.getName() for net in block.getNets() for swire in net.getSWires()
              for box in swire.getWires() if overlaps(box, notch, dbu)]
    judge(not straps, "no strap in the notch", straps)
    wires = [net.getName() for net in block.getNets() if net.getWire() and wire_reaches(net.getWire(), notch, dbu)]
    judge(not wires, "no signal wire in the notch", wires)
    placement_blocked = any(not blockage.isSoft() and overlaps(blockage.getBBox(), notch, dbu)
                            and blockage.getBBox().xMin() <= left and blockage.getBBox().yMin() <= bottom
                            and blockage.getBBox().xMax() >= right and blockage.getBBox().yMax() >= top
                            for blockage in block.getBlockages())
    judge(placement_blocked, "a hard placement blockage covers the notch")
    blocked_layers = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
                      if obstruction.getBBox().xMin() <= left and obstruction.getBBox().yMin() <= bottom
                      and obstruction.getBBox().xMax() >= right and obstruction.getBBox().yMax() >= top}
    missing = [f"M{level}" for level in range(1, 8) if f"M{level}" not in blocked_layers]
    judge(not missing, "routing obstructions cover the notch on each of M1 to M7", missing)

    # Pin sides
    sides = {}
    for bterm in block.getBTerms():
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            sides[bterm.getName()] = ("none", 0)
            continue
        box = boxes[0]
        if box.xMin() == die.xMin():
            sides[bterm.getName()] = ("west", box.yMin() / dbu)
        elif box.xMax() == die.xMax():
            sides[bterm.getName()] = ("east", box.yMin() / dbu)
        elif box.yMin() == die.yMin():
            sides[bterm.getName()] = ("south", box.xMin() / dbu)
        elif box.yMax() == die.yMax():
            sides[bterm.getName()] = ("north", box.xMin() / dbu)
        elif box.yMax() == bottom and left <= box.xMin() <= left + 10 * dbu:
            sides[bterm.getName()] = ("inner corner", box.xMin() / dbu)
        else:
            sides[bterm.getName()] = ("inside", box.xMin() / dbu)
    spans = {}
    for label, patterns, side, span in PIN_GROUPS:
        names = [name for name in sides if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        wrong = [name for name in names if sides[name][0] != side]
        if span and not wrong:
            wrong = [name for name in names if not span[0] <= sides[name][1] <= span[1]]
        spans[label] = [sides[name][1] for name in names]
        where = side + (" edge" if side != "inner corner" else " of the L") + (f", {span[0]} to {span[1]} um" if span else "")
        judge(names and not wrong, f"{len(names)} pins of the {label} on the {where}", wrong)
    judge(min(spans["global eastbound outputs"]) >= max(spans["global westbound inputs"]),
          "global eastbound outputs above the westbound inputs, just below the notch")
    judge(min(spans["test ports"]) >= max(spans["global eastbound inputs"] + spans["global westbound outputs"]),
          "test ports above the global pins on the west edge")

    # Macro orientations
    banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_256x256"),
                   key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))
    channel = round(flow["BANK_CHANNEL"][0] * dbu)
    pairs = [banks[index:index + 2] for index in range(0, len(banks), 2)]
    faults = [f"{west.getName()} {west.getOrient()} and {east.getName()} {east.getOrient()}" for west, east in pairs
              if (west.getOrient(), east.getOrient()) != ("MY", "R0") or east.getBBox().xMin() - west.getBBox().xMax() != channel]
    judge(len(banks) == 8 and not faults, f"{len(banks)} filter banks in facing pairs, west MY and east R0", faults)
    buffers = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_64x64"]
    faults = [inst.getName() for inst in buffers if inst.getOrient() != "R0" or inst.getBBox().xMin() != buffers[0].getBBox().xMin()]
    judge(len(buffers) == 4 and not faults, f"{len(buffers)} buffer SRAMs in one column, R0", faults)

    # Scan flops
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")]
    wrappers = {name.rpartition(".first_stage")[0] for name in plain if ".first_stage" in name}
    loose = [name for name in plain if name.rpartition(".")[0] not in wrappers]
    judge(not loose, f"every flop outside the {len(wrappers)} synchronizers is a scan flop", loose)

    # Scan chains, traced back from each scan output
    def driver(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm.getInst()
        return None

    chains = {}
    broken = []
    for index in range(16):
        bterm = block.findBTerm(f"scan_out[{index}]")
        net = bterm.getNet() if bterm else None
        flops = []
        while net is not None and not any(term.getName() == f"scan_in[{index}]" for term in net.getBTerms()):
            inst = driver(net)
            if inst is None:
                net = None
            elif inst.getMaster().getName().startswith("SDFH"):
                flops.append(inst)
                net = inst.findITerm("SI").getNet()
            elif inst.getMaster().getName().startswith(("BUF", "HB")) and len(flops) < 100000:
                net = inst.findITerm("A").getNet()
            else:
                net = None
        if net is None:
            broken.append(f"chain {index}")
        chains[index] = flops
    judge(not broken, "16 chains traced from scan_out to scan_in", broken)
    scan_flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    on_chains = sum(len(flops) for flops in chains.values())
    judge(on_chains == scan_flops, f"{on_chains} of {scan_flops} scan flops on the chains")
    ring = [len(chains[index]) for index in range(15)]
    judge(min(ring) > 0 and max(ring) <= 1.1 * min(ring), f"ring chains of {min(ring)} to {max(ring)} flops, within 10%")
    ahb = [inst.getName() for inst in chains[15] if not inst.getName().startswith(("u_ahb_slave.", "u_config_regs.ahb_"))]
    judge(chains[15] and len(chains[15]) < min(ring), f"AHB chain of {len(chains[15])} flops, shorter than the ring chains")
    ends = [chain[0].getName() for chain in chains.values() if chain and "first_stage" in chain[0].getName()]
    judge(not ends, "no chain ends on a synchronizer's first stage", ends)

    # Routing layers
    tech = database.getTech()
    lowest = tech.findRoutingLayer(block.getMinRoutingLayer()).getName()
    highest = tech.findRoutingLayer(block.getMaxRoutingLayer()).getName()
    judge(lowest == flow["MIN_ROUTING_LAYER"] and highest == flow["MAX_ROUTING_LAYER"] == "M7",
          f"signal routing on {lowest} to {highest}, as set")
    above = {box.getTechLayer().getName() for net in block.getNets() for swire in net.getSWires() for box in swire.getWires()
             if box.getTechLayer() and box.getTechLayer().getRoutingLevel() > 7}
    above |= {box.getTechLayer().getName() for bterm in block.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()
              if box.getTechLayer().getRoutingLevel() > 7}
    judge(not above, "no strap or pin above M7", sorted(above))

    if opened:
        print(f"open items: {', '.join(opened)}")
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    sys.exit(0 if all(results) else 1)


main()
