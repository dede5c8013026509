#!/usr/bin/env python3
"""Setup and hold check of a routed nextpnr-ecp5 design from its SDF."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

# Clocks come from the global buffers, and nextpnr's timer, like this check,
# takes them as ideal. HOLD_MARGIN stands in for the clock skew that neither
# models, and it is a project margin rather than a data-sheet figure.
HOLD_MARGIN = 0.10

# Clock pins of the sequential cells, and their clock-to-out where the SDF has
# no arc for it (distributed RAM read after a write, Trellis speed-8 worst).
CLOCK_PINS = {"CLK", "CLKA", "CLKB", "WCK", "CLK0", "CLK1", "CLK2", "CLK3", "SCLK", "ECLK"}
DPRAM_CLOCK_TO_OUT = 0.717

CLOCK_BUFFERS = {"DCCA", "DCSC", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF"}

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()"\\])+')


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(text):
    """inst/pin with escaped characters in the instance name."""
    index = len(text) - 1
    while index >= 0:
        if text[index] == "/" and (index == 0 or text[index - 1] != "\\"):
            return unescape(text[:index]), text[index + 1:]
        index -= 1
    sys.exit("sta: SDF pin without a cell: %s" % text)


def triple(token):
    """(min, max) in ns of an SDF triple such as (329:362:395), from its tokens."""
    values = [float(v) for v in token.split(":")]
    return values[0] / 1000.0, values[-1] / 1000.0


def parse_sdf(path):
    """IOPATH arcs, INTERCONNECT arcs and SETUPHOLD checks of an SDF file."""
    with open(path) as handle:
        text = handle.read()
    if "(TIMESCALE 1ps)" not in text:
        sys.exit("sta: %s does not use TIMESCALE 1ps" % path)
    tokens = TOKEN.findall(text)
    iopaths, wires, checks = [], [], []
    instance = None
    celltype = None
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token != "(":
            position += 1
            continue
        keyword = tokens[position + 1]
        if keyword == "CELLTYPE":
            celltype = tokens[position + 2].strip('"')
            position += 4
        elif keyword == "INSTANCE":
            if tokens[position + 2] == ")":
                instance = ""
                position += 3
            else:
                instance = unescape(tokens[position + 2])
                position += 4
        elif keyword == "IOPATH":
            source, sink = tokens[position + 2], tokens[position + 3]
            rise = triple(tokens[position + 5])
            fall = triple(tokens[position + 8])
            iopaths.append((instance, celltype, source, sink, min(rise[0], fall[0]), max(rise[1], fall[1])))
            position += 10
        elif keyword == "INTERCONNECT":
            source, sink = split_pin(tokens[position + 2]), split_pin(tokens[position + 3])
            rise = triple(tokens[position + 5])
            fall = triple(tokens[position + 8])
            wires.append((source, sink, min(rise[0], fall[0]), max(rise[1], fall[1])))
            position += 10
        elif keyword == "SETUPHOLD":
            # (SETUPHOLD (posedge DI) (posedge CLK) (s:s:s) (h:h:h))
            data = tokens[position + 4]
            clock_edge, clock = tokens[position + 7], tokens[position + 8]
            setup = triple(tokens[position + 11])[1]
            hold = triple(tokens[position + 14])[1]
            checks.append((instance, data, clock, clock_edge, setup, hold))
            position += 16
        else:
            position += 2
    if not iopaths or not wires:
        sys.exit("sta: %s holds no IOPATH or INTERCONNECT arcs" % path)
    return iopaths, wires, checks


class Netlist:
    """Cells, their pin nets and net drivers, from nextpnr's routed JSON."""

    def __init__(self, path):
        with open(path) as handle:
            design = json.load(handle)
        module = design["modules"]["top"]
        self.cells = module["cells"]
        names = {}
        for name, info in module["netnames"].items():
            for bit in info["bits"]:
                if isinstance(bit, int):
                    current = names.get(bit)
                    if current is None or (name.startswith("$glbnet$") and not current.startswith("$glbnet$")):
                        names[bit] = name
        self.net_name = names
        self.driver = {}
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (cell_name, port)

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port)
        if not bits or not isinstance(bits[0], int):
            return None
        return bits[0]

    def clock_name(self, cell, port):
        """Name of the clock that reaches a clock pin, through the clock buffers."""
        bit = self.bit(cell, port)
        seen = set()
        while bit is not None and bit not in seen:
            seen.add(bit)
            name = self.net_name.get(bit, "bit%d" % bit)
            if name.startswith("$glbnet$"):
                return name
            source = self.driver.get(bit)
            if source is None:
                return name
            source_cell, _ = source
            if self.cells[source_cell]["type"] in CLOCK_BUFFERS:
                bit = self.bit(source_cell, "CLKI")
                continue
            return name
        return None

    def inverted(self, cell):
        return self.cells[cell].get("parameters", {}).get("CLKMUX", "CLK").strip() == "INV"


