# ==============================================================================
# decap.py   Decoupling cells beside the switching hot spots
# ==============================================================================

import bisect
import collections
import os
import re
import sys

import odb

DECAPS = ["DECAPx10", "DECAPx6", "DECAPx4", "DECAPx2", "DECAPx1"]
SUFFIX = "_ASAP7_75t_L"
HALO = 2.0

# Reach of each target kind into the free sites beside it, in um, and
# whether the rows above and below count too. The crossbars take only their
# own row, so that an ECO still finds free sites among them.
REACH = {
    "clock-tree leaves": (1.0, True),
    "clock gates": (0.5, True),
    "queue crossbars": (0.5, False),
    "macro pins": (0.0, False),
}

# Depth of the band beside each macro's pin edge, beyond its halo, in um
PIN_BAND = 1.0

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN_ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


# ------------------------------------------------------------------------------
# Rows and occupancy
# ------------------------------------------------------------------------------

site = block.getRows()[0].getSite()
site_w = site.getWidth()
row_h = site.getHeight()

segments = collections.defaultdict(list)
orient = {}
for row in block.getRows():
    box = row.getBBox()
    segments[box.yMin()].append((box.xMin(), box.xMax()))
    orient[box.yMin()] = row.getOrient()
levels = sorted(segments)

taken = collections.defaultdict(list)
macros = []
for inst in block.getInsts():
    if not inst.isPlaced():
        raise SystemExit(f"decap: {inst.getName()} is not placed")
    box = inst.getBBox()
    grow = 0
    if inst.getMaster().isBlock():
        macros.append(inst)
        grow = int(HALO * dbu)
    for y in levels:
        if y + row_h <= box.yMin() - grow or y >= box.yMax() + grow:
            continue
        taken[y].append((box.xMin() - grow, box.xMax() + grow))
for y in taken:
    taken[y].sort()


