#!/usr/bin/env python3
"""Timing budgets of the external interfaces from a routed nextpnr-ecp5 run."""

import argparse
import json
import math
import os
import re
import sys

TRELLIS_TIMING = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"

# Figures of the parts around the FPGA and of the board. None of them is
# measured, and each stands for the kind of part named in its group.
ASSUMED = {
    "cam_before": (6.0, "camera", "data and syncs valid before PCLK rises, at the deserializer pins"),
    "cam_after": (6.0, "camera", "data and syncs valid after PCLK rises, at the deserializer pins"),
    "cam_skew": (0.3, "camera", "board skew, PCLK against data and syncs"),
    "clock_tree": (1.5, "fpga", "primary clock network from the DCC to a pad register, at most "
                   "(nextpnr counts it as zero)"),
    "sram_tco": (3.0, "sram", "SRAM clock to output, tCO"),
    "sram_ts": (1.4, "sram", "SRAM setup of address, control and data, tS"),
    "sram_th": (0.4, "sram", "SRAM hold of address, control and data, tH"),
    "sram_tdoh": (1.5, "sram", "SRAM output hold after its clock, tDOH"),
    "sram_tclz": (1.5, "sram", "SRAM clock to low impedance, tCLZ (taken as tDOH)"),
    "sram_tchz": (3.0, "sram", "SRAM clock to high impedance, tCHZ (taken as tCO)"),
    "sram_trace": (0.5, "sram", "board trace tb, each way, clock and data of equal length"),
    "sram_u": (0.5, "sram", "uncertainty U: PLL jitter, phase error between the two PLL outputs, "
               "clock network skew between pads, trace mismatch"),
    "tx_setup": (1.0, "video", "transmitter setup tSU to its clock"),
    "tx_hold": (0.8, "video", "transmitter hold tH after its clock"),
    "video_skew": (0.3, "video", "board skew, clock against data"),
    "video_u": (0.5, "video", "uncertainty U: pix_clk jitter and duty-cycle error, clock network "
                "skew between pads"),
    "trigger_min": (100.0, "trigger", "shortest trigger pulse the deserializer takes"),
    "trigger_distortion": (1.0, "trigger", "pulse-width distortion of pad and board"),
    "spi_skew": (10.0, "spi", "master, MOSI and CS# change against its own SCK edges"),
    "spi_board_skew": (1.0, "spi", "board skew, SCK against MOSI and CS#"),
    "spi_setup": (10.0, "spi", "master setup on MISO"),
    "spi_hold": (5.0, "spi", "master hold on MISO"),
    "spi_trace": (1.0, "spi", "board trace, each way"),
}

GROUPS = {
    "camera": "They stand for a 1.8 V parallel-output video deserializer that launches its data on the "
              "rising edge of PCLK, and for the board between it and the FPGA.",
    "fpga": "They stand for the primary clock network of the LFE5U-85F, which neither nextpnr nor the "
            "Trellis database times.",
    "sram": "They stand for a 2M x 36 pipelined NoBL synchronous SRAM at 3.3 V, rated for 125 MHz or more, "
            "and for the board between it and the FPGA.",
    "video": "They stand for a 3.3 V parallel RGB display transmitter that latches its inputs on the rising "
             "edge of its clock, and for the board between it and the FPGA.",
    "trigger": "They stand for the trigger input of a camera deserializer and its board trace.",
    "spi": "They stand for a microcontroller SPI master in mode 0 at no more than reg_clk/6, and for the "
           "board between it and the FPGA.",
}

# SPI cycle counts of rtl/spi_slave.sv, in reg_clk cycles. A pin edge is
# taken by the first synchronizer flop at edge t1, a shift changes MISO at
# t1 + 2, the first bit of a read data word is loaded at t1 + 3, and a rising
# CS# releases MISO at t1 + 2. The master's SCK high and low times are each
# at least 3 cycles (interface description, section "SPI register port").
SPI_SHIFT = 2
SPI_LOAD = 3
SPI_RELEASE = 2
SPI_HALF = 3

# reset value of TRIGGER_WIDTH, in pixel clocks
TRIGGER_WIDTH = 64

# Ports by interface, with the pad registers each must have. Every located
# port must belong to one of these or be listed as unregistered.
REGISTERED = [
    (r"cam_(d|hsync|vsync)\[\d+\]", {"input register"}),
    (r"cam_trigger\[\d+\]", {"output register"}),
    (r"sram_[ab]_(addr\[\d+\]|ce_n|we_n|adv_ld_n)", {"output register"}),
    (r"sram_[ab]_clk", {"DDR output"}),
    (r"sram_[ab]_dq\[\d+\]", {"DDR input", "DDR output", "enable register"}),
    (r"vid_([rgb]\[\d+\]|de|hsync|vsync)", {"output register"}),
    (r"vid_clk", {"DDR output"}),
]
UNREGISTERED = r"clk25|clk27|cam_pclk\[\d+\]|reset_n|spi_(sck|cs_n|mosi|miso)|irq_n|led\[\d+\]"
SPI_INPUTS = ("spi_sck", "spi_cs_n", "spi_mosi")