def base_clock(name):
    return re.sub(r"\$TRELLIS_IO_IN$", "", re.sub(r"^\$glbnet\$", "", name))


def read_clocks(report_path, lpf_path, related, overrides):
    """Period (ns) of every constrained clock, by its base name."""
    periods = {}
    for item in overrides:
        name, mhz = item.split("=")
        periods[name] = 1000.0 / float(mhz)
    if report_path and os.path.exists(report_path):
        with open(report_path) as handle:
            report = json.load(handle)
        for name, figures in report.get("fmax", {}).items():
            periods.setdefault(base_clock(name), 1000.0 / float(figures["constraint"]))
    if lpf_path:
        with open(lpf_path) as handle:
            for line in handle:
                match = re.match(r'\s*FREQUENCY\s+(?:NET|PORT)\s+"([^"]+)"\s+([\d.]+)\s*MHZ', line, re.I)
                if match:
                    periods.setdefault(match.group(1), 1000.0 / float(match.group(2)))
    # a related clock runs at the period of its reference, shifted
    for name, (reference, _) in related.items():
        if reference in periods:
            periods.setdefault(name, periods[reference])
    if not periods:
        sys.exit("sta: no clock period found in %s or %s" % (report_path, lpf_path))
    return periods


def analyse(netlist, iopaths, wires, checks, periods, related):
    # node numbering
    index = {}

    def node(cell, pin):
        key = (cell, pin)
        number = index.get(key)
        if number is None:
            number = len(index)
            index[key] = number
        return number

    edges = defaultdict(list)
    indegree = defaultdict(int)
    launches = []
    unknown = set()

    # A clock domain is (base clock, offset in ns from the reference edge).
    def domain(cell, pin, edge):
        name = netlist.clock_name(cell, pin)
        if name is None:
            return None
        base = base_clock(name)
        offset = 0.0
        if base in related:
            base, offset = related[base]
        if base not in periods:
            unknown.add(base)
            return None
        if edge == "negedge":
            offset += periods[base] / 2.0
        return base, offset % periods[base]

    for cell, celltype, source, sink, low, high in iopaths:
        if cell not in netlist.cells:
            sys.exit("sta: SDF cell %s is not in the routed netlist" % cell)
        if source in CLOCK_PINS:
            edge = "negedge" if celltype == "TRELLIS_FF" and netlist.inverted(cell) else "posedge"
            clock = domain(cell, source, edge)
            if clock is not None:
                launches.append((node(cell, sink), clock, low, high))
            continue
        tail, head = node(cell, source), node(cell, sink)
        edges[tail].append((head, low, high))
        indegree[head] += 1
    for name, cell in netlist.cells.items():
        if cell["type"] == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE", "").strip() == "DPRAM":
            clock = domain(name, "WCK", "posedge")
            if clock is not None:
                launches.append((node(name, "F"), clock, DPRAM_CLOCK_TO_OUT, DPRAM_CLOCK_TO_OUT))
    for (source_cell, source_pin), (sink_cell, sink_pin), low, high in wires:
        tail, head = node(source_cell, source_pin), node(sink_cell, sink_pin)
        edges[tail].append((head, low, high))
        indegree[head] += 1

    # endpoints by node
    endpoints = defaultdict(list)
    for cell, data, clock_pin, clock_edge, setup, hold in checks:
        if clock_pin not in CLOCK_PINS or netlist.bit(cell, clock_pin) is None:
            continue
        if netlist.bit(cell, data) is None:
            continue
        edge = clock_edge
        if netlist.cells[cell]["type"] == "TRELLIS_FF" and netlist.inverted(cell):
            edge = "negedge" if clock_edge == "posedge" else "posedge"
        clock = domain(cell, clock_pin, edge)
        if clock is None:
            continue
        endpoints[node(cell, data)].append((clock, setup, hold))

    # topological order of the combinational graph
    size = len(index)
    order = [n for n in range(size) if indegree[n] == 0]
    remaining = dict(indegree)
    position = 0
    while position < len(order):
        for head, _, _ in edges[order[position]]:
            remaining[head] -= 1
            if remaining[head] == 0:
                order.append(head)
        position += 1
    if len(order) != size:
        sys.exit("sta: the combinational graph has a loop through %d pins" % (size - len(order)))

    names = [None] * size
    for key, number in index.items():
        names[number] = key

    launch_domains = sorted({clock for _, clock, _, _ in launches})
    results = {}
    for launch in launch_domains:
        late = [None] * size
        early = [None] * size
        previous = [-1] * size
        for number, clock, low, high in launches:
            if clock == launch:
                late[number] = high if late[number] is None else max(late[number], high)
                early[number] = low if early[number] is None else min(early[number], low)
        for tail in order:
            if late[tail] is None:
                continue
            for head, low, high in edges[tail]:
                arrival = late[tail] + high
                if late[head] is None or arrival > late[head]:
                    late[head] = arrival
                    previous[head] = tail
                arrival = early[tail] + low
                if early[head] is None or arrival < early[head]:
                    early[head] = arrival
        base, launch_offset = launch
        period = periods[base]
        for number, checks_here in endpoints.items():
            if late[number] is None:
                continue
            for (capture_base, capture_offset), setup, hold in checks_here:
                if capture_base != base:
                    continue
                # next capture edge after the launch edge, and the one before it for hold
                setup_edge = (capture_offset - launch_offset) % period
                if setup_edge == 0.0:
                    setup_edge = period
                hold_edge = setup_edge - period
                setup_slack = setup_edge - setup - late[number]
                hold_slack = early[number] - hold_edge - hold - HOLD_MARGIN
                path = []
                step = number if setup_slack < 0 else -1
                while step >= 0:
                    path.append(step)
                    step = previous[step]
                path.reverse()
                key = (base, number)
                row = results.get(key)
                if row is None:
                    row = results[key] = {"clock": base, "endpoint": names[number], "setup_slack": setup_slack,
                                          "hold_slack": hold_slack, "path": []}
                row["hold_slack"] = min(row["hold_slack"], hold_slack)
                if setup_slack <= row["setup_slack"]:
                    row["setup_slack"] = setup_slack
                    row["path"] = [(names[p], late[p]) for p in path] or [(names[number], late[number])]
    return list(results.values()), unknown, len(launches), sum(len(v) for v in endpoints.values())