def free_spans(y, x0, x1):
    """Free parts of row y within [x0, x1], on the site grid."""
    spans = []
    for seg_x0, seg_x1 in segments.get(y, []):
        lo, hi = max(x0, seg_x0), min(x1, seg_x1)
        if hi <= lo:
            continue
        lo = seg_x0 + -(-(lo - seg_x0) // site_w) * site_w
        hi = seg_x0 + ((hi - seg_x0) // site_w) * site_w
        cursor = lo
        used = taken.get(y, [])
        start = max(0, bisect.bisect_left(used, (lo,)) - 1)
        for a, b in used[start:]:
            if a >= hi:
                break
            if b <= cursor:
                continue
            if a > cursor:
                spans.append((cursor, min(a, hi)))
            cursor = max(cursor, b)
        if cursor < hi:
            spans.append((cursor, hi))
    return spans


# ------------------------------------------------------------------------------
# Regions, for the report
# ------------------------------------------------------------------------------

tags = [m for m in macros if m.getMaster().getName() == "fakeram7_64x28"]
datas = [m for m in macros if m.getMaster().getName() == "fakeram_256x128"]
if len(tags) != 8 or len(datas) != 6:
    raise SystemExit(f"decap: expected 8 tag and 6 data macros, found {len(tags)} and {len(datas)}")
tag_x1 = max(m.getBBox().xMax() for m in tags)
tag_y0 = min(m.getBBox().yMin() for m in tags)
tag_y1 = max(m.getBBox().yMax() for m in tags)
data_x0 = min(m.getBBox().xMin() for m in datas)
data_x1 = max(m.getBBox().xMax() for m in datas)
data_y1 = max(m.getBBox().yMax() for m in datas)
west_tags = sorted(m.getBBox().xMax() for m in tags)[0]
east_tags = sorted(m.getBBox().xMin() for m in tags)[-1]


def region(x, y):
    if x < data_x0:
        if west_tags <= x <= east_tags and tag_y0 <= y <= tag_y1:
            return "compare channel"
        return "west logic"
    if x > data_x1:
        return "east strip"
    if y < data_y1 + HALO * dbu:
        return "data channels"
    return "band over the data row"


# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

def is_register(master):
    return re.match(r"^(SDF|DFF|ICG)", master.getName()) is not None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


targets = collections.OrderedDict((kind, []) for kind in
                                  ("clock-tree leaves", "clock gates", "queue crossbars", "macro pins"))
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() != "CORE":
        continue
    name = master.getName()
    if name.startswith("ICG"):
        targets["clock gates"].append(inst.getBBox())
        continue
    if name.startswith(("BUF", "INV", "HB")):
        net = output_net(inst)
        if net is not None and any(
                t.getMTerm().getSigType() == "CLOCK" and is_register(t.getInst().getMaster())
                for t in net.getITerms() if t.isInputSignal()):
            targets["clock-tree leaves"].append(inst.getBBox())
            continue
    if inst.getName().startswith("u_uop_queue/") and not is_register(master):
        targets["queue crossbars"].append(inst.getBBox())

# The pin edge of each macro, as a band beyond its halo over the pins' span
for inst in macros:
    boxes = [iterm.getBBox() for iterm in inst.getITerms()
             if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getBBox() is not None]
    if not boxes:
        raise SystemExit(f"decap: {inst.getName()} shows no signal pin")
    box = inst.getBBox()
    pin_x = sum((b.xMin() + b.xMax()) / 2 for b in boxes) / len(boxes)
    y0 = min(b.yMin() for b in boxes)
    y1 = max(b.yMax() for b in boxes)
    halo = int(HALO * dbu)
    depth = int(PIN_BAND * dbu)
    if pin_x - box.xMin() < box.xMax() - pin_x:
        band = odb.Rect(box.xMin() - halo - depth, y0, box.xMin() - halo, y1)
    else:
        band = odb.Rect(box.xMax() + halo, y0, box.xMax() + halo + depth, y1)
    targets["macro pins"].append(band)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

masters = []
for name in DECAPS:
    master = db.findMaster(name + SUFFIX)
    if master is None:
        raise SystemExit(f"decap: no master {name}{SUFFIX}")
    masters.append(master)
smallest = masters[-1].getWidth()

vdd = block.findNet("VDD")
vss = block.findNet("VSS")
if vdd is None or vss is None:
    raise SystemExit("decap: no VDD or VSS net")

count = collections.Counter()
area = collections.Counter()
placed = 0


def fill(y, x0, x1, kind):
    global placed
    x = x0
    while x1 - x >= smallest:
        master = next(m for m in masters if m.getWidth() <= x1 - x)
        inst = odb.dbInst_create(block, master, f"decap_{placed}")
        inst.setOrient(orient[y])
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        for iterm in inst.getITerms():
            if iterm.getSigType() == "POWER":
                iterm.connect(vdd)
            elif iterm.getSigType() == "GROUND":
                iterm.connect(vss)
        bisect.insort(taken[y], (x, x + master.getWidth()))
        key = (kind, region(x + master.getWidth() / 2, y + row_h / 2))
        count[key] += 1
        area[key] += um(master.getWidth()) * um(row_h)
        placed += 1
        x += master.getWidth()


for kind, boxes in targets.items():
    reach = int(REACH[kind][0] * dbu)
    margin = row_h if REACH[kind][1] else 0
    for box in boxes:
        first = bisect.bisect_left(levels, box.yMin() - margin - row_h)
        for y in levels[max(0, first - 1):]:
            if y >= box.yMax() + margin:
                break
            if y + row_h <= box.yMin() - margin:
                continue
            for x0, x1 in free_spans(y, box.xMin() - reach, box.xMax() + reach):
                fill(y, x0, x1, kind)

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

lines = [f"{'Target':20s} {'Region':24s} {'Cells':>7s} {'Area (um2)':>11s}"]
for kind in targets:
    for key in sorted(k for k in count if k[0] == kind):
        lines.append(f"{kind:20s} {key[1]:24s} {count[key]:7d} {area[key]:11.1f}")
by_region = collections.Counter()
for key, value in area.items():
    by_region[key[1]] += value
lines.append("")
for name in sorted(by_region):
    cells = sum(v for k, v in count.items() if k[1] == name)
    lines.append(f"{'all':20s} {name:24s} {cells:7d} {by_region[name]:11.1f}")
lines.append(f"{'all':20s} {'block':24s} {placed:7d} {sum(area.values()):11.1f}")
for kind, boxes in targets.items():
    lines.append(f"targets: {len(boxes)} {kind}")
report = "\n".join(lines)
print(report)
with open(os.environ["DECAP_REPORT"], "w") as out:
    out.write(report + "\n")

if placed == 0 or any(not boxes for boxes in targets.values()):
    raise SystemExit("decap: a target kind was not found or no decap was placed")

odb.write_db(db, os.environ["OUT_ODB"])
