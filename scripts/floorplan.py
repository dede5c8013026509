# Lane regions for nextpnr-ecp5, run as its --pre-place script or alone with --self-test

import os
import re
import sys

HARD = ("MULT18X18D", "DP16KD")
INDEXED = re.compile(r"^((?:[^.\[]+\.)*?[^.\[]+)\[(\d+)\]\.")


class PlanError(Exception):
    pass


def lane_array(cells):
    """The indexed instance array (name[0]., name[1]., ...) that holds the most multipliers"""
    members = {}
    multipliers = {}
    for name, kind in cells:
        match = INDEXED.match(name)
        if match and kind == "MULT18X18D":
            base = match.group(1)
            members.setdefault(base, set()).add(int(match.group(2)))
            multipliers[base] = multipliers.get(base, 0) + 1
    arrays = [base for base in members if len(members[base]) > 1]
    if not arrays:
        raise PlanError("no indexed instance array with multipliers in two or more members")
    best = max(arrays, key=lambda base: multipliers[base])
    return best, sorted(members[best])


def assign(cells, base, attach, free=()):
    own = re.compile(re.escape(base) + r"\[(\d+)\]\.")
    patterns = [re.compile(text) for text in attach]
    exempt = [re.compile(text) for text in free]
    lanes = {}
    for name, kind in cells:
        if kind not in HARD or any(pattern.match(name) for pattern in exempt):
            continue
        match = own.match(name)
        if match is None:
            for pattern in patterns:
                match = pattern.match(name)
                if match:
                    break
        if match:
            lanes[name] = (int(match.group(1)), kind)
    return lanes