MODES = {
    "input register": ("IOLOGIC:MODE=IREG", "INFF"),
    "DDR input": ("IOLOGIC:MODE=IDDRX1F", "RXDATA0"),
    "output register": ("IOLOGIC:MODE=OREG", "IOLDO"),
    "DDR output": ("IOLOGIC:MODE=ODDRX1F", "IOLDO"),
    "enable register": ("IOLOGIC:MODE=TSREG", "IOLTO"),
}

HEADER = re.compile(r"^port\s+clock\s+register\s+clock ns\s+setup ns\s+hold ns\s*$")
KINDS = "|".join(re.escape(kind) for kind in MODES)
NAME = r"([\w.$\[\]]+)\s+([\w\[\]]+)"
INPUT_ROW = re.compile(r"^%s\s+(%s)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$" % (NAME, KINDS))
OUTPUT_ROW = re.compile(r"^%s\s+(%s)\s+(-?[\d.]+)\s+clock to pad (-?[\d.]+) ns\s*$" % (NAME, KINDS))
TRIPLE = r"\((-?\d+):(-?\d+):(-?\d+)\)"
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) %s %s\)\s*$" % (TRIPLE, TRIPLE))
IOPATH = re.compile(r"^\s*\(IOPATH (\S+) (\S+) %s %s\)\s*$" % (TRIPLE, TRIPLE))
SETUPHOLD = re.compile(r"^\s*\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) (\S+)\) %s %s\)\s*$"
                       % (TRIPLE, TRIPLE))
INSTANCE = re.compile(r"^\s*\(INSTANCE ?(.*)\)\s*$")


class BudgetError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def span(groups):
    values = [int(value) / 1000.0 for value in groups]
    return (min(values), max(values))


# Inputs

def read_lpf(path):
    io_types, periods, located = {}, {}, []
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*LOCATE COMP "([^"]+)"', line)
            if match:
                located.append(match.group(1))
            match = re.match(r'\s*IOBUF PORT "([^"]+)".*IO_TYPE=(\w+)', line)
            if match:
                io_types[match.group(1)] = match.group(2)
            match = re.match(r'\s*FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHz', line)
            if match:
                periods[match.group(1)] = 1000.0 / float(match.group(2))
    if not located:
        raise BudgetError("%s locates no port" % path)
    return io_types, periods, located


def port_of(name):
    """Port name of a pad in pads.txt or in the routed netlist."""
    name = name.replace("$tr_io$IOL", "").replace("$IOL", "").replace("$tr_io", "")
    match = re.match(r"^(\w+)_pads\.bits\[(\d+)\]\.buffer$", name)
    return "%s[%s]" % match.groups() if match else name


def read_pads(path):
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not HEADER.match(lines[0]):
        raise BudgetError("%s: line 1 is not the pads.txt header" % path)
    for number, line in enumerate(lines[1:], 2):
        match = INPUT_ROW.match(line)
        if match:
            name, clock, kind, delay, setup, hold = match.groups()
            figures = {"clock": float(delay), "setup": float(setup), "hold": float(hold)}
        else:
            match = OUTPUT_ROW.match(line)
            if not match:
                raise BudgetError("%s:%d: unparsed line: %s" % (path, number, line))
            name, clock, kind, delay, pad = match.groups()
            figures = {"clock": float(delay), "pad": float(pad)}
        key = (port_of(name), kind)
        if key in rows:
            raise BudgetError("%s:%d: %s %s listed twice" % (path, number, key[0], kind))
        figures.update(name=name, clock_name=clock)
        rows[key] = figures
    return rows


