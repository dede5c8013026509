#!/usr/bin/env python3
"""Clock-crossing check of a routed nextpnr-ecp5 design."""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

# Worst speed-8 figures (ns) from the Trellis timing database, by cell kind.
CLOCK_TO_OUT = {
    "TRELLIS_FF": 0.395,
    "DPRAM": 0.717,
    "DP16KD_NOREG": 4.263,
    "DP16KD_OUTREG": 0.738,
    "MULT18X18D": 0.578,
    "IOLOGIC": 1.018,
}
LOGIC_DELAY = {"F": 0.180, "OFX": 0.306, "FCO": 0.355, "CCU2_F": 0.500, "MULT18X18D": 3.066}

# The SRAM clock and its 180 degree copy come from one PLL, so a path between
# them has the half period between their rising edges.
RELATED_PAIRS = {frozenset(("sram_clk", "sram_clk_ph")): 4.0}

EBR_PORT = re.compile(r"^(?:DI|AD|CS)([AB])\d+$|^(?:CE|OCE|WE|RST)([AB])$")

CLOCK_BUFFERS = {"DCCA", "DCSC", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF"}


def wide_ebr(params):
    """A DP16KD in its 36-bit pseudo dual-port mode."""
    text = str(params.get("DATA_WIDTH_A", "18")).strip()
    width = int(text, 2) if set(text) <= {"0", "1"} and len(text) > 2 else int(text)
    return width == 36


def dump_arcs(path):
    """Run inside nextpnr: write every routed arc with its delay."""
    arcs = {}
    for name, net in ctx.nets:  # noqa: F821
        driver = net.driver
        source = [driver.cell.name, driver.port] if driver.cell is not None else [None, None]
        users = []
        for user in net.users:
            delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))  # noqa: F821
            users.append([user.cell.name, user.port, round(delay, 4)])
        arcs[name] = source + [users]
    with open(path + ".tmp", "w") as handle:
        json.dump(arcs, handle)
    os.replace(path + ".tmp", path)


def device_args(settings):
    size = {"lfe5u_25f": "--25k", "lfe5u_45f": "--45k", "lfe5u_85f": "--85k"}[settings["arch.type"]]
    args = [size, "--package", settings["arch.package"], "--speed", settings["arch.speed"].strip()]
    if int(settings.get("arch.ooc", "0").strip() or "0", 2):
        args.append("--out-of-context")
    return args


def load_arcs(folder, design):
    routed = os.path.join(folder, "routed.json")
    arcs_path = os.path.join(folder, "arcs.json")
    # The run itself writes the arcs when it calls this file as its
    # --post-route script, shortly before it writes routed.json.
    if os.path.exists(arcs_path) and os.path.getmtime(arcs_path) >= os.path.getmtime(routed) - 3600:
        with open(arcs_path) as handle:
            return json.load(handle)

    # Otherwise nextpnr reloads the routed design, which works only for
    # designs without global clocks, because it routes the globals again.
    settings = design["modules"]["top"]["settings"]
    command = ["nextpnr-ecp5"] + device_args(settings) + [
        "--json", routed, "--post-route", os.path.abspath(__file__), "-q",
        "-l", os.path.join(folder, "arcs.log")]
    env = dict(os.environ, CROSSINGS_ARCS=os.path.abspath(arcs_path))
    result = subprocess.run(command, env=env, stdout=subprocess.DEVNULL)
    if result.returncode != 0 or not os.path.exists(arcs_path):
        sys.exit("crossings: nextpnr could not reload %s (exit %d)" % (routed, result.returncode))
    with open(arcs_path) as handle:
        return json.load(handle)


def crossing_instances(sources, top):
    """Instance path -> module, from the RTL elaborated with its hierarchy."""
    script = "read_slang -f %s --top %s --keep-hierarchy; hierarchy -top %s; ls" % (sources, top, top)
    result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("crossings: yosys could not elaborate %s\n%s" % (sources, result.stdout[-2000:]))
    instances = {}
    for line in result.stdout.splitlines():
        match = re.match(r"\s+(\w+)\$%s\.(\S+)$" % re.escape(top), line)
        if match:
            instances[match.group(2)] = match.group(1)
    if not instances:
        sys.exit("crossings: no instances found in the yosys listing")
    return instances


