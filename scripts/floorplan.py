# Regions of the whole design for nextpnr-ecp5, run as its --pre-place script or alone with --self-test

import os
import re
import sys

HARD = ("MULT18X18D", "DP16KD")
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

# Shared units by first matching pattern, with the cells of some clocks sent
# to another unit (the far side of a crossing or a FIFO port). Boxes are
# x0, y0, x1, y1 in tiles, both ends included. Hard boxes bound the unit's
# EBRs and multipliers, or only the kind named after the corners, and are
# wider than today's demand so that a unit can grow. A unit takes only the
# sites it needs from its boxes, in the order given by an anchor and the axis
# that is searched first (see site_order), and the lanes get the rest. Logic
# boxes only apply with FLOORPLAN_LOGIC set to shared or 1.
# frame_setup fills whole columns outwards from X67, which lies in the gap
# without hard blocks at X65-X68 one column right of its middle, so that no
# two columns tie and today's sites are kept. Capture fills column X4 first,
# from the middle of the camera pads. The register bank and the SRAM side
# fill their bottom and top EBR rows from the right, by the SPI pins and by
# the SRAM A data and SRAM B address pads.
# The register bank's active page goes with frame_setup, because its read
# address comes straight from the program ROM on warp_clk. Only the page copy
# on reg_clk writes it, and that port has time to cross the die.
SHARED = (
    ("frame_setup", r"frame_setup\.|go_to_frame_setup\.|swap_done_to_frame_setup\.|setup_to_warp\.|match_update\."
     r"|regbank\.active\.",
     {"pix_clk": "video", "sram_clk": "sram"}, [(54, 40, 79, 76, "DP16KD"), (49, 52, 79, 64, "MULT18X18D")],
     (67, 47.5, "x"), [(50, 28, 82, 86)]),
    ("capture", r"cam\[\d+\]\.|trigger_pads\.",
     {"sram_clk": "sram"}, [(3, 0, 9, 95, "DP16KD")], (0, 51.5, "x"), [(2, 2, 13, 93)]),
    ("regbank", r"regbank\.|status_to_regbank\.|underflow_to_regbank\.|event_to_regbank\.|match_status_to_regbank\."
     r"|miso_",
     {"sram_clk": "sram", "pix_clk": "video", "warp_clk": "frame_setup"}, [(113, 66, 121, 86, "DP16KD")],
     (126, 95, "y"), [(96, 72, 124, 93)]),
    ("sram", r"sram_[ab]\.|sram_reset\.|pingpong\.|tile_server\.|cam_size_to_sram\.|event_to_pingpong\.",
     {}, [(104, 20, 121, 24, "DP16KD")], (126, 0, "y"), [(40, 2, 124, 20), (106, 2, 124, 93)]),
    ("video", r"video_out\.|overlay_to_video\.|setup_to_pix\.|run_pix|pix_reset\.",
     {"warp_clk": "frame_setup"}, [], (0, 0, "x"), [(48, 2, 100, 26), (108, 2, 124, 24)]),
)
LANE_OTHER_CLOCKS = {"sram_clk": "sram", "pix_clk": "video"}
RING = r"video_out\.g_ring\[(\d+)\]\."


class PlanError(Exception):
    pass


def inside(box, x, y, kind=None):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3] and (len(box) == 4 or kind in (None, box[4]))


def site_order(order):
    """Sort key of a shared unit's sites: nearest the anchor along the first axis, then along the other"""
    anchor_x, anchor_y, first = order

    def key(site):
        across, down = abs(site[0] - anchor_x), abs(site[1] - anchor_y)
        return ((across, down) if first == "x" else (down, across)) + site
    return key