class Sdf:
    """Routed delays of the pads, the clock sources and the SPI paths."""

    def __init__(self, path):
        self.arcs = []
        self.cells = {}
        with open(path) as handle:
            first = handle.readline()
            if not first.startswith("(DELAYFILE"):
                raise BudgetError("%s is not an SDF file" % path)
            instance = None
            for number, line in enumerate(handle, 2):
                text = line.lstrip()
                if text.startswith("(INTERCONNECT"):
                    match = INTERCONNECT.match(line)
                    if not match:
                        raise BudgetError("%s:%d: unparsed line: %s" % (path, number, line.strip()))
                    source, sink = unescape(match.group(1)), unescape(match.group(2))
                    self.arcs.append((source.rsplit("/", 1), sink.rsplit("/", 1), span(match.groups()[2:])))
                elif text.startswith("(INSTANCE"):
                    match = INSTANCE.match(line)
                    if not match:
                        raise BudgetError("%s:%d: unparsed line: %s" % (path, number, line.strip()))
                    instance = unescape(match.group(1))
                elif text.startswith("(IOPATH") and instance:
                    match = IOPATH.match(line)
                    if not match:
                        raise BudgetError("%s:%d: unparsed line: %s" % (path, number, line.strip()))
                    cell = self.cells.setdefault(instance, {})
                    cell[("path", match.group(1), match.group(2))] = span(match.groups()[2:])
                elif text.startswith("(SETUPHOLD") and instance:
                    match = SETUPHOLD.match(line)
                    if not match:
                        raise BudgetError("%s:%d: unparsed line: %s" % (path, number, line.strip()))
                    cell = self.cells.setdefault(instance, {})
                    setup, hold = span(match.groups()[2:5]), span(match.groups()[5:])
                    old = cell.get(("check", match.group(1)), (0.0, 0.0))
                    cell[("check", match.group(1))] = (max(old[0], setup[1]), max(old[1], hold[1]))
        if not self.arcs:
            raise BudgetError("%s has no INTERCONNECT line" % path)
        self.into = {}
        self.out_of = {}
        for source, sink, delay in self.arcs:
            self.into[tuple(sink)] = (tuple(source), delay)
            self.out_of.setdefault(tuple(source), []).append((tuple(sink), delay))

    def arc_into(self, cell, pin, what):
        if (cell, pin) not in self.into:
            raise BudgetError("timing.sdf has no routed arc into %s/%s (%s)" % (cell, pin, what))
        return self.into[(cell, pin)]

    def cell_path(self, cell, source, sink):
        if ("path", source, sink) not in self.cells.get(cell, {}):
            raise BudgetError("timing.sdf has no %s to %s delay for %s" % (source, sink, cell))
        return self.cells[cell][("path", source, sink)]


class Database:
    def __init__(self, path):
        with open(path) as handle:
            self.cells = json.load(handle)

    def entries(self, cell):
        if cell not in self.cells:
            raise BudgetError("the Trellis timing database has no %s" % cell)
        return self.cells[cell]

    def path(self, cell, source, sink):
        for entry in self.entries(cell):
            if entry["type"] == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink:
                values = entry["rising"] + entry["falling"]
                return (min(values) / 1000.0, max(values) / 1000.0)
        raise BudgetError("the Trellis timing database has no %s to %s in %s" % (source, sink, cell))

    def check(self, cell, pin):
        for entry in self.entries(cell):
            if entry["type"] == "SetupHold" and entry["pin"] == pin:
                return (max(entry["setup"]) / 1000.0, max(entry["hold"]) / 1000.0)
        raise BudgetError("the Trellis timing database has no setup and hold of %s in %s" % (pin, cell))

    def pad(self, io_type):
        cell = "PIO:IOTYPE=" + io_type
        return {"in": self.path(cell, "PAD", "PADDI"), "out": self.path(cell, "PADDO", "PAD"),
                "enable": self.path(cell, "PADDT", "PAD")}


# FPGA figures of every pad