def read_periods(lpf, clocks):
    periods = {}
    if lpf:
        with open(lpf) as handle:
            for line in handle:
                match = re.match(r'\s*FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHz', line)
                if match:
                    periods[match.group(1)] = 1000.0 / float(match.group(2))
    for item in clocks:
        name, mhz = item.split("=")
        periods[name] = 1000.0 / float(mhz)
    return periods


class Design:
    def __init__(self, design, arcs):
        module = design["modules"]["top"]
        self.cells = module["cells"]
        self.arcs = arcs
        self.driver = {}
        self.pin_net = {}
        self.route = {}
        for net, (cell, port, users) in arcs.items():
            if cell is not None:
                self.driver[net] = (cell, port)
                self.pin_net[(cell, port)] = net
            for user_cell, user_port, delay in users:
                self.pin_net[(user_cell, user_port)] = net
                self.route[(user_cell, user_port)] = delay

    def net_of(self, cell, port):
        return self.pin_net.get((cell, port))

    def kind(self, name):
        cell = self.cells[name]
        if cell["type"] == "TRELLIS_COMB":
            return cell["parameters"].get("MODE", "LOGIC").strip()
        return cell["type"]

    def clock_root(self, net):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                break
            cell, port = source
            ctype = self.cells[cell]["type"]
            if ctype in CLOCK_BUFFERS:
                net = self.net_of(cell, "CLKI")
                continue
            if ctype == "TRELLIS_IO":
                return re.sub(r"\$TRELLIS_IO_IN$", "", net)
            return net
        return net


def sequential_pins(design, name):
    """(input pins, output pins, clock net, clock-to-out) of a clocked cell, or None."""
    cell = design.cells[name]
    ctype = cell["type"]
    ports = cell["port_directions"]
    params = cell["parameters"]
    if ctype == "TRELLIS_FF":
        clk = design.net_of(name, "CLK")
        inverted = params.get("CLKMUX", "CLK").strip() == "INV"
        return {"DI", "M", "CE", "LSR"}, {"Q"}, (clk, inverted), CLOCK_TO_OUT["TRELLIS_FF"]
    if ctype == "TRELLIS_COMB" and design.kind(name) == "DPRAM":
        inputs = {p for p in ports if re.match(r"WD\d|WAD\d|WRE$", p)}
        return inputs, {"F"}, (design.net_of(name, "WCK"), False), CLOCK_TO_OUT["DPRAM"]
    if ctype in ("IOLOGIC", "SIOLOGIC"):
        inputs = {p for p in ports if re.match(r"TXDATA\d|TSDATA\d|CE$|LSR$|DI$", p)}
        outputs = {p for p in ports if re.match(r"RXDATA\d|INFF$", p)}
        return inputs, outputs, (design.net_of(name, "CLK"), False), CLOCK_TO_OUT["IOLOGIC"]
    if ctype == "MULT18X18D":
        clocks = {design.net_of(name, p) for p in ("CLK0", "CLK1", "CLK2", "CLK3")} - {None}
        registered = any(v.strip() != "NONE" for k, v in params.items() if k.startswith("REG_") and k.endswith("_CLK"))
        if not clocks or not registered:
            return None
        if len(clocks) > 1:
            sys.exit("crossings: multiplier %s has more than one clock" % name)
        inputs = {p for p in ports if ports[p] == "input" and not p.startswith("CLK")}
        outputs = {p for p in ports if ports[p] == "output"}
        return inputs, outputs, (clocks.pop(), False), CLOCK_TO_OUT["MULT18X18D"]
    return None


def comb_delay(design, name, port):
    kind = design.kind(name)
    if design.cells[name]["type"] == "TRELLIS_RAMW":
        return 0.0
    if design.cells[name]["type"] == "MULT18X18D":
        return LOGIC_DELAY["MULT18X18D"]
    if kind == "CCU2":
        return LOGIC_DELAY["FCO"] if port == "FCO" else LOGIC_DELAY["CCU2_F"]
    return LOGIC_DELAY.get(port, LOGIC_DELAY["OFX"])


# memories written in one clock and read in another, by module and memory name
DUAL_CLOCK_MEMORIES = (("cdc_fifo", r"memory"), ("reorder_ring", r"(g_block|ram)"), ("regbank", r"active"))


