# Routing violation map by floorplan region

import bisect
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import odb

# Regions of the floorplan that the macros do not define, in microns (Bluebell-RB specification, Floorplan)
WEST_STRIP_RIGHT = 21.0
BANK_ARRAY_RIGHT = 214.0
AHB_CORNER = (214.0, 150.0, 237.0, 180.0)
CLUSTER_BAND_TOP = 34.0
SPARE_RIGHT = 160.0
EDGE_DEPTH = 5.0
PIN_EDGE_DEPTH = 2.0

MARKER = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def inside(x, y, box):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def macro_boxes(block, master_prefix):
    dbu = block.getDbUnitsPerMicron()
    boxes = []
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith(master_prefix):
            box = inst.getBBox()
            boxes.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    return sorted(boxes, key=lambda box: (box[1], box[0]))


def bank_channels(banks):
    """Channels between the facing macros of each pair, and the pin edge strips inside them."""
    channels = []
    rows = defaultdict(list)
    for box in banks:
        rows[round(box[1])].append(box)
    for row in rows.values():
        row.sort()
        for west, east in zip(row[0::2], row[1::2]):
            bottom = max(west[1], east[1])
            top = min(west[3], east[3])
            channels.append(((west[2], bottom, east[0], top), west[2], east[0]))
    return channels


def classify(x, y, layout):
    """Name the floorplan region of a point."""
    width, height = layout["die"]
    if x < EDGE_DEPTH:
        return "west port edge"
    if x > width - EDGE_DEPTH:
        return "east port edge"
    if y < EDGE_DEPTH and x >= SPARE_RIGHT:
        return "south port edge"
    for box in layout["buffers"]:
        if inside(x, y, box):
            return "over buffer SRAMs"
        if box[0] - PIN_EDGE_DEPTH <= x < box[0] and box[1] <= y < box[3]:
            return "buffer SRAM pin edge"
    if inside(x, y, layout["buffer column"]):
        return "buffer column"
    for box in layout["banks"]:
        if inside(x, y, box):
            return "over bank SRAMs"
    for box, west_edge, east_edge in layout["channels"]:
        if inside(x, y, box):
            if x < west_edge + PIN_EDGE_DEPTH or x >= east_edge - PIN_EDGE_DEPTH:
                return "bank SRAM pin edge"
            return "bank channel"
    if y < CLUSTER_BAND_TOP:
        return "cluster band" if x >= SPARE_RIGHT else "spare band"
    if x < WEST_STRIP_RIGHT:
        return "west strip"
    if inside(x, y, layout["corridor"]):
        return "global corridor"
    if inside(x, y, AHB_CORNER):
        return "AHB corner"
    if x < BANK_ARRAY_RIGHT:
        return "bank array gaps"
    if y < layout["notch"][1]:
        return "hub"
    if x < layout["notch"][0]:
        return "north strip"
    return "notch"


# Nets of the clock tree that flow/cts_tree.tcl builds: root, trunk, region, tap and leaf buffers' outputs
TREE_NET = re.compile(r"net:clk(root|trunk|region|tap|leaf)")


def source_class(sources):
    """Name what a marker touches: the clock tree, a supply net, or only signal nets."""
    if any(TREE_NET.match(source) for source in sources):
        return "clock tree nets"
    if any(source in ("net:VDD", "net:VSS") for source in sources):
        return "supply and signal"
    return "signal nets only"


def read_markers(path):
    """Each marker of a router or congestion report: (kind, layer, x, y), and the class of its sources."""
    markers = []
    classes = []
    kind = None
    sources = []
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                sources = []
            elif line.strip().startswith("srcs:"):
                sources = line.split(":", 1)[1].split()
            elif match := MARKER.search(line):
                left, bottom, right, top = (float(value) for value in match.groups()[:4])
                markers.append((kind, match[5], (left + right) / 2, (bottom + top) / 2))
                classes.append(source_class(sources))
    return markers, classes


def write_png(path, pixels, width, height):
    """Write rows of (r, g, b) pixels as an 8-bit RGB PNG."""
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                    + chunk(b"IEND", b""))