class Pads:
    def __init__(self, run, pads, lpf, database):
        pads = pads or os.path.join(run, "pads.txt")
        for path in (pads, os.path.join(run, "timing.sdf"), lpf):
            if not os.path.exists(path):
                raise BudgetError("%s is missing" % path)
        # Every run has the same pad clock delays in nextpnr's model, so the
        # clock check below cannot tell two runs apart. A pads.txt older than
        # the SDF was written from an earlier run.
        if os.path.getmtime(pads) < os.path.getmtime(os.path.join(run, "timing.sdf")):
            raise BudgetError("%s is older than the run's timing.sdf" % pads)
        self.io_types, self.periods, located = read_lpf(lpf)
        self.database = database
        self.rows = read_pads(pads)
        self.sdf = Sdf(os.path.join(run, "timing.sdf"))
        self.clocks = {}
        self.figures = {}

        expected = {}
        for port in located:
            kinds = [kinds for pattern, kinds in REGISTERED if re.fullmatch(pattern, port)]
            if kinds:
                expected[port] = kinds[0]
            elif not re.fullmatch(UNREGISTERED, port):
                raise BudgetError("port %s belongs to no interface of the budget" % port)
        for port, kinds in sorted(expected.items()):
            for kind in sorted(kinds):
                if (port, kind) not in self.rows:
                    raise BudgetError("pads.txt has no %s of %s" % (kind, port))
        extra = sorted(key for key in self.rows if key[0] not in expected or key[1] not in expected[key[0]])
        if extra:
            raise BudgetError("pads.txt lists %s %s, which no interface of the budget expects" % extra[0])
        for key in sorted(self.rows):
            self.figures[key] = self.pad_figures(key, self.rows[key])

    def clock(self, iologic):
        """Clock source name and (min, max) delay from the source pin to the pad register."""
        (gbuf, _), tree = self.sdf.arc_into(iologic, "CLK", "pad register clock")
        (source, pin), feed = self.sdf.arc_into(gbuf, "CLKI", "global buffer input")
        buffer = self.sdf.cell_path(gbuf, "CLKI", "CLKO")
        delay = (tree[0] + feed[0] + buffer[0], tree[1] + feed[1] + buffer[1])
        name = gbuf.replace("$gbuf$", "").replace("$TRELLIS_IO_IN", "")
        if pin == "O":
            pad = self.database.pad(self.io_type(port_of(source)))["in"]
            delay = (delay[0] + pad[0], delay[1] + pad[1])
        elif not pin.startswith("CLKO"):
            raise BudgetError("clock %s comes from %s/%s, neither a pad nor a PLL output" % (name, source, pin))
        self.clocks[name] = (source, pin, delay)
        return name, delay

    def io_type(self, port):
        if port not in self.io_types:
            raise BudgetError("the constraints give no IO_TYPE for %s" % port)
        return self.io_types[port]

    def pad_figures(self, key, row):
        port, kind = key
        iologic = row["name"] if row["name"].endswith("$IOL") else row["name"] + "$tr_io$IOL"
        pio = iologic[:-len("$IOL")]
        name, clock = self.clock(iologic)
        if name != row["clock_name"]:
            raise BudgetError("pads.txt clocks %s on %s, timing.sdf on %s" % (port, row["clock_name"], name))
        if abs(clock[1] - row["clock"]) > 0.011:
            raise BudgetError("pads.txt gives the clock of %s %.2f ns, timing.sdf %.2f ns: not the same run?"
                              % (port, row["clock"], clock[1]))
        pad = self.database.pad(self.io_type(port))
        mode, output = MODES[kind]
        figures = {"clock_name": name, "clock": clock, "listed": row}
        if kind in ("input register", "DDR input"):
            _, route = self.sdf.arc_into(iologic, "PADDI", "pad input")
            setup, hold = self.database.check(mode, "DI")
            data = (pad["in"][0] + route[0], pad["in"][1] + route[1])
            figures["setup"] = data[1] + setup - clock[0]
            figures["hold"] = clock[1] + hold - data[0]
            if kind == "DDR input":
                figures["samples"] = [pin for pin in ("RXDATA0", "RXDATA1")
                                      if self.sdf.out_of.get((iologic, pin))]
                if not figures["samples"]:
                    raise BudgetError("the DDR input of %s drives no logic" % port)
        else:
            _, route = self.sdf.arc_into(pio, output, "pad register to pad")
            register = self.database.path(mode, "CLK", output)
            buffer = pad["enable"] if kind == "enable register" else pad["out"]
            figures["pad"] = tuple(clock[i] + register[i] + route[i] + buffer[i] for i in (0, 1))
        return figures

    def group(self, pattern, kind):
        """(min, max) of a figure over the pads whose port matches pattern."""
        keys = [key for key in self.figures if key[1] == kind and re.fullmatch(pattern, key[0])]
        if not keys:
            raise BudgetError("no %s matches %s" % (kind, pattern))
        return [self.figures[key] for key in sorted(keys)]

    def pad_range(self, pattern, kind):
        figures = self.group(pattern, kind)
        return (min(f["pad"][0] for f in figures), max(f["pad"][1] for f in figures))

    def listed_pad(self, pattern, kind):
        return max(f["listed"]["pad"] for f in self.group(pattern, kind))

    def input_window(self, pattern, kind):
        figures = self.group(pattern, kind)
        return (max(f["setup"] for f in figures), max(f["hold"] for f in figures))

    def period(self, clock):
        if clock not in self.periods:
            raise BudgetError("the constraints give no FREQUENCY for %s" % clock)
        return self.periods[clock]

    def spi(self):
        """Routed delays of the SPI pins, which are not registered in their pads."""
        figures = {}
        for port in SPI_INPUTS:
            users = self.sdf.out_of.get((port + "$tr_io", "O"))
            if not users:
                raise BudgetError("timing.sdf has no route from the %s pad" % port)
            pad = self.database.pad(self.io_type(port))["in"]
            window = 0.0
            for (cell, pin), _ in users:
                check = self.sdf.cells.get(cell, {}).get(("check", pin))
                if check is None:
                    raise BudgetError("timing.sdf has no setup and hold of %s/%s" % (cell, pin))
                window = max(window, check[0], check[1])
            figures[port] = (min(d[0] for _, d in users) + pad[0], max(d[1] for _, d in users) + pad[1])
            figures["window"] = max(figures.get("window", 0.0), window)

        pad = self.database.pad(self.io_type("spi_miso"))
        (flop, _), route = self.sdf.arc_into("spi_miso$tr_io", "I", "MISO data")
        launch = self.sdf.cell_path(flop, "CLK", "Q")
        figures["miso"] = tuple(launch[i] + route[i] + pad["out"][i] for i in (0, 1))

        (gate, gate_pin), route = self.sdf.arc_into("spi_miso$tr_io", "T", "MISO enable")
        total = route[1] + pad["enable"][1]
        if gate_pin == "F":
            (source, pin), feed = self.sdf.arc_into(gate, "A", "MISO enable inverter")
            total += self.sdf.cell_path(gate, "A", "F")[1] + feed[1]
            gate = source
        figures["release"] = total + self.sdf.cell_path(gate, "CLK", "Q")[1]
        return figures


