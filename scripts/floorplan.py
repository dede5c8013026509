# Floorplan of svm_top, run by nextpnr-ecp5 as its --pre-place script.
#
# Each lane gets one full-height column band that holds its multipliers, its
# EBRs (tile cache, ray tables, request and fill FIFOs) and its part of the
# reorder ring. The bands split the multiplier columns into quarters, because
# the multipliers are the scarcer of the two. Capture logic sits by the left
# edge next to the camera banks, SRAM A logic along the top, and SRAM B and
# video_out logic by the right edge.

import re

LANES = 4


def cell_type(cell):
    return str(cell.type)


def lane_of(name, kind):
    match = re.match(r"lanes\[(\d)\]\.", name)
    if match and kind in ("MULT18X18D", "DP16KD"):
        return int(match.group(1))
    match = re.match(r"video_out\.g_ring\[(\d)\]\.", name)
    if match and kind == "DP16KD":
        return int(match.group(1))
    return None


# device extent and hard block sites (nextpnr's iterators work only in a plain loop)
width = height = 0
multipliers = []
ebrs = []
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    width = max(width, location.x + 1)
    height = max(height, location.y + 1)
    kind = ctx.getBelType(bel)
    if kind == "MULT18X18D":
        multipliers.append((location.x, location.y))
    elif kind == "DP16KD":
        ebrs.append((location.x, location.y))

# lane bands, a quarter of the multiplier columns each
columns = sorted(x for x, _ in multipliers)
edges = [0]
for lane in range(1, LANES):
    upper = columns[lane * len(columns) // LANES - 1]
    lower = columns[lane * len(columns) // LANES]
    edges.append((upper + lower + 1) // 2)
edges.append(width)

demand = {lane: {"MULT18X18D": 0, "DP16KD": 0} for lane in range(LANES)}
placed = {}
for name, cell in ctx.cells:
    kind = cell_type(cell)
    lane = lane_of(name, kind)
    if lane is not None:
        demand[lane][kind] += 1
        placed[name] = lane

for lane in range(LANES):
    left, right = edges[lane], edges[lane + 1] - 1
    for kind, sites in (("MULT18X18D", multipliers), ("DP16KD", ebrs)):
        capacity = sum(1 for x, _ in sites if left <= x <= right)
        if demand[lane][kind] > capacity:
            raise RuntimeError("floorplan: lane %d needs %d %s, its band X%d-X%d holds %d"
                               % (lane, demand[lane][kind], kind, left, right, capacity))
    ctx.createRectangularRegion("lane%d" % lane, left, 0, right, height - 1)
    print("floorplan: lane %d in X%d-X%d with %d multipliers and %d EBRs"
          % (lane, left, right, demand[lane]["MULT18X18D"], demand[lane]["DP16KD"]))

for name, lane in placed.items():
    ctx.constrainCellToRegion(name, "lane%d" % lane)

# Edge regions. Only EBRs are constrained: with the capture, SRAM and video
# logic constrained as whole units, and again with only their flops, the heap
# placer failed to legalize carry chain cells that nextpnr had added. The
# SRAM and video logic follows its pad registers, which the pins fix.
ctx.createRectangularRegion("capture", 0, 0, 23, height - 1)
ctx.createRectangularRegion("sram_a", 0, 0, width - 1, 15)
ctx.createRectangularRegion("right", width - 28, 0, width - 1, height - 1)

edge_rules = (
    (r"cam\[\d\]\.capture\.", "capture"),
    (r"sram_a\.", "sram_a"),
    (r"sram_b\.", "right"),
    (r"video_out\.(?!g_ring\[)", "right"),
)
counts = {region: 0 for _, region in edge_rules}
for name, cell in ctx.cells:
    if name in placed or cell_type(cell) != "DP16KD":
        continue
    for pattern, region in edge_rules:
        if re.match(pattern, name):
            ctx.constrainCellToRegion(name, region)
            counts[region] += 1
            break
print("floorplan: %s" % ", ".join("%d cells in %s" % (count, region) for region, count in counts.items()))
