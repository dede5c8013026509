#!/usr/bin/env python3
"""Reads yosys and nextpnr logs, prints the figures and fails on anything missing or unmet"""

import argparse
import json
import os
import re
import sys

# clocks that every routed design must report, by the net name in svm_top
CLOCKS = ["clk25", "sram_clk", "warp_clk", "pix_clk",
          "cam_pclk[0]", "cam_pclk[1]", "cam_pclk[2]", "cam_pclk[3]"]

# clocks that aim at a margin above their target, in percent, and are reported against it
MARGIN_AIM = {"warp_clk": 10.0, "sram_clk": 10.0}

# ports without an I/O register: clock inputs, the reset and the slow reg_clk pins
UNREGISTERED = re.compile(r"^(clk25|clk27|reset_n|cam_pclk\[\d\]|spi_\w+|irq_n|led\[\d\])$")


def fail(message):
    print("pnr_report: FAIL %s" % message)
    sys.exit(1)


def read(path):
    if not os.path.exists(path):
        fail("%s does not exist" % path)
    with open(path, errors="replace") as f:
        return f.read()


def utilisation(text, what):
    """Cell counts of nextpnr's last device utilisation section"""
    sections = text.split("Device utilisation:")
    if len(sections) < 2:
        fail("no device utilisation section in the %s log" % what)
    counts = {}
    for line in sections[-1].splitlines()[1:]:
        m = re.match(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%", line)
        if not m:
            if counts:
                break
            continue
        counts[m.group(1)] = (int(m.group(2)), int(m.group(3)))
    if not counts:
        fail("device utilisation section of the %s log has no cell lines" % what)
    return counts


def synth(args):
    text = read(args.log)
    if "Printing statistics" not in text:
        fail("no statistics in %s" % args.log)
    stats = text.split("Printing statistics")[-1]
    cells = {}
    for name in ["LUT4", "TRELLIS_FF", "TRELLIS_COMB", "CCU2C", "DP16KD", "PDPW16KD",
                 "MULT18X18D", "ALU54B", "EHXPLLL", "TRELLIS_IO", "ODDRX1F", "IDDRX1F"]:
        m = re.search(r"^\s+(\d+)\s+%s\s*$" % name, stats, re.M)
        cells[name] = int(m.group(1)) if m else 0
    if cells["LUT4"] == 0 or cells["TRELLIS_FF"] == 0:
        fail("statistics show no LUT4 or TRELLIS_FF cells")
    if cells["EHXPLLL"] != 3:
        fail("%d EHXPLLL cells, the design has 3" % cells["EHXPLLL"])
    print("synth: " + ", ".join("%s %d" % kv for kv in cells.items() if kv[1]))


def pack(args):
    text = read(args.log)
    counts = utilisation(text, "pack")
    ports = re.findall(r'LOCATE COMP "([^"]+)"', read(args.lpf))
    registered = [p for p in ports if not UNREGISTERED.match(p)]
    io = counts.get("TRELLIS_IO", (0, 0))[0]
    iologic = counts.get("IOLOGIC", (0, 0))[0] + counts.get("SIOLOGIC", (0, 0))[0]
    plls = counts.get("EHXPLLL", (0, 0))[0]
    print("pack: TRELLIS_IO %d, IOLOGIC and SIOLOGIC %d, EHXPLLL %d, TRELLIS_COMB %d, TRELLIS_FF %d, DP16KD %d, MULT18X18D %d"
          % (io, iologic, plls, counts.get("TRELLIS_COMB", (0, 0))[0], counts.get("TRELLIS_FF", (0, 0))[0],
             counts.get("DP16KD", (0, 0))[0], counts.get("MULT18X18D", (0, 0))[0]))
    for cell, (used, available) in counts.items():
        if used > available:
            fail("%s needs %d cells, the device has %d" % (cell, used, available))
    if io != len(ports):
        fail("%d I/O cells for %d located ports" % (io, len(ports)))
    if iologic < len(registered):
        fail("%d pad registers packed, %d ports need one" % (iologic, len(registered)))
    if plls != 3:
        fail("%d PLLs packed, the design has 3" % plls)


def clock_table(text):
    """Last reported Fmax of every clock: name -> (achieved, target, passed)"""
    table = {}
    for m in re.finditer(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", text):
        table[m.group(1)] = (float(m.group(2)), float(m.group(4)), m.group(3) == "PASS")
    return table


def find_clock(table, name):
    pattern = re.compile(r"(^|\$)%s(\$|$)" % re.escape(name))
    hits = [k for k in table if pattern.search(k)]
    return hits[0] if len(hits) == 1 else None


def route_result(log, report, placed_only=False):
    text = read(log)
    table = clock_table(text)
    if not table:
        return None, "no Fmax lines in %s" % log
    rows, problems = [], []
    for name in CLOCKS:
        key = find_clock(table, name)
        if key is None:
            problems.append("clock %s not reported" % name)
            continue
        achieved, target, passed = table[key]
        rows.append((name, achieved, target, passed))
        if not passed:
            problems.append("clock %s at %.2f MHz, needs %.2f MHz" % (name, achieved, target))
    if placed_only:
        if "placement time" not in text:
            problems.append("placement did not complete")
        return rows, problems
    if "Routing complete" not in text and "Router2 time" not in text:
        problems.append("routing did not complete")
    if os.path.exists(report):
        with open(report) as f:
            data = json.load(f)
        if "fmax" not in data:
            problems.append("report has no fmax section")
    return rows, problems


def worst_path(text, name):
    """First source and last sink of the last critical path report of a clock, with its logic and routing"""
    pattern = re.compile(r"Critical path report for clock '(?:\$glbnet\$)?%s(?:\$TRELLIS_IO_IN)?' "
                         r"\(posedge -> posedge\):\n(.*?)\n(?:Info: )?([\d.]+) ns logic, ([\d.]+) ns routing"
                         % re.escape(name), re.S)
    found = pattern.findall(text)
    if not found:
        return None
    body, logic, routing = found[-1]
    cells = re.findall(r"(?:Source|Sink) (\S+)", body)
    if not cells:
        return None
    return cells[0], cells[-1], float(logic), float(routing)


def crossings(text):
    """Last reported worst delay of every pair of clocks, for the crossing check"""
    pairs = {}
    for m in re.finditer(r"Max delay posedge \$glbnet\$(\S+?)(?:\$TRELLIS_IO_IN)?\s+->\s+"
                         r"posedge \$glbnet\$(\S+?)(?:\$TRELLIS_IO_IN)?\s*: ([\d.]+) ns", text):
        pairs[(m.group(1), m.group(2))] = float(m.group(3))
    return pairs


def route(args):
    rows, problems = route_result(args.log, args.report)
    if rows is None:
        fail(problems)
    print("%-12s %10s %10s  %s" % ("clock", "Fmax MHz", "target", "result"))
    for name, achieved, target, passed in rows:
        print("%-12s %10.2f %10.2f  %s" % (name, achieved, target, "PASS" if passed else "FAIL"))
    print("worst delay between clocks (ns), checked against the crossing bounds elsewhere:")
    for (source, sink), delay in sorted(crossings(read(args.log)).items()):
        print("  %-12s -> %-12s %6.2f" % (source, sink, delay))
    for p in problems:
        print("pnr_report: FAIL %s" % p)
    sys.exit(1 if problems else 0)


def place(args):
    rows, problems = route_result(args.log, "", placed_only=True)
    if rows is None:
        fail(problems)
    print("%-12s %10s %10s  %s" % ("clock", "estimate", "target", "result"))
    for name, achieved, target, passed in rows:
        print("%-12s %10.2f %10.2f  %s" % (name, achieved, target, "PASS" if passed else "FAIL"))
    for p in problems:
        print("pnr_report: FAIL %s" % p)
    sys.exit(1 if problems else 0)


STA_EMPTY = re.compile(r"^\S+\s+[\d.]+\s+0(\s+-){5}$")
STA_ROW = re.compile(r"^(\S+)\s+([\d.]+)\s+(\d+)\s+(-?[\d.]+)\s+(\d+)\s+([\d.]+|inf)\s+(-?[\d.]+)\s+(\d+)$")


def sta_result(folder):
    """Worst hold slack per clock of a seed's SDF check, and its problems"""
    path, status_path = os.path.join(folder, "sta.txt"), os.path.join(folder, "sta_status")
    if not os.path.exists(path) or not os.path.exists(status_path):
        return {}, ["no setup and hold check (sta.txt or sta_status missing)"]
    holds, problems = {}, []
    lines = read(path).splitlines()
    if not lines or not lines[0].startswith("Setup and hold per clock"):
        return {}, ["sta.txt has no setup and hold table"]
    for line in lines[3:]:
        if not line.strip():
            break
        m = STA_ROW.match(line)
        if not m and STA_EMPTY.match(line):
            holds[line.split()[0]] = None
            continue
        if not m:
            return {}, ["unparsed line in sta.txt: %s" % line]
        clock, setup_failing, hold, hold_failing = m.group(1), int(m.group(5)), float(m.group(7)), int(m.group(8))
        holds[clock] = hold
        if setup_failing:
            problems.append("%d setup endpoints of %s fail in the SDF check" % (setup_failing, clock))
        if hold_failing:
            problems.append("%d hold endpoints of %s fail, worst %.3f ns" % (hold_failing, clock, hold))
    if not any(h is not None for h in holds.values()):
        problems.append("sta.txt has no clock with a checked path")
    status = read(status_path).strip()
    if status != "0":
        problems.append("setup and hold check exited with %s" % status)
    return holds, problems


def seeds(args):
    results, holds = [], []
    for folder in args.folders:
        rows, problems = route_result(os.path.join(folder, "pnr.log"), os.path.join(folder, "report.json"))
        seconds = read(os.path.join(folder, "seconds")).strip() if os.path.exists(os.path.join(folder, "seconds")) else "?"
        problems = problems if rows is not None else [problems]
        hold, sta_problems = sta_result(folder)
        holds.append(hold)
        results.append((folder, rows or [], problems + sta_problems, seconds))
    print("%-12s" % "clock" + "".join("%14s" % os.path.basename(r[0]) for r in results))
    for name in CLOCKS:
        line = "%-12s" % name
        for _, rows, _, _ in results:
            match = [r for r in rows if r[0] == name]
            line += "%14s" % ("%.2f%s" % (match[0][1], "" if match[0][3] else " F") if match else "..")
        print(line)
    print("worst hold slack (ns) from the SDF check, after its margin:")
    for clock in sorted(set().union(*holds)):
        print("%-12s" % clock + "".join("%14s" % ("%.3f" % h[clock] if h.get(clock) is not None else "none" if clock in h else "..") for h in holds))
    print("%-12s" % "seconds" + "".join("%14s" % r[3] for r in results))
    print("%-12s" % "verdict" + "".join("%14s" % ("missed" if r[2] else "met") for r in results))
    for name, aim in MARGIN_AIM.items():
        short = []
        for folder, rows, _, _ in results:
            match = [r for r in rows if r[0] == name]
            if match and match[0][1] < match[0][2] * (1 + aim / 100):
                short.append("%s %.1f%%" % (os.path.basename(folder), 100 * (match[0][1] / match[0][2] - 1)))
        print("%s below its %.0f%% margin aim: %s" % (name, aim, ", ".join(short) or "none"))
    for folder, _, _, _ in results:
        text = read(os.path.join(folder, "pnr.log"))
        for name in MARGIN_AIM:
            path = worst_path(text, name)
            if path:
                print("worst %s path of %s: %s -> %s, %.2f ns logic, %.2f ns routing"
                      % (name, os.path.basename(folder), path[0], path[1], path[2], path[3]))
    passed = [not r[2] for r in results]
    for folder, _, problems, _ in results:
        for p in problems:
            print("pnr_report: %s: %s" % (os.path.basename(folder), p))
    if not passed[0]:
        fail("the committed seed does not meet setup and hold")
    if not any(passed[1:]):
        fail("none of the other seeds meets setup and hold")
    print("pnr_report: committed seed and %d of %d others meet setup and hold" % (sum(passed[1:]), len(passed) - 1))


def unit_of(cell):
    """Instance path of a flattened cell name, down to the lane's units"""
    m = re.match(r"(lanes\[\d\]\.lane\.\w+|lanes\[\d\]\.\w+|[A-Za-z]\w*(\[\d+\])?)", cell)
    return m.group(1) if m else "(top)"


def sets(args):
    """Control sets of the fabric flip-flops: a slice holds two only if they share one"""
    try:
        with open(args.json) as f:
            design = json.load(f)
    except (OSError, ValueError) as error:
        fail("cannot read %s: %s" % (args.json, error))
    module = design.get("modules", {}).get("svm_top")
    if module is None:
        fail("%s has no svm_top module" % args.json)
    count = {}
    owners = {}
    for name, cell in module["cells"].items():
        if cell["type"] != "TRELLIS_FF" or "syn_useioff" in cell.get("attributes", {}):
            continue
        ports = cell["connections"]
        params = cell["parameters"]
        key = tuple(str(ports.get(port)) for port in ("CLK", "CE", "LSR")) + \
            tuple(params.get(param, "") for param in ("CEMUX", "LSRMUX", "SRMODE", "REGSET"))
        count[key] = count.get(key, 0) + 1
        owners.setdefault(key, {})
        unit = re.sub(r"lanes\[\d\]", "lanes[*]", unit_of(name))
        owners[key][unit] = owners[key].get(unit, 0) + 1
    if not count:
        fail("%s has no fabric TRELLIS_FF" % args.json)
    odd = sum(1 for n in count.values() if n % 2)
    by_unit = {}
    for key, n in count.items():
        unit = max(owners[key], key=owners[key].get)
        sets_, ffs = by_unit.get(unit, (0, 0))
        by_unit[unit] = (sets_ + 1, ffs + n)
    print("control sets: %d (%d of odd size) over %d fabric flip-flops" %
          (len(count), odd, sum(count.values())))
    for unit, (n, ffs) in sorted(by_unit.items(), key=lambda item: -item[1][0])[:12]:
        print("  %-28s %5d sets %7d flip-flops" % (unit, n, ffs))
    if args.max and len(count) > args.max:
        fail("%d control sets, above the limit of %d" % (len(count), args.max))


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="mode", required=True)
    p = sub.add_parser("synth")
    p.add_argument("log")
    p = sub.add_parser("pack")
    p.add_argument("log")
    p.add_argument("--lpf", required=True)
    p = sub.add_parser("route")
    p.add_argument("log")
    p.add_argument("--report", default="")
    p = sub.add_parser("place")
    p.add_argument("log")
    p = sub.add_parser("seeds")
    p.add_argument("folders", nargs="+")
    p = sub.add_parser("sets")
    p.add_argument("json")
    p.add_argument("--max", type=int, default=0)
    args = parser.parse_args()
    {"synth": synth, "pack": pack, "route": route, "place": place, "seeds": seeds,
     "sets": sets}[args.mode](args)


if __name__ == "__main__":
    main()