# Budgets

class Check:
    def __init__(self, name, terms, verdict=None):
        # A term is (value, label), added with the sign of its value, or
        # (sign, value, label) for a figure that can itself be negative.
        self.name = name
        self.terms = [term if len(term) == 3 else ("-" if term[0] < 0 else "+", abs(term[0]), term[1])
                      for term in terms]
        self.margin = sum(value if sign == "+" else -value for sign, value, _ in self.terms)
        # None: the margin decides; otherwise a fixed note for a row that is
        # shown for comparison and not used
        self.verdict = verdict

    @property
    def closes(self):
        return self.margin >= 0.0

    def arithmetic(self):
        text = ""
        for sign, value, _ in self.terms:
            number = "(%.2f)" % value if value < 0 else "%.2f" % value
            text += number if not text and sign == "+" else " %s %s" % (sign, number)
        return text.strip()

    def formula(self):
        text = ""
        for sign, _, label in self.terms:
            text += label if not text and sign == "+" else " %s %s" % (sign, label)
        return text.strip()

    def result(self):
        if self.verdict:
            return self.verdict
        return "closes" if self.closes else "fails"


def assumed(key):
    return ASSUMED[key][0]


def camera_checks(pads):
    checks = []
    for camera in range(4):
        clock = "cam_pclk[%d]" % camera
        keys = [key for key, f in pads.figures.items() if f["clock_name"] == clock]
        if not keys:
            raise BudgetError("no pad register runs on %s" % clock)
        setup = max(pads.figures[key]["setup"] for key in keys)
        hold = max(pads.figures[key]["hold"] for key in keys)
        checks.append(Check("camera %d setup" % camera, [
            (assumed("cam_before"), "valid before"), (-assumed("cam_skew"), "skew"),
            ("-", setup, "FPGA setup")]))
        checks.append(Check("camera %d hold" % camera, [
            (assumed("cam_after"), "valid after"), (-assumed("cam_skew"), "skew"),
            ("-", hold, "FPGA hold"), (-assumed("clock_tree"), "clock network")]))
    return checks


def video_checks(pads):
    period = pads.period("pix_clk")
    data = pads.pad_range(r"vid_([rgb]\[\d+\]|de|hsync|vsync)", "output register")
    clock = pads.pad_range(r"vid_clk", "DDR output")
    skew, uncertainty = assumed("video_skew"), assumed("video_u")
    return [
        Check("setup", [(period / 2, "T/2"), (clock[0], "clock min"), (-data[1], "data max"),
                        (-skew, "skew"), (-uncertainty, "U"), (-assumed("tx_setup"), "tSU")]),
        Check("hold", [(period / 2, "T/2"), (data[0], "data min"), (-clock[1], "clock max"),
                       (-skew, "skew"), (-uncertainty, "U"), (-assumed("tx_hold"), "tH")]),
    ]


def trigger_checks(pads):
    period = pads.period("pix_clk")
    pads.pad_range(r"cam_trigger\[\d+\]", "output register")
    return [Check("pulse width", [(TRIGGER_WIDTH * period, "%d T" % TRIGGER_WIDTH),
                                  (-assumed("trigger_distortion"), "distortion"),
                                  (-assumed("trigger_min"), "minimum")])]


def trigger_floor(pads):
    period = pads.period("pix_clk")
    return math.ceil((assumed("trigger_min") + assumed("trigger_distortion")) / period)


def spi_checks(pads):
    spi = pads.spi()
    cycle = pads.period("clk25")
    half = SPI_HALF * cycle
    skew = assumed("spi_skew") + assumed("spi_board_skew")
    window = spi["window"]
    sck, mosi, cs = spi["spi_sck"], spi["spi_mosi"], spi["spi_cs_n"]
    trace = 2 * assumed("spi_trace")
    return [
        Check("MOSI setup", [(half, "low time"), (-skew, "skew"), (sck[0], "SCK min"), (-mosi[1], "MOSI max"),
                             (-2 * window, "2 window")]),
        Check("MOSI hold", [(half, "high time"), (-cycle, "cycle"), (-skew, "skew"), (mosi[0], "MOSI min"),
                            (-sck[1], "SCK max"), (-2 * window, "2 window")]),
        Check("CS# falling to first SCK", [(half, "CS# lead"), (-2 * cycle, "2 cycles"), (-skew, "skew"),
                                           (sck[0], "SCK min"), (-cs[1], "CS# max"), (-2 * window, "2 window")]),
        Check("last SCK to CS# rising", [(2 * half, "CS# lag"), (-2 * cycle, "2 cycles"), (-skew, "skew"),
                                         (cs[0], "CS# min"), (-sck[1], "SCK max"), (-2 * window, "2 window")]),
        Check("MISO setup at the master", [
            (2 * half, "SCK period"), (-(1 + SPI_LOAD) * cycle, "%d cycles" % (1 + SPI_LOAD)),
            (-sck[1], "SCK max"), (-window, "window"), (-spi["miso"][1], "MISO max"), (-trace, "2 traces"),
            (-assumed("spi_setup"), "master setup")]),
        Check("MISO hold at the master", [
            (SPI_SHIFT * cycle, "%d cycles" % SPI_SHIFT), (sck[0], "SCK min"), (-window, "window"),
            (spi["miso"][0], "MISO min"), (trace, "2 traces"), (-assumed("spi_hold"), "master hold")]),
    ], spi