def draw(path, markers, layout, tile=2.0, scale=3):
    """Draw markers per tile as a heat map over the macros and the notch, north up."""
    width, height = layout["die"]
    columns, rows = int(width / tile), int(height / tile)
    counts = Counter((int(x / tile), int(y / tile)) for _, _, x, y in markers)
    peak = max(sorted(counts.values())[int(0.98 * (len(counts) - 1))], 1)
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for col in range(columns):
            x, y = (col + 0.5) * tile, (row + 0.5) * tile
            region = classify(x, y, layout)
            share = min(counts.get((col, row), 0) / peak, 1.0)
            if region.startswith("over"):
                base = (150, 150, 170)
            elif region == "notch":
                base = (60, 60, 60)
            else:
                base = (255, 255, 255)
            color = tuple(round(channel * (1 - share) + target * share) for channel, target in zip(base, (200, 0, 0)))
            line.extend([color] * scale)
        pixels.extend([line] * scale)
    write_png(path, pixels, columns * scale, rows * scale)
    print(f"Route map: drew {path} ({columns} x {rows} tiles of {tile} um, full red at {peak} markers a tile)")


def by_master(block, markers, dbu):
    """Markers per cell of each master, found by the cell under each marker."""
    rows = defaultdict(list)
    cells = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        name = re.sub(r"_ASAP7_75t_\w+$", "", master.getName())
        cells[name] += 1
        box = inst.getBBox()
        for column in range(box.xMin() // 5000, box.xMax() // 5000 + 1):
            rows[(box.yMin() // 270, column)].append((box.xMin(), box.xMax(), box.yMin(), box.yMax(), name))
    hits = Counter()
    for _, _, x, y in markers:
        x, y = round(x * dbu), round(y * dbu)
        for left, right, bottom, top, name in rows.get((y // 270, x // 5000), []):
            if left <= x <= right and bottom <= y <= top:
                hits[name] += 1
                break
    print("\nMasters by markers per cell (200 cells or more)\n")
    ranked = sorted((name for name in hits if cells[name] >= 200), key=lambda name: -hits[name] / cells[name])
    for name in ranked[:12]:
        print(f"   {name:20s} {hits[name]:7,d} markers on {cells[name]:7,d} cells, {hits[name] / cells[name]:.2f} a cell")


def strap_markers(block, markers, classes, dbu, reach=0.3):
    """Count the supply markers that lie beside an M5 strap of the grid, where the M2-to-M5 via stacks stand."""
    centres = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "M5" and box.getDY() > box.getDX():
                    centres.add((box.xMin() + box.xMax()) / 2 / dbu)
    centres = sorted(centres)
    if not centres:
        sys.exit("FAIL  no M5 strap of the grid found")
    near = Counter()
    total = Counter()
    for (kind, layer, x, _), source in zip(markers, classes):
        if source != "supply and signal":
            continue
        total[layer] += 1
        index = bisect.bisect_left(centres, x)
        if min(abs(x - centres[i]) for i in (index - 1, index) if 0 <= i < len(centres)) <= reach:
            near[layer] += 1
    print(f"\nSupply markers within {reach} um of an M5 strap's centre ({len(centres):,} strap lines), by layer\n")
    for layer, count in total.most_common():
        print(f"   {layer:4s} {near[layer]:6,d} of {count:6,d}")


def table(title, counts, columns, total, first="Region"):
    """Print one RST list table of counts by region (or by another key, named by first)."""
    print(f"\n{title}\n")
    print(".. list-table::\n   :header-rows: 1\n")
    print(f"   * - {first}\n" + "".join(f"     - {column}\n" for column in columns) + "     - All")
    regions = sorted(counts, key=lambda region: -sum(counts[region].values()))
    for region in regions:
        row = counts[region]
        print(f"   * - {region}\n" + "".join(f"     - {row.get(column, 0):,}\n" for column in columns)
              + f"     - {sum(row.values()):,} ({100 * sum(row.values()) / total:.1f}%)")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: openroad -python -exit scripts/route_map.py DATABASE REPORT [IMAGE]")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # Find the regions from the macros and the core outline
    banks = macro_boxes(block, "fakeram7_256x256")
    buffers = macro_boxes(block, "fakeregfile_64x64")
    if len(banks) != 8 or len(buffers) != 4:
        sys.exit(f"FAIL  found {len(banks)} bank and {len(buffers)} buffer SRAMs, expected 8 and 4")
    column = (min(box[0] for box in buffers) - 10.0, min(box[1] for box in buffers) - 4.0,
              max(box[2] for box in buffers) + 4.0, max(box[3] for box in buffers) + 4.0)
    obstructions = [obstruction.getBBox() for obstruction in block.getObstructions()]
    if not obstructions:
        sys.exit("FAIL  no obstruction over the notch")
    notch = (min(box.xMin() for box in obstructions) / dbu, min(box.yMin() for box in obstructions) / dbu)
    corridor = (WEST_STRIP_RIGHT, CLUSTER_BAND_TOP, BANK_ARRAY_RIGHT, min(box[1] for box in banks))
    layout = {"die": (die.xMax() / dbu, die.yMax() / dbu), "banks": banks, "buffers": buffers, "corridor": corridor,
              "buffer column": column, "channels": bank_channels(banks), "notch": notch}
    print(f"Route map: {len(banks)} banks, {len(layout['channels'])} channels, buffer column x {column[0]:.1f} to "
          f"{column[2]:.1f}, notch from ({notch[0]:.1f}, {notch[1]:.1f})")

    # Count the markers by region, layer and kind
    markers, classes = read_markers(sys.argv[2])
    if not markers:
        sys.exit(f"FAIL  no marker read from {sys.argv[2]}")
    by_layer = defaultdict(Counter)
    by_kind = defaultdict(Counter)
    for kind, layer, x, y in markers:
        region = classify(x, y, layout)
        by_layer[region][layer] += 1
        by_kind[region][kind] += 1
    print(f"Route map: {len(markers):,} markers in {sys.argv[2]}")
    layers = [layer for layer, _ in Counter(layer for _, layer, _, _ in markers).most_common()]
    kinds = [kind for kind, _ in Counter(kind for kind, _, _, _ in markers).most_common(6)]
    table("Markers by region and layer", by_layer, layers, len(markers))
    table("Markers by region and kind (the six commonest kinds)", by_kind, kinds, len(markers))
    by_source = defaultdict(Counter)
    for (kind, _, _, _), source in zip(markers, classes):
        by_source[source][kind] += 1
    all_kinds = [kind for kind, _ in Counter(kind for kind, _, _, _ in markers).most_common()]
    table("Markers by what they touch and kind", by_source, all_kinds, len(markers), "Sources")
    strap_markers(block, markers, classes, dbu)

    # Count cells, hold buffers and cell area by region
    cells = Counter()
    holds = Counter()
    cell_area = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        x, y = inst.getLocation()
        region = classify((x + master.getWidth() / 2) / dbu, (y + master.getHeight() / 2) / dbu, layout)
        cells[region] += 1
        cell_area[region] += master.getWidth() * master.getHeight() / dbu / dbu
        if inst.getName().startswith("hold"):
            holds[region] += 1

    # Give each region's density, so that small regions compare with large ones
    area = Counter()
    step = 2.0
    for row in range(int(layout["die"][1] / step)):
        for col in range(int(layout["die"][0] / step)):
            area[classify((col + 0.5) * step, (row + 0.5) * step, layout)] += step * step
    print("\nRegions by markers per 100 um2\n")
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Region\n     - Area (um2)\n     - Markers per 100 um2\n     - Cells\n     - Hold buffers\n"
          "     - Cell area (% of region)")
    for region in sorted(area, key=lambda region: -sum(by_layer[region].values()) / max(area[region], 1)):
        count = sum(by_layer[region].values())
        print(f"   * - {region}\n     - {area[region]:,.0f}\n     - {100 * count / max(area[region], 1):.1f}\n"
              f"     - {cells[region]:,}\n     - {holds[region]:,}\n     - {100 * cell_area[region] / max(area[region], 1):.1f}")
    print(f"\nRoute map: {sum(cells.values()):,} cells, {sum(holds.values()):,} hold buffers")
    by_master(block, markers, dbu)
    if len(sys.argv) > 3:
        draw(sys.argv[3], markers, layout)


main()