def unit_of(cell):
    parts = cell.split(".")
    keep = []
    for part in parts[:4]:
        if "$" in part or "_TRELLIS_" in part or "_LUT4_" in part or "_CCU2C_" in part:
            break
        keep.append(part)
    return ".".join(keep[:3]) or cell.split("_")[0]


def report(results, unknown, launches, endpoints, periods, out, paths_shown):
    by_clock = defaultdict(list)
    for row in results:
        by_clock[row["clock"]].append(row)
    lines = ["Setup and hold per clock (delays from the SDF, estimated where a net is not routed; ideal clocks; hold margin %.2f ns)" % HOLD_MARGIN,
             "", "%-22s %8s %9s %9s %8s %9s %8s %8s" % (
                 "clock", "period", "endpoints", "setup ns", "failing", "Fmax MHz", "hold ns", "failing")]
    passed = True
    for clock in sorted(periods):
        rows = by_clock.get(clock, [])
        if not rows:
            lines.append("%-22s %8.3f %9s %9s %8s %9s %8s %8s" % (clock, periods[clock], 0, "-", "-", "-", "-", "-"))
            continue
        worst_setup = min(r["setup_slack"] for r in rows)
        worst_hold = min(r["hold_slack"] for r in rows)
        setup_fail = sum(1 for r in rows if r["setup_slack"] < 0)
        hold_fail = sum(1 for r in rows if r["hold_slack"] < 0)
        fmax = 1000.0 / (periods[clock] - worst_setup) if periods[clock] - worst_setup > 0 else float("inf")
        passed = passed and setup_fail == 0 and hold_fail == 0
        lines.append("%-22s %8.3f %9d %9.3f %8d %9.2f %8.3f %8d" % (
            clock, periods[clock], len(rows), worst_setup, setup_fail, fmax, worst_hold, hold_fail))
    lines.append("")
    lines.append("launch points %d, checked endpoints %d" % (launches, endpoints))
    if unknown:
        passed = False
        lines.append("clocks without a period (their paths are not checked): " + ", ".join(sorted(unknown)))

    # failing setup endpoints grouped by source and destination unit
    groups = defaultdict(lambda: [0, 0.0, None])
    for row in results:
        if row["setup_slack"] < 0:
            key = (row["clock"], unit_of(row["path"][0][0][0]), unit_of(row["endpoint"][0]))
            group = groups[key]
            group[0] += 1
            if group[2] is None or row["setup_slack"] < group[1]:
                group[1] = row["setup_slack"]
                group[2] = row
    if groups:
        lines += ["", "Failing setup endpoints by source and destination unit", "",
                  "%-10s %6s %8s  %-34s %-34s" % ("clock", "count", "worst", "from", "to")]
        for (clock, source, sink), (count, worst, _) in sorted(groups.items(), key=lambda item: item[1][1]):
            lines.append("%-10s %6d %8.3f  %-34s %-34s" % (clock, count, worst, source[:34], sink[:34]))
    worst = sorted((r for r in results if r["setup_slack"] < 0), key=lambda r: r["setup_slack"])
    shown = set()
    for row in worst:
        key = (row["clock"], unit_of(row["path"][0][0][0]), unit_of(row["endpoint"][0]))
        if key in shown or len(shown) >= paths_shown:
            continue
        shown.add(key)
        lines += ["", "Path %s -> %s, clock %s, setup slack %.3f ns" % (key[1], key[2], row["clock"], row["setup_slack"])]
        for (cell, pin), arrival in row["path"]:
            lines.append("  %8.3f  %s/%s" % (arrival, cell[:110], pin))
    holds = sorted((r for r in results if r["hold_slack"] < 0), key=lambda r: r["hold_slack"])
    for row in holds[:paths_shown]:
        lines.append("hold %s %.3f ns at %s/%s" % (row["clock"], row["hold_slack"], row["endpoint"][0], row["endpoint"][1]))
    text = "\n".join(lines) + "\n"
    if out:
        with open(out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return passed


def compare(results, periods, log_path):
    """The worst setup slack of each clock must give nextpnr's own Fmax."""
    final = {}
    with open(log_path) as handle:
        for line in handle:
            match = re.search(r"Max frequency for clock +'([^']+)': ([\d.]+) MHz", line)
            if match:
                final[base_clock(match.group(1))] = float(match.group(2))
    if not final:
        print("sta: no Fmax line in %s" % log_path)
        return False
    agreed = True
    for clock, fmax in sorted(final.items()):
        slacks = [r["setup_slack"] for r in results if r["clock"] == clock]
        if not slacks:
            print("sta: clock %s of the nextpnr log has no checked path here" % clock)
            agreed = False
            continue
        ours = 1000.0 / (periods[clock] - min(slacks))
        match = abs(ours - fmax) <= 0.005 * fmax
        agreed = agreed and match
        print("sta: %s Fmax %.2f MHz, nextpnr %.2f MHz, %s" % (clock, ours, fmax, "agree" if match else "DIFFER"))
    return agreed


def main():
    global HOLD_MARGIN
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--routed", required=True, help="routed JSON written by nextpnr --write")
    parser.add_argument("--report", help="nextpnr --report JSON, for the clock constraints")
    parser.add_argument("--lpf", help="constraints file with FREQUENCY lines")
    parser.add_argument("--clock", action="append", default=[], help="name=MHz, overrides the report")
    parser.add_argument("--related", action="append", default=[],
                        help="clock=reference:offset_ns for a clock that is a shifted copy of another")
    parser.add_argument("--paths", type=int, default=12, help="worst paths to print, one per unit pair")
    parser.add_argument("--hold-margin", type=float, default=HOLD_MARGIN, help="ns added to every hold time")
    parser.add_argument("--compare-log", help="nextpnr log whose final Fmax per clock must agree within 0.5%%")
    parser.add_argument("--out")
    args = parser.parse_args()

    for path in (args.sdf, args.routed):
        if not os.path.exists(path):
            sys.exit("sta: %s is missing" % path)
    HOLD_MARGIN = args.hold_margin
    related = {}
    for item in args.related:
        name, rest = item.split("=")
        reference, offset = rest.split(":")
        related[name] = (reference, float(offset))
    iopaths, wires, checks = parse_sdf(args.sdf)
    netlist = Netlist(args.routed)
    periods = read_clocks(args.report, args.lpf, related, args.clock)
    for name in related:
        periods.pop(name, None)
    results, unknown, launches, endpoints = analyse(netlist, iopaths, wires, checks, periods, related)
    if not results:
        sys.exit("sta: no timed path found")
    passed = report(results, unknown, launches, endpoints, periods, args.out, args.paths)
    if args.compare_log:
        passed = compare(results, periods, args.compare_log) and passed
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