def owner(instances, name):
    best = None
    for path, module in instances.items():
        if name.startswith(path + ".") and (best is None or len(path) > len(best[0])):
            best = (path, module)
    return best


def dual_clock_memory(instances, name):
    found = owner(instances, name)
    if found is None:
        return False
    path, module = found
    local = name[len(path) + 1:]
    return any(module == memory_module and re.match(memory, local) for memory_module, memory in DUAL_CLOCK_MEMORIES)


def load_aliases(netlist):
    """Cell name -> every wire name of its output bits, from the synthesized netlist."""
    with open(netlist) as handle:
        data = json.load(handle)
    module = next(m for m in data["modules"].values() if int(m.get("attributes", {}).get("top", "0") or "0", 2))
    names = defaultdict(list)
    for name, wire in module["netnames"].items():
        for bit in wire["bits"]:
            names[bit].append(name)
    aliases = {}
    for name, cell in module["cells"].items():
        if cell["type"] in ("TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4"):
            found = []
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        found.extend(names.get(bit, []))
            aliases[name] = found
    return aliases


def upstream_flops(design, name):
    """Flops that feed the data input of a flop, directly or through one LUT."""
    found = []
    for port in ("DI", "M"):
        source = design.driver.get(design.net_of(name, port))
        if source is None:
            continue
        if design.cells[source[0]]["type"] == "TRELLIS_FF":
            found.append(source[0])
        elif design.cells[source[0]]["type"] == "TRELLIS_COMB":
            for pin in ("A", "B", "C", "D"):
                before = design.driver.get(design.net_of(source[0], pin))
                if before is not None and design.cells[before[0]]["type"] == "TRELLIS_FF":
                    found.append(before[0])
    return found


def classify(instances, aliases, sink_cell, sink_port, sink_net, tag, upstream=()):
    """(class, bounded) of one crossing sink pin, or None if no listed crossing explains it."""
    # Synthesis may rename the last stage of a reset synchronizer after the
    # reset it drives, so that stage is also known by the stage before it.
    if sink_port == "LSR":
        for cell in upstream:
            for register in [cell] + aliases.get(cell, []):
                found = owner(instances, register)
                if found and found[1] == "reset_sync":
                    return "reset synchronizer", False
    for register in [sink_cell, sink_net] + aliases.get(sink_cell, []):
        found = owner(instances, register or "")
        if found is None:
            continue
        path, module = found
        local = register[len(path) + 1:]
        if module == "reset_sync" and sink_port == "LSR":
            return "reset synchronizer", False
        if module == "cdc_sync" and local.startswith("stage[0]") and sink_port in ("DI", "M"):
            if "gray" in path.rsplit(".", 1)[-1]:
                return "Gray pointer", True
            return "synchronizer", True
        if module == "cdc_handshake" and local.startswith("dst_data") and sink_port in ("DI", "M", "CE"):
            return "held data", True
    # Synthesis may keep no name of the receiving register, so held data is
    # also recognized by its source.
    if tag == "held":
        return "held data", True
    if tag == "memory":
        return "dual-clock RAM", True
    return None