def rectangles(own, every):
    """Boxes that together hold exactly the sites in own, and no other site of every"""
    own = set(own)
    others = set(every) - own
    runs = []
    for y in sorted(set(y for _, y in own)):
        run = None
        for x in sorted(x for x, row in every if row == y):
            if (x, y) in own:
                run = [run[0] if run else x, x]
            elif run:
                runs.append((run[0], run[1], y))
                run = None
        if run:
            runs.append((run[0], run[1], y))

    # runs of the same columns on several rows merge while no other site falls between
    boxes = []
    for left, right, y in runs:
        for index, box in enumerate(boxes):
            merged = (left, box[1], right, y)
            if box[0] == left and box[2] == right and not any(inside(merged, *site) for site in others):
                boxes[index] = merged
                break
        else:
            boxes.append((left, y, right, y))
    return boxes


def lane_array(cells):
    """The indexed instance array (name[0]., name[1]., ...) that holds the most multipliers"""
    members = {}
    multipliers = {}
    for name, kind in cells:
        match = re.match(r"^((?:[^.\[]+\.)*?[^.\[]+)\[(\d+)\]\.", name)
        if match and kind == "MULT18X18D":
            base = match.group(1)
            members.setdefault(base, set()).add(int(match.group(2)))
            multipliers[base] = multipliers.get(base, 0) + 1
    arrays = [base for base in members if len(members[base]) > 1]
    if not arrays:
        raise PlanError("no indexed instance array with multipliers in two or more members")
    best = max(arrays, key=lambda base: multipliers[base])
    return best, sorted(members[best])


class Classifier:
    """Unit of a cell from its name, and from its clock where a unit hands a clock to another"""

    def __init__(self, base, attach, shared=SHARED):
        self.lane_patterns = [re.compile(re.escape(base) + r"\[(\d+)\]\.")] + [re.compile(text) for text in attach]
        self.shared = [(unit, re.compile(pattern), others) for unit, pattern, others, *_ in shared]

    def home(self, name):
        for pattern in self.lane_patterns:
            match = pattern.match(name)
            if match:
                return "lane%d" % int(match.group(1)), LANE_OTHER_CLOCKS
        for unit, pattern, others in self.shared:
            if pattern.match(name):
                return unit, others
        return None, {}

    def unit(self, name, kind, clock=None):
        unit, others = self.home(name)
        if unit is None or kind in HARD or clock is None:
            return unit
        for pattern, other in others.items():
            if re.search(r"(^|\$)" + re.escape(pattern) + r"$", clock):
                return other
        return unit


