#!/usr/bin/env python3
"""Pin plan and constraints generator, writes constraints/svm.lpf and doc/pins_table.rst"""

import argparse
import json
import os
import sys
from collections import OrderedDict

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

BANK_VCCIO = OrderedDict([(0, "3.3"), (1, "3.3"), (2, "3.3"), (3, "3.3"),
                          (4, "3.3"), (6, "1.8"), (7, "1.8"), (8, "3.3")])
BANK_SIDE = {0: "top", 1: "top", 2: "right", 3: "right", 4: "bottom",
             6: "left", 7: "left", 8: "bottom"}

# pad settings by kind of signal
SETTINGS = {
    "clock": "IO_TYPE=LVCMOS33",
    "reset": "IO_TYPE=LVCMOS33 PULLMODE=UP",
    "camera_in": "IO_TYPE=LVCMOS18 PULLMODE=NONE",
    "camera_out": "IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST",
    "sram_out": "IO_TYPE=LVCMOS33 DRIVE=12 SLEWRATE=FAST",
    "sram_io": "IO_TYPE=LVCMOS33 DRIVE=12 SLEWRATE=FAST PULLMODE=NONE",
    "video_out": "IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST",
    "spi_in": "IO_TYPE=LVCMOS33 PULLMODE=UP",
    "spi_out": "IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW",
    "lamp": "IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW",
}


def bits(name, width, kind, high_first=False):
    if width == 1:
        return [(name, kind)]
    order = range(width - 1, -1, -1) if high_first else range(width)
    return [("%s[%d]" % (name, i), kind) for i in order]


def camera(c, parts):
    """Signals of camera c, in the order given by parts."""
    out = []
    for part in parts:
        if part == "d_low":
            out += [("cam_d[%d]" % (16 * c + i), "camera_in") for i in range(8)]
        elif part == "d_high":
            out += [("cam_d[%d]" % (16 * c + i), "camera_in") for i in range(8, 16)]
        elif part == "trigger":
            out.append(("cam_trigger[%d]" % c, "camera_out"))
        else:
            out.append(("cam_%s[%d]" % (part, c), "camera_in"))
    return out


def sram(side, parts):
    out = []
    for part in parts:
        if part == "dq":
            out += bits("sram_%s_dq" % side, 36, "sram_io")
        elif part == "addr":
            out += bits("sram_%s_addr" % side, 21, "sram_out")
        else:
            out.append(("sram_%s_%s" % (side, part), "sram_out"))
    return out


# fixed pins: dedicated clock and PLL inputs
FIXED = OrderedDict([
    ("clk25", ("A2", "clock", "ULC_GPLL1T_IN")),
    ("clk27", ("A24", "clock", "URC_GPLL1T_IN")),
    ("cam_pclk[0]", ("H2", "camera_in", "PCLKT6_0")),
    ("cam_pclk[1]", ("H3", "camera_in", "PCLKT6_1")),
    ("cam_pclk[2]", ("N6", "camera_in", "PCLKT7_0")),
    ("cam_pclk[3]", ("K4", "camera_in", "PCLKT7_1")),
])

# remaining signals by bank, filled along the bank edge in this order
PLAN = OrderedDict([
    (6, camera(0, ["hsync", "vsync", "trigger", "d_low", "d_high"])
        + camera(1, ["hsync", "vsync", "trigger", "d_low", "d_high"])
        + camera(3, ["d_high"])),
    (7, camera(2, ["hsync", "vsync", "trigger", "d_low", "d_high"])
        + camera(3, ["hsync", "vsync", "trigger", "d_low"])),
    (0, sram("a", ["addr", "adv_ld_n"])
        + bits("vid_b", 8, "video_out") + [("vid_vsync", "video_out")]),
    (1, sram("a", ["clk", "ce_n", "we_n", "dq"])),
    (2, [("vid_clk", "video_out"), ("vid_de", "video_out"), ("vid_hsync", "video_out")]
        + bits("vid_r", 8, "video_out") + sram("b", ["addr"])),
    (3, sram("b", ["clk", "ce_n", "we_n", "adv_ld_n", "dq"]) + bits("vid_g", 8, "video_out")),
    (4, [("reset_n", "reset"), ("spi_sck", "spi_in"), ("spi_cs_n", "spi_in"),
         ("spi_mosi", "spi_in"), ("spi_miso", "spi_out"), ("irq_n", "spi_out")]
        + bits("led", 4, "lamp")),
])


def load_pins(iodb_path):
    with open(iodb_path) as f:
        db = json.load(f)
    meta = {(m["row"], m["col"], m["pio"]): m for m in db["pio_metadata"]}
    pins = {}
    for pin, loc in db["packages"][PACKAGE].items():
        m = meta[(loc["row"], loc["col"], loc["pio"])]
        pins[pin] = {"bank": m["bank"], "row": loc["row"], "col": loc["col"],
                     "pio": loc["pio"], "function": m.get("function", "")}
    return pins