def analyse(design, instances, aliases, periods):
    cells = design.cells
    clocked = {}
    crossings = []
    async_inputs = []

    for name in cells:
        pins = sequential_pins(design, name)
        if pins is not None:
            clocked[name] = pins

    def domain_of(clock):
        net, inverted = clock
        root = design.clock_root(net)
        return (root, inverted)

    def source_tag(name):
        for register in [name] + aliases.get(name, []):
            if dual_clock_memory(instances, register):
                return "memory"
            found = owner(instances, register)
            if found and found[1] == "cdc_handshake" and register[len(found[0]) + 1:].startswith("src_hold"):
                return "held"
        return "plain"

    # Clocked sources, pad inputs and PLL lock outputs start the walk. Each
    # arrival carries its source domain and whether it is held data or a
    # dual-clock memory, which can only be told from the source.
    starts = []
    ebrs = [name for name, cell in cells.items() if cell["type"] == "DP16KD"]
    ebr_domains = {}
    memories = []
    for name in ebrs:
        params = cells[name]["parameters"]
        ebr_domains[name] = {}
        for side in "AB":
            ebr_domains[name][side] = domain_of((design.net_of(name, "CLK" + side), False))
        for side in "AB":
            registered = params.get("REGMODE_" + side, "NOREG").strip() == "OUTREG"
            delay = CLOCK_TO_OUT["DP16KD_OUTREG" if registered else "DP16KD_NOREG"]
            # In the 36-bit mode port A writes through DIA and DIB, and port B
            # reads through DOA and DOB.
            clock_side = "B" if wide_ebr(params) else side
            for port in cells[name]["port_directions"]:
                if re.match(r"DO%s\d+$" % side, port):
                    net = design.net_of(name, port)
                    if net is not None and ebr_domains[name][clock_side][0] is not None:
                        starts.append((net, ebr_domains[name][clock_side] + (source_tag(name),), delay, name))
    for name, (inputs, outputs, clock, delay) in clocked.items():
        if clock[0] is None:
            continue
        domain = domain_of(clock)
        for port in outputs:
            net = design.net_of(name, port)
            if net is not None:
                starts.append((net, domain + (source_tag(name),), delay, name))
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO":
            net = design.net_of(name, "O")
            if net is not None:
                starts.append((net, ("pad " + re.sub(r"\$TRELLIS_IO_IN$", "", net), False, "plain"), 0.0, name))
        elif cell["type"] == "EHXPLLL":
            net = design.net_of(name, "LOCK")
            if net is not None:
                starts.append((net, ("lock " + name, False, "plain"), 0.0, name))

    # Arrivals are propagated through the combinational cells in topological
    # order, keeping the worst arrival and its source per clock domain.
    net_arrival = defaultdict(dict)

    def merge(net, domain, delay, source):
        previous = net_arrival[net].get(domain)
        if previous is None or previous[0] < delay:
            net_arrival[net][domain] = (delay, source)

    for net, domain, delay, source in starts:
        merge(net, domain, delay, source)

    # One node per output pin, since the mux of a slice makes its two LUT
    # cells feed each other without a loop between pins.
    nodes = {}
    for name, cell in cells.items():
        ctype = cell["type"]
        logic = ctype in ("TRELLIS_COMB", "TRELLIS_RAMW") or (ctype == "MULT18X18D" and name not in clocked)
        if not logic:
            continue
        inputs = [p for p, d in cell["port_directions"].items() if d == "input" and design.net_of(name, p)]
        for port, direction in cell["port_directions"].items():
            if direction != "output" or design.net_of(name, port) is None:
                continue
            if ctype == "TRELLIS_COMB":
                allowed = {"A", "B", "C", "D", "FCI"}
                if port == "OFX":
                    allowed |= {"M", "F1", "FXA", "FXB"}
                if design.kind(name) == "DPRAM" and port == "F":
                    allowed = {"A", "B", "C", "D"}
                nodes[(name, port)] = [p for p in inputs if p in allowed]
            else:
                nodes[(name, port)] = inputs

    waiting = {}
    readers = defaultdict(list)
    for node, inputs in nodes.items():
        count = 0
        for port in inputs:
            source = design.driver.get(design.net_of(node[0], port))
            if source is not None and source in nodes:
                count += 1
                readers[source].append(node)
        waiting[node] = count
    ready = [node for node, count in waiting.items() if count == 0]
    done = 0
    while ready:
        node = ready.pop()
        done += 1
        name, out_port = node
        out_net = design.net_of(name, out_port)
        cell_delay = comb_delay(design, name, out_port)
        for port in nodes[node]:
            net = design.net_of(name, port)
            route = design.route.get((name, port), 0.0)
            for domain, (delay, source) in list(net_arrival.get(net, {}).items()):
                merge(out_net, domain, delay + route + cell_delay, source)
        for reader in readers[node]:
            waiting[reader] -= 1
            if waiting[reader] == 0:
                ready.append(reader)
    if done != len(nodes):
        sys.exit("crossings: %d combinational pins sit in a loop" % (len(nodes) - done))

    arrivals = {}
    for name, (inputs, _, clock, _) in clocked.items():
        for port in inputs:
            net = design.net_of(name, port)
            if net is None or net not in net_arrival:
                continue
            route = design.route.get((name, port), 0.0)
            arrivals[(name, port)] = {domain: (delay + route, source)
                                      for domain, (delay, source) in net_arrival[net].items()}

    # EBR pins belong to the port of their name
    for name in ebrs:
        cell = cells[name]
        for port, direction in cell["port_directions"].items():
            match = EBR_PORT.match(port)
            if direction != "input" or match is None:
                continue
            letter = match.group(1) or match.group(2)
            if wide_ebr(cell["parameters"]) and port.startswith("DI"):
                letter = "A"
            side = ebr_domains[name][letter]
            route = design.route.get((name, port), 0.0)
            for domain, (delay, source) in net_arrival.get(design.net_of(name, port), {}).items():
                delay += route
                if domain[0] != side[0]:
                    record = dict(source_domain=domain, sink_domain=side, sink=name, port=port,
                                  source=source, delay=delay, kind=None)
                    (async_inputs if domain[0].startswith(("pad ", "lock ")) else crossings).append(record)
        # a ROM or single-port memory leaves one port without a clock
        clocks = (ebr_domains[name]["A"][0], ebr_domains[name]["B"][0])
        if None not in clocks and clocks[0] != clocks[1]:
            memories.append((name, ebr_domains[name]["A"], ebr_domains[name]["B"]))

    for (name, port), entry in arrivals.items():
        inputs, outputs, clock, _ = clocked[name]
        sink_domain = domain_of(clock)
        for domain, (delay, source) in entry.items():
            if domain[0] == sink_domain[0]:
                continue
            record = dict(source_domain=domain, sink_domain=sink_domain, sink=name, port=port,
                          source=source, delay=delay, kind=None)
            if domain[0].startswith(("pad ", "lock ")):
                async_inputs.append(record)
            else:
                crossings.append(record)

    # classification and bounds
    for record in crossings + async_inputs:
        sink_net = None
        for port in ("Q", "F"):
            sink_net = design.net_of(record["sink"], port) or sink_net
        if cells[record["sink"]]["type"] in ("IOLOGIC", "SIOLOGIC") and record["port"] == "DI":
            record["kind"], bounded = "pad input register", False
        else:
            pair = frozenset((record["source_domain"][0], record["sink_domain"][0]))
            upstream = upstream_flops(design, record["sink"]) if record["port"] == "LSR" else ()
            found = classify(instances, aliases, record["sink"], record["port"], sink_net, record["source_domain"][2],
                             upstream)
            if pair in RELATED_PAIRS:
                record["kind"], bounded = "related clocks", True
            elif found is None:
                record["kind"], bounded = None, False
            else:
                record["kind"], bounded = found
        record["bound"] = None
        if bounded and record["delay"] is not None and not record["source_domain"][0].startswith(("pad ", "lock ")):
            pair = frozenset((record["source_domain"][0], record["sink_domain"][0]))
            if pair in RELATED_PAIRS:
                record["bound"] = RELATED_PAIRS[pair]
            else:
                source_period = periods.get(record["source_domain"][0])
                sink_period = periods.get(record["sink_domain"][0])
                if source_period is None or sink_period is None:
                    record["kind"] = "no clock period for " + (record["source_domain"][0] if source_period is None
                                                               else record["sink_domain"][0])
                    record["failed"] = True
                    continue
                record["bound"] = min(source_period, sink_period)
        record["failed"] = record["kind"] is None or (
            record["bound"] is not None and record["delay"] > record["bound"])
    # an EBR with two clocks is a crossing of its own
    for name, side_a, side_b in memories:
        listed = any(dual_clock_memory(instances, alias) for alias in [name] + aliases.get(name, []))
        crossings.append(dict(source_domain=side_a, sink_domain=side_b, sink=name, port="CLKA/CLKB", source=name,
                              delay=None, bound=None, kind="dual-clock RAM" if listed else None, failed=not listed))
    return crossings, async_inputs