def spi_release(pads, spi):
    cycle = pads.period("clk25")
    return spi["spi_cs_n"][1] + spi["window"] + (1 + SPI_RELEASE) * cycle + spi["release"]


def sram_checks(pads, bank, phase):
    period = pads.period("sram_clk")
    prefix = "sram_%s_" % bank
    address = pads.pad_range(prefix + r"(addr\[\d+\]|ce_n|we_n|adv_ld_n)", "output register")
    clock = pads.pad_range(prefix + "clk", "DDR output")
    data = pads.pad_range(prefix + r"dq\[\d+\]", "DDR output")
    enable = pads.pad_range(prefix + r"dq\[\d+\]", "enable register")
    setup_in, hold_in = pads.input_window(prefix + r"dq\[\d+\]", "DDR input")
    samples = sorted({s for f in pads.group(prefix + r"dq\[\d+\]", "DDR input") for s in f["samples"]})
    u, ts, th = assumed("sram_u"), assumed("sram_ts"), assumed("sram_th")
    trace = assumed("sram_trace")
    arrive = phase - period + clock[1] + 2 * trace + assumed("sram_tco")
    change = phase + clock[0] + 2 * trace + assumed("sram_tdoh")
    used = {"Q0": "RXDATA0" in samples, "Q1": "RXDATA1" in samples}
    checks = [
        Check("address setup", [(phase, "P"), (clock[0], "clock min"), (-address[1], "address max"),
                                (-ts, "tS"), (-u, "U")]),
        Check("address hold", [(period, "T"), (address[0], "address min"), (-phase, "P"),
                               (-clock[1], "clock max"), (-th, "tH"), (-u, "U")]),
        Check("write data setup", [(phase, "P"), (clock[0], "clock min"), (-data[1], "data max"),
                                   (-ts, "tS"), (-u, "U")]),
        Check("write data hold", [(period, "T"), (data[0], "data min"), (-phase, "P"),
                                  (-clock[1], "clock max"), (-th, "tH"), (-u, "U")]),
    ]
    for sample, edge in (("Q0", period), ("Q1", period / 2)):
        note = None if used[sample] else "not used in this run"
        checks.append(Check("read %s setup" % sample, [(edge, "edge"), ("-", setup_in, "FPGA setup"),
                                                       (-arrive, "arrival max"), (-u, "U")], note))
        checks.append(Check("read %s hold" % sample, [(change, "change min"), (-edge, "edge"),
                                                      ("-", hold_in, "FPGA hold"), (-u, "U")], note))
    checks.append(Check("write, idle cycle, read", [
        (period, "idle T"), (phase, "P"), (clock[0], "clock min"), (assumed("sram_tclz"), "tCLZ"),
        (-period, "T"), (-enable[1], "enable max"), (-u, "U")]))
    checks.append(Check("write, then read at once", [
        (phase, "P"), (clock[0], "clock min"), (assumed("sram_tclz"), "tCLZ"),
        (-period, "T"), (-enable[1], "enable max"), (-u, "U")], "never issued"))
    checks.append(Check("read, then write at once", [
        (period, "T"), (enable[0], "enable min"), (-phase, "P"), (-clock[1], "clock max"),
        (-assumed("sram_tchz"), "tCHZ"), (-u, "U")], "never issued"))
    figures = {"address": address, "clock": clock, "data": data, "enable": enable,
               "setup_in": setup_in, "hold_in": hold_in, "samples": samples,
               "arrive": arrive, "change": change}
    return checks, figures


def sram_phase_checks(pads, bank):
    period = pads.period("sram_clk")
    rows = []
    for degrees in (0, 90, 180, 270):
        # at 0 degrees the SRAM takes the address on the next launch edge
        checks, _ = sram_checks(pads, bank, period * (degrees or 360) / 360.0)
        rows.append((degrees, checks[0], checks[1]))
    return rows


# Output

def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return lines + [""]