def plan(sites, demand, width, fill):
    """Column bands, one a lane, cut where the scarcest hard block's demand says"""
    lanes = sorted(demand)
    totals = {kind: sum(demand[lane][kind] for lane in lanes) for kind in HARD}
    for kind in HARD:
        if totals[kind] > len(sites[kind]):
            raise PlanError("lanes need %d %s, the device has %d" % (totals[kind], kind, len(sites[kind])))
    key = max(HARD, key=lambda kind: totals[kind] / len(sites[kind]))
    columns = sorted(x for x, _ in sites[key])

    # cut where the running demand share of the key resource lands
    edges = [0]
    running = 0
    for lane in lanes[:-1]:
        running += demand[lane][key]
        index = min(len(columns) - 1, max(1, round(running * len(columns) / max(totals[key], 1))))
        edges.append((columns[index - 1] + columns[index] + 1) // 2)
    edges.append(width)

    bands = []
    for number, lane in enumerate(lanes):
        left, right = edges[number], edges[number + 1] - 1
        capacity = {kind: sum(1 for x, _ in sites[kind] if left <= x <= right) for kind in HARD}
        for kind in HARD:
            if demand[lane][kind] > fill * capacity[kind]:
                raise PlanError("lane %d needs %d %s, its band X%d-X%d holds %d, more than %.0f%% of it"
                                % (lane, demand[lane][kind], kind, left, right, capacity[kind], 100 * fill))
        bands.append((lane, left, right, capacity))
    return bands


def table(bands, demand):
    lines = ["floorplan: lane  columns    MULT18X18D   DP16KD"]
    for lane, left, right, capacity in bands:
        lines.append("floorplan: %4d  X%d-X%-5d %5d/%-5d %5d/%-5d" % (
            lane, left, right, demand[lane]["MULT18X18D"], capacity["MULT18X18D"],
            demand[lane]["DP16KD"], capacity["DP16KD"]))
    return "\n".join(lines)


def build(cells, sites, width, attach, fill, free=()):
    base, indices = lane_array(cells)
    lanes = assign(cells, base, attach, free)
    demand = {index: {kind: 0 for kind in HARD} for index in indices}
    for name, (lane, kind) in lanes.items():
        if lane not in demand:
            raise PlanError("%s names lane %d, the lane array %s has %s" % (name, lane, base, indices))
        demand[lane][kind] += 1
    return base, lanes, demand, plan(sites, demand, width, fill)


def apply(ctx):
    width = height = 0
    sites = {kind: [] for kind in HARD}
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        width = max(width, location.x + 1)
        height = max(height, location.y + 1)
        kind = str(ctx.getBelType(bel))
        if kind in sites:
            sites[kind].append((location.x, location.y))

    # nextpnr's iterators work only in a plain loop
    cells = []
    for name, cell in ctx.cells:
        cells.append((str(name), str(cell.type)))

    # nextpnr passes no arguments, so the settings come from the environment:
    # patterns whose first group is the lane of a hard block outside the lane
    # array, patterns of lane hard blocks left free, and the largest share of
    # a band's sites that its lane may take
    attach = os.environ.get("FLOORPLAN_ATTACH", "").split()
    free = os.environ.get("FLOORPLAN_FREE", "").split()
    fill = float(os.environ.get("FLOORPLAN_FILL", "0.9"))
    try:
        base, lanes, demand, bands = build(cells, sites, width, attach, fill, free)
    except PlanError as error:
        raise RuntimeError("floorplan: %s" % error)
    print("floorplan: lane array %s, %d hard blocks constrained" % (base, len(lanes)))
    print(table(bands, demand))
    if os.environ.get("FLOORPLAN_DRY_RUN") == "1":
        sys.stdout.flush()
        os._exit(0)

    # Only the hard blocks are constrained. The static placer fixes them first
    # and then pulls each lane's logic towards them, whereas a region on logic
    # cells only acts in its legaliser, far from where the solver put them.
    for lane, left, right, _ in bands:
        ctx.createRectangularRegion("lane%d" % lane, left, 0, right, height - 1)
    for name, (lane, _) in lanes.items():
        ctx.constrainCellToRegion(name, "lane%d" % lane)


def self_test():
    # rows as on the LFE5U-85F: three multiplier rows, four EBR rows, 52 sites each
    pairs = [4, 8, 13, 17, 22, 26, 31, 35, 40, 44, 49, 53, 58, 62, 69, 73, 78, 82, 87, 91, 96, 100, 105, 109,
             114, 118]
    sites = {"MULT18X18D": [(x + dx, y) for y in (10, 34, 58) for x in pairs for dx in (0, 1)],
             "DP16KD": [(x + dx, y) for y in (22, 46, 70, 82) for x in pairs for dx in (0, 2)]}

    def design(multipliers, ebrs):
        cells = [("core.setup.m%d" % index, "MULT18X18D") for index in range(6)]
        for lane in range(4):
            cells += [("lanes[%d].unit.m%d" % (lane, index), "MULT18X18D") for index in range(multipliers[lane])]
            cells += [("lanes[%d].unit.r%d" % (lane, index), "DP16KD") for index in range(ebrs)]
            cells += [("out.ring[%d].r%d" % (lane, index), "DP16KD") for index in range(18)]
            cells += [("cam[%d].fifo" % lane, "DP16KD"), ("lanes[%d].unit.lut" % lane, "TRELLIS_COMB")]
        return cells

    failures = []
    base, lanes, demand, bands = build(design([31] * 4, 24), sites, 127, [r"out\.ring\[(\d+)\]\."], 0.9)
    print(table(bands, demand))
    if base != "lanes" or len(bands) != 4 or demand[2] != {"MULT18X18D": 31, "DP16KD": 42}:
        failures.append("good design: lane array %s, %d bands, lane 2 demand %s" % (base, len(bands), demand[2]))
    if bands[0][1] != 0 or bands[-1][2] != 126 or any(bands[i][2] + 1 != bands[i + 1][1] for i in range(3)):
        failures.append("good design: bands do not tile the device: %s" % [band[1:3] for band in bands])

    _, freed, _, _ = build(design([31] * 4, 24), sites, 127, [], 0.9, [r"lanes\[\d+\]\.unit\.r1\d"])
    if len(freed) != 4 * (31 + 24 - 10) or "lanes[1].unit.r12" in freed:
        failures.append("free pattern: %d cells constrained" % len(freed))

    # unequal lanes move the cuts
    _, _, _, uneven = build(design([24, 24, 38, 38], 24), sites, 127, [], 0.9)
    if not uneven[0][2] < bands[0][2] or not uneven[3][1] > bands[3][1] - 20:
        failures.append("uneven design: cuts %s" % [band[1:3] for band in uneven])

    # every case below must be refused
    bad = (("full bands", design([31] * 4, 30), [r"out\.ring\[(\d+)\]\."], 0.9),
           ("low fill limit", design([31] * 4, 24), [], 0.5),
           ("more multipliers than the device", design([40] * 4, 4), [], 0.9),
           ("attached lane 7", design([31] * 4, 4) + [("out.ring[7].r0", "DP16KD")], [r"out\.ring\[(\d+)\]\."], 0.9),
           ("no lane array", [("top.m0", "MULT18X18D")], [], 0.9))
    for label, cells, attach, fill in bad:
        try:
            build(cells, sites, 127, attach, fill)
            failures.append("%s was accepted" % label)
        except PlanError as error:
            print("floorplan: refused %s: %s" % (label, error))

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
