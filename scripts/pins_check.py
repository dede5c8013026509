#!/usr/bin/env python3
"""Checks the LPF against the top-level ports and the Trellis I/O database"""

import argparse
import json
import re
import sys

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"
VOLTAGE = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVCMOS18": "1.8",
           "LVCMOS15": "1.5", "LVCMOS12": "1.2", "LVTTL33": "3.3"}

# dedicated pin functions that a clock port must sit on
CLOCK_PINS = {"clk25": "GPLL", "clk27": "GPLL", "cam_pclk": "PCLKT"}
CLOCK_PORTS = {"clk25", "clk27", "cam_pclk[0]", "cam_pclk[1]", "cam_pclk[2]", "cam_pclk[3]"}


def top_ports(path):
    text = open(path).read()
    header = re.search(r"module\s+svm_top\s*(?:import[^;]*;)?\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("pins_check: no svm_top header in %s" % path)
    body = re.sub(r"//[^\n]*", "", header.group(1))
    ports = []
    for decl in body.split(","):
        decl = decl.strip()
        if not decl:
            continue
        m = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+|logic\s+|tri\s+)?"
                         r"(?:\[(\d+):(\d+)\]\s*)?(\w+)", decl)
        if not m:
            sys.exit("pins_check: cannot read port declaration '%s'" % decl)
        name = m.group(4)
        if m.group(2) is None:
            ports.append(name)
        else:
            high, low = int(m.group(2)), int(m.group(3))
            ports += ["%s[%d]" % (name, i) for i in range(low, high + 1)]
    return ports


def read_lpf(path):
    locate, iobuf, vccio, freq = {}, {}, {}, {}
    errors = []
    statements = re.sub(r"#[^\n]*", "", open(path).read()).split(";")
    for raw in statements:
        s = " ".join(raw.split())
        if not s:
            continue
        m = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', s)
        if m:
            if m.group(1) in locate:
                errors.append("%s located twice" % m.group(1))
            locate[m.group(1)] = m.group(2)
            continue
        m = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)*)', s)
        if m:
            iobuf[m.group(1)] = dict(kv.split("=") for kv in m.group(2).split())
            continue
        m = re.fullmatch(r"BANK (\d+) VCCIO ([\d.]+) V", s)
        if m:
            vccio[int(m.group(1))] = m.group(2)
            continue
        m = re.fullmatch(r'FREQUENCY (PORT|NET) "([^"]+)" ([\d.]+) MHz', s)
        if m:
            freq[m.group(2)] = float(m.group(3))
            continue
        if s.startswith("SYSCONFIG "):
            continue
        errors.append("unparsed LPF statement '%s'" % s)
    return locate, iobuf, vccio, freq, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", default="constraints/svm.lpf")
    parser.add_argument("--top", default="rtl/svm_top.sv")
    parser.add_argument("--iodb", default=IODB)
    args = parser.parse_args()

    with open(args.iodb) as f:
        db = json.load(f)
    meta = {(m["row"], m["col"], m["pio"]): m for m in db["pio_metadata"]}
    package = {}
    for pin, loc in db["packages"][PACKAGE].items():
        package[pin] = meta[(loc["row"], loc["col"], loc["pio"])]

    ports = top_ports(args.top)
    locate, iobuf, vccio, freq, errors = read_lpf(args.lpf)

    # every port placed, typed and known
    for port in ports:
        if port not in locate:
            errors.append("%s has no pin" % port)
        if "IO_TYPE" not in iobuf.get(port, {}):
            errors.append("%s has no IO_TYPE" % port)
    for name in set(locate) | set(iobuf):
        if name not in ports:
            errors.append("%s is constrained but is no port of svm_top" % name)

    # pins exist and are used once
    owner = {}
    for port, pin in locate.items():
        if pin not in package:
            errors.append("%s on %s, which %s does not have" % (port, pin, PACKAGE))
            continue
        if pin in owner:
            errors.append("pin %s given to %s and %s" % (pin, owner[pin], port))
        owner[pin] = port

    # bank supplies agree with every standard in the bank
    used_banks = {}
    for port, pin in locate.items():
        if pin not in package:
            continue
        bank = package[pin]["bank"]
        used_banks[bank] = used_banks.get(bank, 0) + 1
        io_type = iobuf.get(port, {}).get("IO_TYPE")
        if io_type is None:
            continue
        if io_type not in VOLTAGE:
            errors.append("%s has IO_TYPE %s, which this check does not know" % (port, io_type))
        elif bank not in vccio:
            errors.append("bank %d has no VCCIO statement" % bank)
        elif VOLTAGE[io_type] != vccio[bank]:
            errors.append("%s is %s in bank %d at %s V" % (port, io_type, bank, vccio[bank]))

    # clocks on dedicated pins, each with a frequency
    for port, pin in locate.items():
        base = port.split("[")[0]
        if base in CLOCK_PINS and pin in package:
            if CLOCK_PINS[base] not in package[pin].get("function", ""):
                errors.append("clock %s on %s, not a %s pin" % (port, pin, CLOCK_PINS[base]))
    for port in CLOCK_PORTS:
        if port not in freq:
            errors.append("clock %s has no FREQUENCY" % port)

    for e in sorted(set(errors)):
        print("pins_check: FAIL %s" % e)
    if errors:
        sys.exit(1)
    print("pins_check: %d ports on %d pins, banks %s" % (
        len(ports), len(owner),
        ", ".join("%d: %d at %s V" % (b, n, vccio[b]) for b, n in sorted(used_banks.items()))))


if __name__ == "__main__":
    main()