def cut_bands(free, demand, width, fill):
    """Column bands, one a lane, cut so that the fullest band is as empty as it can be, then the next fullest"""
    lanes = sorted(demand)
    totals = {kind: sum(demand[lane][kind] for lane in lanes) for kind in HARD}
    for kind in HARD:
        if totals[kind] > len(free[kind]):
            raise PlanError("lanes need %d %s, %d sites are left to them" % (totals[kind], kind, len(free[kind])))

    # candidate cuts lie halfway between neighbouring site columns
    columns = sorted(set(x for kind in HARD for x, _ in free[kind]))
    cuts = [(left + right + 1) // 2 for left, right in zip(columns, columns[1:])]
    below = {kind: [sum(1 for x, _ in free[kind] if x < cut) for cut in cuts] for kind in HARD}

    # Each lane's share of its band's sites of each kind, largest first. Cuts
    # often tie on the largest share alone, and the next ones decide, so that
    # a site freed by a shared unit does not move a band edge at random.
    def worst(edges):
        shares = []
        for number, lane in enumerate(lanes):
            for kind in HARD:
                low = below[kind][edges[number - 1]] if number else 0
                high = below[kind][edges[number]] if number < len(edges) else len(free[kind])
                if demand[lane][kind]:
                    shares.append(demand[lane][kind] / max(high - low, 1e-9))
        return sorted(shares, reverse=True)

    best = None
    stack = [[]]
    while stack:
        edges = stack.pop()
        if len(edges) == len(lanes) - 1:
            score = worst(edges)
            if best is None or score < best[0]:
                best = (score, edges)
            continue
        start = edges[-1] + 1 if edges else 0
        stack.extend(edges + [index] for index in range(start, len(cuts)))
    bounds = [0] + [cuts[index] for index in best[1]] + [width]

    bands = []
    for number, lane in enumerate(lanes):
        left, right = bounds[number], bounds[number + 1] - 1
        sites = {kind: [site for site in free[kind] if left <= site[0] <= right] for kind in HARD}
        for kind in HARD:
            if demand[lane][kind] > fill * len(sites[kind]):
                raise PlanError("lane %d needs %d %s, its band X%d-X%d holds %d, more than %.0f%% of it"
                                % (lane, demand[lane][kind], kind, left, right, len(sites[kind]), 100 * fill))
        bands.append((lane, left, right, sites))
    return bands


def build(cells, sites, width, height, attach=(), fill=0.95, margin=4, shared=SHARED):
    """Regions of every unit: hard-block sites and logic boxes, and the unit of every hard block"""
    base, indices = lane_array(cells)
    classifier = Classifier(base, attach, shared)
    demand = {}
    hard_cells = {}
    for name, kind in cells:
        if kind not in HARD:
            continue
        unit = classifier.unit(name, kind)
        if unit is None:
            raise PlanError("hard block %s (%s) belongs to no unit" % (name, kind))
        if unit.startswith("lane") and int(unit[4:]) not in indices:
            raise PlanError("%s names %s, the lane array %s has %s" % (name, unit, base, indices))
        hard_cells[name] = unit
        demand.setdefault(unit, {kind: 0 for kind in HARD})[kind] += 1

    # shared units take the sites they need from their hard boxes, the lanes share what is left
    regions = {}
    taken = {kind: set() for kind in HARD}
    for unit, _, _, hard_boxes, order, logic_boxes in shared:
        need = demand.get(unit, {kind: 0 for kind in HARD})
        own = {kind: [] for kind in HARD}
        room = {kind: 0 for kind in HARD}
        for kind in HARD:
            spare = [site for site in sites[kind] if any(inside(box, *site, kind) for box in hard_boxes)
                     and site not in taken[kind]]
            room[kind] = len(spare)
            if need[kind] > len(spare):
                raise PlanError("%s needs %d %s, its boxes hold %d" % (unit, need[kind], kind, len(spare)))
            own[kind] = sorted(spare, key=site_order(order))[:need[kind]]
            taken[kind].update(own[kind])
        regions[unit] = {"hard": own, "logic": list(logic_boxes), "demand": need, "room": room,
                         "boxes": {kind: rectangles(own[kind], sites[kind]) for kind in HARD}}
    free = {kind: [site for site in sites[kind] if site not in taken[kind]] for kind in HARD}
    lane_demand = {index: demand.get("lane%d" % index, {kind: 0 for kind in HARD}) for index in indices}
    bands = cut_bands(free, lane_demand, width, fill)
    for lane, left, right, own in bands:
        regions["lane%d" % lane] = {"hard": own, "demand": lane_demand[lane], "band": (left, right),
                                    "logic": [(max(0, left - margin), 0, min(width - 1, right + margin), height - 1)]}
    return classifier, regions, hard_cells


def table(regions):
    lines = ["floorplan: lane  columns    MULT18X18D   DP16KD"]
    for unit in sorted(name for name in regions if "band" in regions[name]):
        region = regions[unit]
        lines.append("floorplan: %4d  X%d-X%-5d %5d/%-5d %5d/%-5d" % (
            int(unit[4:]), region["band"][0], region["band"][1],
            region["demand"]["MULT18X18D"], len(region["hard"]["MULT18X18D"]),
            region["demand"]["DP16KD"], len(region["hard"]["DP16KD"])))
    for unit, region in sorted(regions.items()):
        if "band" in region:
            continue
        for kind in HARD:
            if region["demand"][kind]:
                lines.append("floorplan: %s takes %d of the %d %s sites in its boxes" % (
                    unit, region["demand"][kind], region["room"][kind], kind))
                for box in region["boxes"][kind]:
                    lines.append("floorplan: box %s %s X%d-X%d Y%d-Y%d" % (unit, kind, box[0], box[2], box[1], box[3]))
    for unit, region in sorted(regions.items()):
        for box in region["logic"]:
            lines.append("floorplan: box %s logic X%d-X%d Y%d-Y%d" % (unit, box[0], box[2], box[1], box[3]))
    return "\n".join(lines)


def clocks_of(ctx, cells):
    """Clock of every flip-flop, and of every other logic cell through the flip-flops it feeds or is fed by"""
    clock = {}
    for name, cell in cells:
        if str(cell.type) == "TRELLIS_FF":
            for port, info in cell.ports:
                if str(port) == "CLK" and info.net is not None:
                    clock[name] = str(info.net.name)

    # a carry chain stays in one piece, so it takes the clock of its first member
    chain = {}
    for name, cell in cells:
        if str(cell.type) != "TRELLIS_COMB":
            continue
        for port, info in cell.ports:
            if str(port) == "FCO" and info.net is not None:
                for user in info.net.users:
                    chain[str(user.cell.name)] = name

    def root(name):
        while name in chain:
            name = chain[name]
        return name

    for name, cell in cells:
        if str(cell.type) == "TRELLIS_FF":
            continue
        found = None
        for port, info in cell.ports:
            if info.net is None or found:
                continue
            if str(info.type).endswith("PORT_OUT"):
                for user in info.net.users:
                    if str(user.cell.type) == "TRELLIS_FF" and str(user.port) != "CLK":
                        found = clock.get(str(user.cell.name))
                        break
        if found is None:
            for port, info in cell.ports:
                driver = None if info.net is None else info.net.driver.cell
                if str(info.type).endswith("PORT_IN") and driver is not None and str(driver.type) == "TRELLIS_FF":
                    found = clock.get(str(driver.name))
                    if found:
                        break
        if found:
            clock[name] = found
    for name in list(chain):
        top = root(name)
        if top in clock:
            clock[name] = clock[top]
    return clock


# order of a lane's data path, so that seated blocks of one step sit together
FLOW = ("rays", "projection", "cache", "fill_fifo", "request_fifo", "blender", "g_ring")


def flow_order(name):
    step = next((index for index, word in enumerate(FLOW) if word in name), len(FLOW))
    return step, [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def seat_order(sites):
    """Sites row by row from the top, each row in the other direction from the last"""
    rows = sorted(set(y for _, y in sites))
    return [(x, y) for number, y in enumerate(rows)
            for x in sorted((x for x, row in sites if row == y), reverse=number % 2 == 1)]


def apply(ctx):
    width = height = 0
    sites = {kind: [] for kind in HARD}
    bel_at = {}
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        width = max(width, location.x + 1)
        height = max(height, location.y + 1)
        kind = str(ctx.getBelType(bel))
        if kind in sites:
            sites[kind].append((location.x, location.y))
            bel_at.setdefault((kind, location.x, location.y), []).append(bel)

    # nextpnr's iterators work only in a plain loop
    cells = []
    for name, cell in ctx.cells:
        cells.append((str(name), cell))
    kinds = [(name, str(cell.type)) for name, cell in cells]
    kinds_of = dict(kinds)
    cell_of = dict(cells)

    # Settings come from the environment, because nextpnr passes no arguments:
    # extra lane patterns (first group is the lane), the largest share of a
    # band's hard sites that its lane may take, the margin in columns of a
    # lane's logic box around its band, and the units whose logic cells are
    # placed in their boxes too.
    attach = os.environ.get("FLOORPLAN_ATTACH", RING).split()
    fill = float(os.environ.get("FLOORPLAN_FILL", "0.96"))
    margin = int(os.environ.get("FLOORPLAN_MARGIN", "4"))
    logic = {"0": (), "1": ("lane", "shared"), "shared": ("shared",)}[os.environ.get("FLOORPLAN_LOGIC", "0")]
    try:
        classifier, regions, hard_cells = build(kinds, sites, width, height, attach, fill, margin)
    except PlanError as error:
        raise RuntimeError("floorplan: %s" % error)
    print("floorplan: %d hard blocks constrained, logic cells of %s units constrained"
          % (len(hard_cells), " and ".join(logic) or "no"))
    print(table(regions))

    counts = {}
    logic_cells = {}
    if logic:
        clock = clocks_of(ctx, cells)
        for name, kind in kinds:
            if kind in LOGIC:
                unit = classifier.unit(name, kind, clock.get(name))
                if unit is not None and ("lane" if unit.startswith("lane") else "shared") in logic:
                    logic_cells[name] = unit
                    counts.setdefault(unit, {}).setdefault(kind, 0)
                    counts[unit][kind] += 1
        for unit in sorted(counts):
            area = sum((box[2] - box[0] + 1) * (box[3] - box[1] + 1) for box in regions[unit]["logic"])
            print("floorplan: logic %s %s in %d tiles" % (unit, " ".join(
                "%s=%d" % item for item in sorted(counts[unit].items())), area))
        free = sum(1 for _, kind in kinds if kind in LOGIC) - len(logic_cells)
        print("floorplan: %d logic cells in no unit are left free" % free)
    if os.environ.get("FLOORPLAN_DRY_RUN") == "1":
        sys.stdout.flush()
        os._exit(0)

    # Hard blocks go to their own sites, logic cells to their unit's boxes. The
    # static placer sees neither in its solver: it fixes the hard blocks in
    # their regions first and then pulls the logic towards them, and a logic
    # box only acts in its final legaliser and the annealer.
    for unit, region in regions.items():
        name = "hard_" + unit
        ctx.createRectangularRegion(name, 0, 0, -1, -1)
        for kind in HARD:
            for x, y in region["hard"][kind]:
                for bel in bel_at[(kind, x, y)]:
                    ctx.addBelToRegion(name, bel)
    for name, unit in hard_cells.items():
        ctx.constrainCellToRegion(name, "hard_" + unit)

    # Unless FLOORPLAN_SEAT=0, every hard block starts on a site of its region,
    # bound weakly so that the annealer can still swap it within the region.
    # The solver then sees the EBRs and multipliers as fixed from the first
    # step, so their overlap never holds up its legalisation.
    if os.environ.get("FLOORPLAN_SEAT", "1") == "1":
        for unit, region in regions.items():
            for kind in HARD:
                members = sorted((name for name, owner in hard_cells.items() if owner == unit
                                  and kinds_of[name] == kind), key=flow_order)
                for name, (x, y) in zip(members, seat_order(region["hard"][kind])):
                    ctx.bindBel(bel_at[(kind, x, y)].pop(), cell_of[name], STRENGTH_WEAK)  # noqa: F821
        print("floorplan: %d hard blocks seated" % len(hard_cells))
    if logic:
        for unit, region in regions.items():
            if unit not in counts:
                continue
            first, *rest = region["logic"]
            ctx.createRectangularRegion("logic_" + unit, *first)
            for box in rest:
                for bel in ctx.getBels():
                    location = ctx.getBelLocation(bel)
                    if inside(box, location.x, location.y):
                        ctx.addBelToRegion("logic_" + unit, bel)
        for name, unit in logic_cells.items():
            ctx.constrainCellToRegion(name, "logic_" + unit)


def self_test():
    # rows as on the LFE5U-85F: three multiplier rows, four EBR rows, 52 sites each
    pairs = [4, 8, 13, 17, 22, 26, 31, 35, 40, 44, 49, 53, 58, 62, 69, 73, 78, 82, 87, 91, 96, 100, 105, 109,
             114, 118]
    sites = {"MULT18X18D": [(x + dx, y) for y in (10, 34, 58) for x in pairs for dx in (0, 1)],
             "DP16KD": [(x + dx, y) for y in (22, 46, 70, 82) for x in pairs for dx in (0, 2)]}
    ring = [RING]

    def design(multipliers=(30,) * 4, ebrs=22, setup=(8, 15), capture=4, extra=()):
        cells = [("frame_setup.m%d" % index, "MULT18X18D") for index in range(setup[0])]
        cells += [("frame_setup.r%d" % index, "DP16KD") for index in range(setup[1])]
        cells += [("regbank.r%d" % index, "DP16KD") for index in range(2)]
        cells += [("cam[%d].fifo.r%d" % (index % 4, index // 4), "DP16KD") for index in range(capture)]
        for lane in range(4):
            cells += [("lanes[%d].lane.m%d" % (lane, index), "MULT18X18D") for index in range(multipliers[lane])]
            cells += [("lanes[%d].lane.cache.r%d" % (lane, index), "DP16KD") for index in range(ebrs)]
            cells += [("lanes[%d].fill_fifo.r" % lane, "DP16KD"), ("lanes[%d].request_fifo.r" % lane, "DP16KD")]
            cells += [("video_out.g_ring[%d].r%d" % (lane, index), "DP16KD") for index in range(18)]
            cells += [("lanes[%d].lane.lut" % lane, "TRELLIS_COMB")]
        return cells + list(extra)

    def where(regions, unit, kind):
        return sorted(regions[unit]["hard"][kind])

    def row(y, columns):
        return [(x, y) for x in columns]

    def plan_faults(label, cells, regions, hard_cells):
        faults = []
        bands = sorted(regions[unit]["band"] for unit in regions if "band" in regions[unit])
        if len(bands) != 4 or bands[0][0] != 0 or bands[-1][1] != 126 or any(
                bands[i][1] + 1 != bands[i + 1][0] for i in range(3)):
            faults.append("bands do not tile the device: %s" % bands)
        if len(hard_cells) != sum(1 for _, kind in cells if kind in HARD):
            faults.append("%d of the design's hard blocks have a region" % len(hard_cells))

        # every site in exactly one region, every region holds its demand
        seen = {}
        for unit, region in regions.items():
            for kind in HARD:
                for site in region["hard"][kind]:
                    if (kind, site) in seen:
                        faults.append("%s %s is in %s and %s" % (kind, site, seen[(kind, site)], unit))
                    seen[(kind, site)] = unit
                if region["demand"][kind] > len(region["hard"][kind]):
                    faults.append("%s holds %d %s for %d" % (unit, len(region["hard"][kind]), kind,
                                                             region["demand"][kind]))
        missing = [(kind, site) for kind in HARD for site in sites[kind] if (kind, site) not in seen]
        if missing:
            faults.append("%d sites in no region, the first %s" % (len(missing), missing[0]))

        # a shared unit takes exactly its demand, inside its hard boxes
        for unit, _, _, hard_boxes, *_ in SHARED:
            for kind in HARD:
                own = regions[unit]["hard"][kind]
                if len(own) != regions[unit]["demand"][kind]:
                    faults.append("%s has %d %s sites for %d" % (unit, len(own), kind, regions[unit]["demand"][kind]))
                outside = [site for site in own if not any(inside(box, *site, kind) for box in hard_boxes)]
                if outside:
                    faults.append("%s %s sites outside its boxes: %s" % (unit, kind, outside))

        # the printed boxes, which lane_distance.py reads back, hold exactly each shared unit's sites
        printed = re.findall(r"^floorplan: box (\w+) (\w+) X(\d+)-X(\d+) Y(\d+)-Y(\d+)", table(regions), re.M)
        for kind in HARD:
            for site in sites[kind]:
                owner = seen.get((kind, site), "")
                found = sorted(set(unit for unit, box_kind, x0, x1, y0, y1 in printed if box_kind == kind
                                   and inside((int(x0), int(y0), int(x1), int(y1)), *site)))
                if found != ([] if owner.startswith("lane") else [owner]):
                    faults.append("%s %s of %s lies in the printed boxes of %s" % (kind, site, owner, found))
        return ["%s: %s" % (label, fault) for fault in faults]

    # today's design keeps today's sites
    failures = []
    classifier, regions, hard_cells = build(design(), sites, 127, 96, ring)
    print(table(regions))
    failures += plan_faults("today", design(), regions, hard_cells)
    if regions["lane2"]["demand"] != {"MULT18X18D": 30, "DP16KD": 42}:
        failures.append("lane 2 demand %s" % regions["lane2"]["demand"])
    bands = [regions["lane%d" % lane]["band"] for lane in range(4)]
    if bands != [(0, 31), (32, 59), (60, 94), (95, 126)]:
        failures.append("today: bands %s" % bands)
    middle = (58, 60, 62, 64, 69, 71, 73, 75)
    expected = (("frame_setup", "DP16KD", row(46, middle) + row(70, middle[1:])),
                ("frame_setup", "MULT18X18D", row(58, (58, 59, 62, 63, 69, 70, 73, 74))),
                ("capture", "DP16KD", [(4, 22), (4, 46), (4, 70), (4, 82)]),
                ("regbank", "DP16KD", row(82, (118, 120))))
    for unit, kind, want in expected:
        if where(regions, unit, kind) != sorted(want):
            failures.append("today: %s %s sites %s" % (unit, kind, where(regions, unit, kind)))
    seats = seat_order(regions["frame_setup"]["hard"]["DP16KD"])[:15]
    if seats != row(46, middle) + row(70, middle[:0:-1]):
        failures.append("today: frame_setup EBR seats %s" % seats)

    # the field upgrade's hard blocks, one at a time and together
    capture = [(4, 22), (4, 46), (4, 70), (4, 82), (6, 46)]
    tile_server = [("tile_server.fill.r0", "DP16KD")]
    match_update = [("match_update.gain.m0", "MULT18X18D")]
    multipliers = row(58, (58, 59, 62, 63, 69, 70, 73, 74, 78))
    pages = [("regbank.active.0.0", "DP16KD"), ("regbank.shadow.0.0", "DP16KD")]
    grown = (("capture 5", design(capture=5), (("capture", "DP16KD", capture),)),
             ("pages", [cell for cell in design() if not cell[0].startswith("regbank.")] + pages,
              (("frame_setup", "DP16KD", row(46, middle) + row(70, middle)), ("regbank", "DP16KD", [(120, 82)]))),
             ("tile_server", design(extra=tile_server), (("sram", "DP16KD", [(120, 22)]),)),
             ("match_update", design(extra=match_update), (("frame_setup", "MULT18X18D", multipliers),)),
             ("upgrade", design(capture=5, extra=tile_server + match_update),
              (("capture", "DP16KD", capture), ("sram", "DP16KD", [(120, 22)]),
               ("frame_setup", "MULT18X18D", multipliers), ("regbank", "DP16KD", row(82, (118, 120))))))
    for label, cells, expected in grown:
        try:
            _, regions, hard_cells = build(cells, sites, 127, 96, ring)
        except PlanError as error:
            failures.append("%s: refused: %s" % (label, error))
            continue
        if label == "upgrade":
            print("\n".join(line for line in table(regions).split("\n") if " logic " not in line))
        failures += plan_faults(label, cells, regions, hard_cells)
        for unit, kind, want in expected:
            if where(regions, unit, kind) != sorted(want):
                failures.append("%s: %s %s sites %s" % (label, unit, kind, where(regions, unit, kind)))

    # units by name and clock
    checks = (("lanes[3].fill_fifo.wptr", "TRELLIS_FF", "$glbnet$sram_clk", "sram"),
              ("lanes[3].fill_fifo.rptr", "TRELLIS_FF", "$glbnet$warp_clk", "lane3"),
              ("lanes[3].fill_fifo.r", "DP16KD", None, "lane3"),
              ("video_out.g_ring[1].raddr", "TRELLIS_FF", "$glbnet$pix_clk", "video"),
              ("cam[0].fifo.rd", "TRELLIS_COMB", "$glbnet$sram_clk", "sram"),
              ("cam[0].fifo.wr", "TRELLIS_COMB", "$glbnet$cam_pclk[0]$TRELLIS_IO_IN", "capture"),
              ("overlay_to_video.src_hold_TRELLIS_FF_Q", "TRELLIS_FF", "$glbnet$warp_clk", "frame_setup"),
              ("match_update.gain.m0", "MULT18X18D", None, "frame_setup"),
              ("regbank.active.0.0", "DP16KD", None, "frame_setup"),
              ("regbank.shadow.0.0", "DP16KD", None, "regbank"),
              ("match_update.gain_TRELLIS_FF_Q", "TRELLIS_FF", "$glbnet$warp_clk", "frame_setup"),
              ("match_status_to_regbank.src_hold_TRELLIS_FF_Q", "TRELLIS_FF", "$glbnet$warp_clk", "frame_setup"),
              ("match_status_to_regbank.dst_data_TRELLIS_FF_Q", "TRELLIS_FF", "reg_clk", "regbank"),
              ("lanes[0].lane.x", "TRELLIS_FF", "$glbnet$sram_clk_ph", "lane0"),
              ("led_TRELLIS_FF_Q", "TRELLIS_FF", "$glbnet$warp_clk", None))
    for name, kind, clock, expected in checks:
        if classifier.unit(name, kind, clock) != expected:
            failures.append("%s on %s went to %s" % (name, clock, classifier.unit(name, kind, clock)))

    # seats follow the data path, row by row from the top and back
    names = ["video_out.g_ring[0].r0", "lanes[0].lane.cache.r10", "lanes[0].lane.cache.r9", "lanes[0].lane.rays.r0"]
    if sorted(names, key=flow_order) != names[::-1]:
        failures.append("seat order %s" % sorted(names, key=flow_order))
    if seat_order([(0, 0), (1, 0), (0, 1), (1, 1)]) != [(0, 0), (1, 0), (1, 1), (0, 1)]:
        failures.append("site order %s" % seat_order([(0, 0), (1, 0), (0, 1), (1, 1)]))

    # every case below must be refused, for its own reason
    bad = (("a hard block in no unit", design(extra=[("top.m0", "MULT18X18D")]), ring, 0.95, "belongs to no unit"),
           ("ring EBRs in no lane", design(), [], 0.95, "video needs 72 DP16KD"),
           ("frame_setup over its box", design(setup=(8, 21)), ring, 0.95, "frame_setup needs 21 DP16KD"),
           ("capture over its box", design(capture=13), ring, 0.95, "capture needs 13 DP16KD"),
           ("full bands", design(ebrs=24), ring, 0.95, "more than 95% of it"),
           ("low fill limit", design(), ring, 0.8, "more than 80% of it"),
           ("more multipliers than the device", design(multipliers=(38,) * 4), ring, 0.95,
            "lanes need 152 MULT18X18D"),
           ("attached lane 7", design(extra=[("video_out.g_ring[7].r0", "DP16KD")]), ring, 0.95, "names lane7"),
           ("no lane array", [("top.m0", "MULT18X18D")], [], 0.95, "no indexed instance array"))
    for label, cells, attach, fill, reason in bad:
        try:
            build(cells, sites, 127, 96, attach, fill)
            failures.append("%s was accepted" % label)
        except PlanError as error:
            print("floorplan: refused %s: %s" % (label, error))
            if reason not in str(error):
                failures.append("%s was refused for another reason" % label)

    for failure in failures:
        print("floorplan: FAIL %s" % failure)
    print("floorplan: self-test %s" % ("failed" if failures else "passed"))
    return 1 if failures else 0


if "ctx" in globals():
    apply(ctx)  # noqa: F821
elif __name__ == "__main__":
    if sys.argv[1:] != ["--self-test"]:
        sys.exit("usage: floorplan.py --self-test (or as nextpnr's --pre-place script)")
    sys.exit(self_test())