def check_rows(checks):
    return [[check.name, check.formula(), check.arithmetic(), "%.2f" % check.margin, check.result()]
            for check in checks]


def check_table(checks):
    return table(["Check", "Terms", "Arithmetic (ns)", "Margin (ns)", "Result"], check_rows(checks))


def ns(pair):
    return "%.2f" % pair[0] if round(pair[0], 2) == round(pair[1], 2) else "%.2f to %.2f" % pair


def blocks(pads, run_name, phase):
    out = {}
    out["run"] = [
        "The FPGA figures come from the routed run %s. ``make io-budget RUN=<run folder>`` reads its "
        "``pads.txt`` and ``timing.sdf`` with ``scripts/io_budget.py``, adds the speed-8 pad cells "
        "of the Trellis database, and writes the tables marked as generated." % run_name, ""]

    clock_rows = []
    for name in sorted(pads.clocks):
        source, pin, delay = pads.clocks[name]
        origin = "pin and input buffer" if pin == "O" else "``%s`` %s" % (source.split(".")[0], pin)
        clock_rows.append(["``%s``" % name, origin, ns(delay)])
    out["clocks"] = table(["Clock", "Source", "Source to pad register (ns)"], clock_rows)

    fpga = []
    groups = [
        ("camera data and syncs", r"cam_(d|hsync|vsync)\[\d+\]", "input register"),
        ("``cam_trigger``", r"cam_trigger\[\d+\]", "output register"),
        ("video data, DE, syncs", r"vid_([rgb]\[\d+\]|de|hsync|vsync)", "output register"),
        ("``vid_clk``", r"vid_clk", "DDR output"),
    ]
    for bank in "ab":
        groups += [
            ("SRAM %s address, control" % bank.upper(), r"sram_%s_(addr\[\d+\]|ce_n|we_n|adv_ld_n)" % bank,
             "output register"),
            ("SRAM %s clock" % bank.upper(), r"sram_%s_clk" % bank, "DDR output"),
            ("SRAM %s data out" % bank.upper(), r"sram_%s_dq\[\d+\]" % bank, "DDR output"),
            ("SRAM %s data enable" % bank.upper(), r"sram_%s_dq\[\d+\]" % bank, "enable register"),
            ("SRAM %s data in" % bank.upper(), r"sram_%s_dq\[\d+\]" % bank, "DDR input"),
        ]
    for label, pattern, kind in groups:
        figures = pads.group(pattern, kind)
        clock_names = sorted({f["clock_name"] for f in figures})
        clock_text = "``%s``" % clock_names[0] if len(clock_names) == 1 else "``cam_pclk``"
        if "pad" in figures[0]:
            timing = "clock to pad %s" % ns(pads.pad_range(pattern, kind))
            listed = "%.2f" % pads.listed_pad(pattern, kind)
        else:
            setup, hold = pads.input_window(pattern, kind)
            timing = "setup %.2f, hold %.2f" % (setup, hold)
            listed = "%.2f, %.2f" % (max(f["listed"]["setup"] for f in figures),
                                     max(f["listed"]["hold"] for f in figures))
        fpga.append([label, clock_text, kind, "%d" % len(figures), timing, listed])
    out["fpga"] = table(["Pads", "Clock", "Register", "Count", "At the pin (ns)", "pads.txt (ns)"], fpga)

    assumed_rows = {}
    for key, (value, group, text) in ASSUMED.items():
        assumed_rows.setdefault(group, []).append([text, "%.1f ns" % value])
    for group in assumed_rows:
        out["assumed_" + group] = (["The figures below are assumed. " + GROUPS[group], ""]
                                   + table(["Figure", "Value"], assumed_rows[group]))

    out["camera"] = check_table(camera_checks(pads))
    out["video"] = check_table(video_checks(pads))
    out["trigger"] = check_table(trigger_checks(pads)) + [
        "The shortest ``TRIGGER_WIDTH`` that closes is %d pixel clocks." % trigger_floor(pads), ""]
    checks, spi = spi_checks(pads)
    out["spi"] = check_table(checks) + table(["Routed path", "Delay (ns)"], [
        ["SCK pin to its synchronizer", ns(spi["spi_sck"])],
        ["MOSI pin to its synchronizer", ns(spi["spi_mosi"])],
        ["CS# pin to its synchronizer", ns(spi["spi_cs_n"])],
        ["setup or hold window of a synchronizer flop", "%.2f" % spi["window"]],
        ["MISO flop clock to pin", ns(spi["miso"])],
        ["MISO released after CS# rises at the pin, at most", "%.1f" % spi_release(pads, spi)],
    ])
    for bank in "ab":
        checks, figures = sram_checks(pads, bank, phase)
        out["sram_" + bank] = table(["Figure", "Value (ns)"], [
            ["address and control, clock to pin", ns(figures["address"])],
            ["SRAM clock, clock to pin (``sram_clk_ph``)", ns(figures["clock"])],
            ["write data, clock to pin", ns(figures["data"])],
            ["data output enable, clock to pin", ns(figures["enable"])],
            ["data input setup at the pin", "%.2f" % figures["setup_in"]],
            ["data input hold at the pin", "%.2f" % figures["hold_in"]],
            ["read word at the pin, latest arrival", "%.2f" % figures["arrive"]],
            ["read word at the pin, earliest change", "%.2f" % figures["change"]],
            ["IDDRX1F output used in this run", ", ".join(
                {"RXDATA0": "Q0 (RXDATA0)", "RXDATA1": "Q1 (RXDATA1)"}[s] for s in figures["samples"])],
        ]) + check_table(checks)
        phase_rows = []
        for degrees, setup, hold in sram_phase_checks(pads, bank):
            result = "closes" if setup.closes and hold.closes else "fails"
            phase_rows.append(["%d" % degrees, "%.2f" % setup.margin, "%.2f" % hold.margin, result])
        out["sram_%s_phase" % bank] = table(["Phase (degrees)", "Address setup (ns)", "Address hold (ns)",
                                             "Result"], phase_rows)
    return out