def name_domain(domain):
    # a register whose clock pin has no net is reported, never skipped
    return (domain[0] or "no clock net") + (" (falling)" if domain[1] else "")


def report(crossings, async_inputs, nextpnr_pairs, out):
    lines = []
    groups = defaultdict(list)
    for record in crossings:
        groups[(name_domain(record["source_domain"]), name_domain(record["sink_domain"]), record["kind"] or "UNLISTED")].append(record)

    lines.append("%-24s %-24s %-20s %6s %9s %9s  %s" % ("source", "sink", "class", "pins", "worst ns", "bound ns", "result"))
    for key in sorted(groups):
        records = groups[key]
        delays = [r["delay"] for r in records if r["delay"] is not None]
        worst = max(delays) if delays else None
        bounds = [r["bound"] for r in records if r["bound"] is not None]
        failed = any(r["failed"] for r in records)
        lines.append("%-24s %-24s %-20s %6d %9s %9s  %s" % (
            key[0], key[1], key[2], len(records), "%.2f" % worst if worst is not None else "-",
            "%.2f" % min(bounds) if bounds else "-", "FAIL" if failed else "ok"))

    pads = defaultdict(list)
    for record in async_inputs:
        pads[(name_domain(record["source_domain"]), name_domain(record["sink_domain"]), record["kind"] or "UNLISTED")].append(record)
    if pads:
        lines.append("")
        lines.append("asynchronous inputs")
        for key in sorted(pads):
            records = pads[key]
            failed = any(r["failed"] for r in records)
            worst = max(r["delay"] for r in records)
            lines.append("%-24s %-24s %-20s %6d %9.2f %9s  %s" % (key[0], key[1], key[2], len(records), worst, "-",
                                                             "FAIL" if failed else "ok"))

    if nextpnr_pairs:
        lines.append("")
        lines.append("nextpnr cross-domain paths (worst per pair)")
        for (source, sink), delay in sorted(nextpnr_pairs.items()):
            lines.append("  %s -> %s: %.2f ns" % (source, sink, delay))

    failures = [r for r in crossings + async_inputs if r["failed"]]
    if failures:
        lines.append("")
        lines.append("failing pins")
        for record in sorted(failures, key=lambda r: (r["sink"], r["port"]))[:200]:
            lines.append("  %s.%s <- %s (%s -> %s) %s%s" % (
                record["sink"], record["port"], record["source"], name_domain(record["source_domain"]),
                name_domain(record["sink_domain"]), record["kind"] or "not through a listed synchronizer",
                "" if record["delay"] is None or record["bound"] is None else
                ", %.2f ns over %.2f ns" % (record["delay"], record["bound"])))
        if len(failures) > 200:
            lines.append("  ... %d more" % (len(failures) - 200))
    lines.append("")
    lines.append("crossings: %d pins in %d groups, %d asynchronous input pins, %d failed" % (
        len(crossings), len(groups), len(async_inputs), len(failures)))
    text = "\n".join(lines) + "\n"
    if out:
        with open(out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return not failures


# Pad buffer delays (ns) of the speed-8 Trellis timing database: pad to
# fabric, fabric to pad and enable to pad, each (fastest, slowest).
PAD_BUFFER = {
    "LVCMOS18": ((1.145, 1.237), (1.441, 1.734), (1.750, 2.027)),
    "LVCMOS33": ((0.921, 0.970), (1.819, 2.193), (2.113, 2.542)),
}
PAD_REGISTER = {
    # kind: (clock to output, setup, hold)
    "input register": (0.364, 0.317, 0.258),
    "DDR input": (0.281, 0.305, 0.197),
    "output register": (1.018, 0.0, 0.0),
    "DDR output": (0.743, 0.0, 0.0),
    "enable register": (0.763, 0.0, 0.0),
}


def clock_insertion(design, net, io_types):
    """Routed delay from the clock's source pin to the end of net, per user pin."""
    delay = 0.0
    source = design.driver.get(net)
    while source is not None and design.cells[source[0]]["type"] in CLOCK_BUFFERS:
        upstream = design.net_of(source[0], "CLKI")
        delay += design.route.get((source[0], "CLKI"), 0.0)
        source = design.driver.get(upstream)
    if source is not None and design.cells[source[0]]["type"] == "TRELLIS_IO":
        delay += PAD_BUFFER[io_types[source[0]]][0][1]
    return delay


def pad_report(design, out):
    """Pad register timing of every registered port, from the routed clock delays."""
    io_types = {}
    for name, cell in design.cells.items():
        if cell["type"] == "TRELLIS_IO":
            io_types[name] = cell["attributes"].get("IO_TYPE", cell["parameters"].get("IO_TYPE", "LVCMOS33"))
    rows = []
    for name, cell in sorted(design.cells.items()):
        if cell["type"] not in ("IOLOGIC", "SIOLOGIC"):
            continue
        port = name.replace("$tr_io$IOL", "")
        pad = name.replace("$IOL", "")
        io_type = io_types.get(pad, "LVCMOS33")
        clock_net = design.net_of(name, "CLK")
        clock = clock_insertion(design, clock_net, io_types) + design.route.get((name, "CLK"), 0.0)
        root = design.clock_root(clock_net)
        connected = {p for p in cell["port_directions"] if design.net_of(name, p)}
        pad_in, pad_out, pad_enable = PAD_BUFFER[io_type]
        if "RXDATA1" in connected or "INFF" in connected:
            kind = "DDR input" if "RXDATA1" in connected else "input register"
            _, setup, hold = PAD_REGISTER[kind]
            data = pad_in[1] + design.route.get((name, "DI"), 0.0)
            rows.append((port, root, kind, clock, data + setup - clock, clock + hold - pad_in[0]))
        if "TXDATA0" in connected:
            kind = "DDR output" if "TXDATA1" in connected else "output register"
            rows.append((port, root, kind, clock, clock + PAD_REGISTER[kind][0] + pad_out[1], None))
        if "TSDATA0" in connected:
            kind = "enable register"
            rows.append((port, root, kind, clock, clock + PAD_REGISTER[kind][0] + pad_enable[1], None))
    lines = ["%-22s %-14s %-16s %8s %9s %9s" % ("port", "clock", "register", "clock ns", "setup ns", "hold ns")]
    for port, root, kind, clock, first, second in rows:
        if second is None:
            lines.append("%-22s %-14s %-16s %8.2f %9s %9s   clock to pad %.2f ns" % (port, root, kind, clock, "", "", first))
        else:
            lines.append("%-22s %-14s %-16s %8.2f %9.2f %9.2f" % (port, root, kind, clock, first, second))
    text = "\n".join(lines) + "\n"
    with open(out, "w") as handle:
        handle.write(text)
    print("crossings: pad timing of %d registers in %s" % (len(rows), out))


def nextpnr_cross_paths(report_path):
    pairs = {}
    if not report_path or not os.path.exists(report_path):
        return pairs
    with open(report_path) as handle:
        data = json.load(handle)
    for path in data.get("critical_paths", []):
        if path["from"] != path["to"]:
            delay = sum(step["delay"] for step in path["path"])
            key = (path["from"], path["to"])
            pairs[key] = max(pairs.get(key, 0.0), delay)
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="routed result folder with routed.json (and report.json)")
    parser.add_argument("--sources", help="source list of the synthesis, to find the crossing instances")
    parser.add_argument("--top", default="svm_top")
    parser.add_argument("--netlist", required=True, help="synthesized netlist that was placed and routed")
    parser.add_argument("--lpf", help="constraints file with FREQUENCY lines")
    parser.add_argument("--clock", action="append", default=[], help="net=MHz")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--pads", help="also write the pad register timing to this file")
    args = parser.parse_args()

    routed = os.path.join(args.folder, "routed.json")
    if not os.path.exists(routed):
        sys.exit("crossings: %s is missing; the place-and-route run must write it (--write)" % routed)
    with open(routed) as handle:
        design_json = json.load(handle)
    arcs = load_arcs(args.folder, design_json)
    design = Design(design_json, arcs)
    if not args.sources:
        sys.exit("crossings: --sources is needed to find the crossing instances")
    instances = crossing_instances(args.sources, args.top)
    periods = read_periods(args.lpf, args.clock)
    if args.pads:
        pad_report(design, args.pads)
    aliases = load_aliases(args.netlist)
    crossings, async_inputs = analyse(design, instances, aliases, periods)
    if not crossings:
        print("crossings: no clock crossing found, which a design with more than one clock cannot have")
    passed = report(crossings, async_inputs, nextpnr_cross_paths(os.path.join(args.folder, "report.json")), args.out)
    sys.exit(0 if passed and crossings else 1)


if "ctx" in globals():
    dump_arcs(os.environ["CROSSINGS_ARCS"])
elif __name__ == "__main__":
    main()
