#!/usr/bin/env python3
"""Distance between each lane's multipliers and its tile-cache EBRs in a placed or routed design."""

import argparse
import json
import re
import sys
from collections import defaultdict


def placements(routed):
    with open(routed) as handle:
        module = json.load(handle)["modules"]["top"]
    for name, cell in module["cells"].items():
        bel = cell["attributes"].get("NEXTPNR_BEL")
        if bel is None:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        yield name, cell["type"], int(match.group(1)), int(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed.json written by nextpnr")
    parser.add_argument("--limit", type=float, help="largest allowed distance, in tiles, from a multiplier to "
                        "the nearest tile-cache EBR of its lane")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--regions", help="nextpnr output whose floorplan lines give each lane's band")
    args = parser.parse_args()

    bands = {}
    if args.regions:
        with open(args.regions, errors="replace") as handle:
            for match in re.finditer(r"^floorplan:\s+(\d+)\s+X(\d+)-X(\d+)\s", handle.read(), re.M):
                bands[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        if not bands:
            sys.exit("lane_distance: no floorplan lines in %s" % args.regions)

    multipliers = defaultdict(list)
    caches = defaultdict(list)
    logic = defaultdict(list)
    for name, kind, x, y in placements(args.routed):
        match = re.match(r"lanes\[(\d)\]\.lane\.(cache)?", name)
        if match is None:
            continue
        lane = int(match.group(1))
        if kind == "TRELLIS_COMB":
            logic[lane].append(x)
        elif kind == "MULT18X18D":
            multipliers[lane].append((x, y))
        elif kind == "DP16KD" and match.group(2):
            caches[lane].append((x, y))

    lines = ["%-5s %6s %6s %12s %12s %9s %9s %12s %8s %8s" % ("lane", "mults", "EBRs", "mult X", "EBR X", "mean",
                                                             "worst", "logic X", "cells", "in band")]
    worst_of_all = 0.0
    spans = {}
    for lane in sorted(set(multipliers) | set(caches)):
        if not multipliers[lane] or not caches[lane]:
            sys.exit("lane_distance: lane %d has %d multipliers and %d tile-cache EBRs placed"
                     % (lane, len(multipliers[lane]), len(caches[lane])))

        # Manhattan distance in tiles to the nearest tile-cache EBR
        distances = [min(abs(x - ex) + abs(y - ey) for ex, ey in caches[lane]) for x, y in multipliers[lane]]
        mean = sum(distances) / len(distances)
        worst = max(distances)
        worst_of_all = max(worst_of_all, worst)
        columns = [x for x, _ in multipliers[lane] + caches[lane]]
        spans[lane] = (min(columns), max(columns))

        # middle 80% of the lane's logic cells, by column
        cells = sorted(logic[lane])
        middle = "%d-%d" % (cells[len(cells) // 10], cells[len(cells) * 9 // 10]) if cells else "none"
        share = "-"
        if lane in bands and cells:
            share = "%.0f%%" % (100.0 * sum(1 for x in cells if bands[lane][0] <= x <= bands[lane][1]) / len(cells))
        lines.append("%-5d %6d %6d %12s %12s %9.1f %9d %12s %8d %8s" % (
            lane, len(multipliers[lane]), len(caches[lane]),
            "%d-%d" % (min(x for x, _ in multipliers[lane]), max(x for x, _ in multipliers[lane])),
            "%d-%d" % (min(x for x, _ in caches[lane]), max(x for x, _ in caches[lane])), mean, worst, middle,
            len(cells), share))
    if not spans:
        sys.exit("lane_distance: no lane multipliers or tile-cache EBRs in %s" % args.routed)

    overlaps = [(a, b) for a in spans for b in spans if a < b
                and spans[a][0] <= spans[b][1] and spans[b][0] <= spans[a][1]]
    lines.append("")
    lines.append("lanes whose columns overlap: %s" % (", ".join("%d and %d" % pair for pair in overlaps) or "none"))

    # with the bands known, every lane multiplier and cache EBR must be in its own band
    strays = []
    for lane in sorted(bands):
        left, right = bands[lane]
        strays += ["lane %d %s at X%d" % (lane, kind, x) for kind, sites in (("multiplier", multipliers[lane]),
                   ("cache EBR", caches[lane])) for x, _ in sites if not left <= x <= right]
    if bands:
        lines.append("hard blocks outside their lane's band: %s" % (", ".join(strays) or "none"))
    failed = bool(strays) or (args.limit is not None and worst_of_all > args.limit)
    if args.limit is not None:
        lines.append("worst distance %d tiles against a limit of %g: %s"
                     % (worst_of_all, args.limit, "FAIL" if failed else "ok"))
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