def all_checks(pads, phase):
    checks = [("camera", c) for c in camera_checks(pads)]
    checks += [("video", c) for c in video_checks(pads)]
    checks += [("trigger", c) for c in trigger_checks(pads)]
    checks += [("spi", c) for c in spi_checks(pads)[0]]
    for bank in "ab":
        checks += [("sram " + bank, c) for c in sram_checks(pads, bank, phase)[0]]
    return checks


def update_docs(paths, generated, check_only, run_name):
    begin = re.compile(r"^\.\. io-budget: (\w+)$")
    placed, stale, named = set(), [], []
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        result, index = [], 0
        while index < len(lines):
            match = begin.match(lines[index])
            result.append(lines[index])
            index += 1
            if not match:
                continue
            name = match.group(1)
            if name == "end":
                raise BudgetError("%s:%d: end marker without a block" % (path, index))
            if name not in generated:
                raise BudgetError("%s:%d: no generated block called %s" % (path, index, name))
            end = index
            while end < len(lines) and lines[end] != ".. io-budget: end":
                end += 1
            if end == len(lines):
                raise BudgetError("%s:%d: block %s has no end marker" % (path, index, name))
            block = [""] + generated[name]
            if check_only and lines[index:end] != block:
                if name == "run":
                    named.append(path)
                else:
                    stale.append("%s (%s)" % (name, path))
            result.extend(block)
            result.append(".. io-budget: end")
            placed.add(name)
            index = end + 1
        if not check_only:
            with open(path, "w") as handle:
                handle.write("\n".join(result) + "\n")
    missing = sorted(set(generated) - placed)
    if missing:
        raise BudgetError("no document holds the block %s" % ", ".join(missing))
    problems = []
    if named:
        problems.append("these documents name another run than %s: %s" % (run_name, ", ".join(named)))
    if stale:
        problems.append("these generated blocks differ from the run: %s" % ", ".join(stale))
    if problems:
        raise BudgetError("; ".join(problems))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="routed run folder with pads.txt and timing.sdf")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--run-name", required=True, help="commit and seed of the run, as the documents name it")
    parser.add_argument("--phase", type=float, default=4.0, help="sram_clk_ph after sram_clk, ns")
    parser.add_argument("--timing-db", default=TRELLIS_TIMING)
    parser.add_argument("--out", help="report file")
    parser.add_argument("--pads", help="pad register list of the run, if not in its folder")
    parser.add_argument("--doc", action="append", default=[], help="document whose generated blocks to rewrite")
    parser.add_argument("--check", action="store_true",
                        help="only compare the documents' blocks, the run's name among them, with the run")
    args = parser.parse_args()

    try:
        if not os.path.exists(args.timing_db):
            raise BudgetError("%s is missing" % args.timing_db)
        pads = Pads(args.run, args.pads, args.lpf, Database(args.timing_db))
        generated = blocks(pads, args.run_name, args.phase)
        checks = all_checks(pads, args.phase)
        if args.doc:
            update_docs(args.doc, generated, args.check, args.run_name)
    except (BudgetError, OSError, ValueError) as error:
        sys.exit("io_budget: %s" % error)

    lines = ["%-8s %-28s %9s  %s" % ("budget", "check", "margin", "result")]
    for interface, check in checks:
        lines.append("%-8s %-28s %9.2f  %s" % (interface, check.name, check.margin, check.result()))
    failed = [(i, c) for i, c in checks if not c.verdict and not c.closes]
    lines.append("io_budget: %d checks on %s, %d fail" % (len(checks), args.run_name, len(failed)))
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
            for name, block in generated.items():
                handle.write("\n[%s]\n%s\n" % (name, "\n".join(block)))
    sys.stdout.write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