def edge_order(pins, bank):
    """Pins of a bank along its edge, clockwise from the top left corner."""
    side = BANK_SIDE[bank]
    members = [p for p, v in pins.items() if v["bank"] == bank]
    if side == "top":
        key = lambda p: (pins[p]["col"], pins[p]["pio"])
    elif side == "right":
        key = lambda p: (pins[p]["row"], pins[p]["pio"])
    elif side == "bottom":
        key = lambda p: (-pins[p]["col"], pins[p]["pio"])
    else:
        key = lambda p: (-pins[p]["row"], pins[p]["pio"])
    return sorted(members, key=key)


def assign(pins):
    plan = OrderedDict()
    used = set()
    for signal, (pin, kind, function) in FIXED.items():
        if pins[pin]["function"] != function:
            sys.exit("pins.py: %s is %s in the database, not %s"
                     % (pin, pins[pin]["function"], function))
        plan[signal] = (pin, kind)
        used.add(pin)
    for bank, signals in PLAN.items():
        free = [p for p in edge_order(pins, bank) if p not in used]
        if len(signals) > len(free):
            sys.exit("pins.py: bank %d holds %d free pins, plan needs %d"
                     % (bank, len(free), len(signals)))
        for (signal, kind), pin in zip(signals, free):
            plan[signal] = (pin, kind)
            used.add(pin)
    return plan


# clock constraints, by port or by the net that svm_top names
CLOCKS = [
    ("PORT", "clk25", "25"),
    ("PORT", "clk27", "27"),
    ("PORT", "cam_pclk[0]", "40"),
    ("PORT", "cam_pclk[1]", "40"),
    ("PORT", "cam_pclk[2]", "40"),
    ("PORT", "cam_pclk[3]", "40"),
    ("NET", "sram_clk", "125"),
    ("NET", "sram_clk_ph", "125"),
    ("NET", "warp_clk", "90"),
    ("NET", "pix_clk", "74.25"),
]


def write_lpf(plan, path):
    groups = OrderedDict([
        ("Oscillators and reset", ("clk", "reset")),
        ("Cameras", ("cam_",)),
        ("SRAM A", ("sram_a_",)),
        ("SRAM B", ("sram_b_",)),
        ("Video", ("vid_",)),
        ("Register port and lamps", ("spi_", "irq", "led")),
    ])
    lines = ["# Generated by scripts/pins.py from the Trellis I/O database, do not edit",
             "", "SYSCONFIG CONFIG_IOVOLTAGE=3.3 COMPRESS_CONFIG=ON;", "", "# clocks"]
    for kind, name, mhz in CLOCKS:
        lines.append('FREQUENCY %s "%s" %s MHz;' % (kind, name, mhz))
    lines += ["", "# bank supplies"]
    for bank, vccio in BANK_VCCIO.items():
        lines.append("BANK %d VCCIO %s V;" % (bank, vccio))
    lines.append("")
    for title, prefixes in groups.items():
        lines.append("# %s" % title.lower())
        for signal, (pin, kind) in plan.items():
            if signal.startswith(prefixes):
                lines.append('LOCATE COMP "%s" SITE "%s";' % (signal, pin))
                lines.append('IOBUF PORT "%s" %s;' % (signal, SETTINGS[kind]))
        lines.append("")
    with open(path, "w") as f:
        f.write("\n".join(lines))


def write_table(plan, pins, path):
    rows = []
    for signal, (pin, kind) in sorted(plan.items(), key=lambda s: pins[s[1][0]]["bank"]):
        p = pins[pin]
        io_type = SETTINGS[kind].split()[0].split("=")[1]
        rows.append((signal, pin, str(p["bank"]), io_type, p["function"] or ".."))
    heads = ("Port", "Pin", "Bank", "I/O type", "Pin function")
    widths = [max(len(h), max(len(r[i]) for r in rows)) for i, h in enumerate(heads)]
    rule = " ".join("=" * w for w in widths)
    out = [".. Generated by scripts/pins.py from the Trellis I/O database, do not edit", "",
           rule, " ".join(h.ljust(w) for h, w in zip(heads, widths)).rstrip(), rule]
    for r in rows:
        out.append(" ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip())
    out += [rule, ""]
    with open(path, "w") as f:
        f.write("\n".join(out))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--iodb", default=IODB)
    parser.add_argument("--lpf", default="constraints/svm.lpf")
    parser.add_argument("--table", default="doc/pins_table.rst")
    args = parser.parse_args()

    pins = load_pins(args.iodb)
    plan = assign(pins)
    write_lpf(plan, args.lpf)
    write_table(plan, pins, args.table)

    counts = OrderedDict((b, 0) for b in BANK_VCCIO)
    for pin, _ in plan.values():
        counts[pins[pin]["bank"]] += 1
    total = {b: sum(1 for v in pins.values() if v["bank"] == b) for b in BANK_VCCIO}
    print("pins.py: %d ports placed; per bank %s" % (
        len(plan), ", ".join("%d: %d/%d" % (b, counts[b], total[b]) for b in counts)))


if __name__ == "__main__":
    main()
