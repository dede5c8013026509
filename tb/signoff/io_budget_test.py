#!/usr/bin/env python3
"""Self-test of scripts/io_budget.py on a run written here from the pin constraints."""

import argparse
import os
import re
import shutil
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "io_budget.py")

REGISTERED = [
    (r"cam_(d|hsync|vsync)\[\d+\]", ["input register"]),
    (r"cam_trigger\[\d+\]", ["output register"]),
    (r"sram_[ab]_(addr\[\d+\]|ce_n|we_n|adv_ld_n)", ["output register"]),
    (r"sram_[ab]_clk", ["DDR output"]),
    (r"sram_[ab]_dq\[\d+\]", ["DDR input", "DDR output", "enable register"]),
    (r"vid_([rgb]\[\d+\]|de|hsync|vsync)", ["output register"]),
    (r"vid_clk", ["DDR output"]),
]

CAMERA_CLOCK = {0: "cam_pclk[0]", 1: "cam_pclk[1]", 2: "cam_pclk[2]", 3: "cam_pclk[3]"}


def escape(name):
    return re.sub(r"([\[\]$])", r"\\\1", name)


def arc(source, sink, low, high=None):
    high = low if high is None else high
    return "        (INTERCONNECT %s %s (%d:%d:%d) (%d:%d:%d))" % (
        escape(source), escape(sink), low, (low + high) // 2, high, low, (low + high) // 2, high)


def cell(kind, name, paths=(), checks=()):
    lines = ["  (CELL", '    (CELLTYPE "%s")' % kind, "    (INSTANCE %s)" % escape(name)]
    if paths:
        lines += ["    (DELAY", "      (ABSOLUTE"]
        lines += ["        (IOPATH %s %s (%d:%d:%d) (%d:%d:%d))" % (a, b, d, d, d, d, d, d) for a, b, d in paths]
        lines += ["      )", "    )"]
    if checks:
        lines += ["    (TIMINGCHECK"]
        lines += ["      (SETUPHOLD (posedge %s) (posedge CLK) (0:0:0) (%d:%d:%d))" % (p, h, h, h) for p, h in checks]
        lines += ["    )"]
    return lines + ["    )"]


def clock_of(port):
    match = re.match(r"cam_(d|hsync|vsync)\[(\d+)\]", port)
    if match:
        index = int(match.group(2))
        camera = index // 16 if match.group(1) == "d" else index
        return CAMERA_CLOCK[camera], 1.487
    if port.startswith("sram_") and port.endswith("_clk"):
        return "sram_clk_ph", 0.15
    if port.startswith("sram_"):
        return "sram_clk", 0.15
    return "pix_clk", 0.15


def names(port):
    match = re.match(r"(sram_[ab]_dq)\[(\d+)\]", port)
    if match:
        pio = "%s_pads.bits[%s].buffer" % match.groups()
        return pio + "$IOL", pio, pio + "$IOL"
    return port, port + "$tr_io", port + "$tr_io$IOL"


def write_run(folder, lpf):
    os.makedirs(folder, exist_ok=True)
    ports = []
    with open(lpf) as handle:
        for line in handle:
            match = re.match(r'\s*LOCATE COMP "([^"]+)"', line)
            if match:
                ports.append(match.group(1))

    pads = ["%-22s %-14s %-16s %8s %9s %9s" % ("port", "clock", "register", "clock ns", "setup ns", "hold ns")]
    arcs = []
    for port in ports:
        kinds = [k for pattern, k in REGISTERED if re.fullmatch(pattern, port)]
        if not kinds:
            continue
        listed, pio, iologic = names(port)
        clock, delay = clock_of(port)
        gbuf = "$gbuf$" + clock + ("$TRELLIS_IO_IN" if clock.startswith("cam_") else "")
        arcs.append(arc(gbuf + "/CLKO", iologic + "/CLK", 0))
        for kind in kinds[0]:
            if kind in ("input register", "DDR input"):
                pads.append("%-22s %-14s %-16s %8.2f %9.2f %9.2f" % (listed, clock, kind, delay, 0.07, 0.60))
                arcs.append(arc(pio + "/O", iologic + "/PADDI", 50))
                if kind == "DDR input":
                    arcs.append(arc(iologic + "/RXDATA0", "read_word_%s/M" % pio, 2000))
            else:
                pads.append("%-22s %-14s %-16s %8.2f %9s %9s   clock to pad %.2f ns" % (
                    listed, clock, kind, delay, "", "", 3.36))
                pin = "IOLTO" if kind == "enable register" else "IOLDO"
                arcs.append(arc(iologic + "/" + pin, pio + "/" + pin, 100))

    for clock in ("sram_clk", "pix_clk"):
        arcs.append(arc("pll_%s/CLKOP" % clock, "$gbuf$%s/CLKI" % clock, 150))
    arcs.append(arc("pll_sram_clk/CLKOS", "$gbuf$sram_clk_ph/CLKI", 150))
    for camera in CAMERA_CLOCK.values():
        arcs.append(arc(camera + "$tr_io/O", "$gbuf$%s$TRELLIS_IO_IN/CLKI" % camera, 250))
    for index, port in enumerate(("spi_sck", "spi_cs_n", "spi_mosi")):
        arcs.append(arc(port + "$tr_io/O", "spi.pin_sync.stage[0]_%d/M" % index, 1990, 2460))
    arcs.append(arc("miso_ff/Q", "spi_miso$tr_io/I", 2430, 2730))
    arcs.append(arc("spi.active_ff/Q", "spi_miso$tr_io$invert_T/A", 680, 810))
    arcs.append(arc("spi_miso$tr_io$invert_T/F", "spi_miso$tr_io/T", 1300, 1530))

    cells = []
    for gbuf in ["$gbuf$sram_clk", "$gbuf$sram_clk_ph", "$gbuf$pix_clk"] + [
            "$gbuf$%s$TRELLIS_IO_IN" % c for c in CAMERA_CLOCK.values()]:
        cells += cell("DCCA", gbuf, [("CLKI", "CLKO", 0)])
    for index in range(3):
        cells += cell("TRELLIS_FF", "spi.pin_sync.stage[0]_%d" % index, [("CLK", "Q", 395)], [("M", 231)])
    cells += cell("TRELLIS_FF", "miso_ff", [("CLK", "Q", 395)])
    cells += cell("TRELLIS_FF", "spi.active_ff", [("CLK", "Q", 395)])
    cells += cell("TRELLIS_COMB", "spi_miso$tr_io$invert_T", [("A", "F", 180)])

    sdf = ["(DELAYFILE", '  (SDFVERSION "3.0")', '  (DESIGN "top")', "  (TIMESCALE 1ps)", "  (CELL",
           '    (CELLTYPE "top")', "    (INSTANCE )", "    (DELAY", "      (ABSOLUTE"]
    sdf += arcs + ["      )", "    )", "    )"] + cells + [")"]
    # pads.txt is written after the run, as scripts/crossings.py does
    with open(os.path.join(folder, "timing.sdf"), "w") as handle:
        handle.write("\n".join(sdf) + "\n")
    with open(os.path.join(folder, "pads.txt"), "w") as handle:
        handle.write("\n".join(pads) + "\n")
    sdf_time = os.path.getmtime(os.path.join(folder, "timing.sdf"))
    os.utime(os.path.join(folder, "pads.txt"), (sdf_time + 1, sdf_time + 1))


def edit(path, old, new):
    with open(path) as handle:
        text = handle.read()
    if old not in text:
        sys.exit("io_budget_test: %r not found in %s" % (old, path))
    with open(path, "w") as handle:
        handle.write(text.replace(old, new, 1))


def run(folder, lpf, extra=(), name="self-test"):
    command = [sys.executable, SCRIPT, folder, "--lpf", lpf, "--run-name", name,
               "--out", os.path.join(folder, "report.txt")] + list(extra)
    return subprocess.run(command, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    failures = []

    good = os.path.join(args.work, "good")
    shutil.rmtree(good, ignore_errors=True)
    write_run(good, args.lpf)
    result = run(good, args.lpf)
    print(result.stdout.splitlines()[-1] if result.stdout else result.stderr.strip())
    if result.returncode != 0 or not re.search(r"io_budget: \d+ checks on self-test, 0 fail", result.stdout):
        print("FAIL a complete run did not pass:\n" + result.stdout + result.stderr)
        sys.exit(1)
    if not (re.search(r"read Q0 setup +[\d.]+ +closes", result.stdout) and
            re.search(r"read Q1 setup +-?[\d.]+ +not used in this run", result.stdout)):
        failures.append("the rising-edge sample of the run was not found")

    # each planted fault must fail with its own message
    faults = [
        ("missing SDF", lambda f: os.remove(os.path.join(f, "timing.sdf")), "timing.sdf is missing"),
        ("unparsed pads.txt line", lambda f: edit(os.path.join(f, "pads.txt"), "cam_d[3] ", "cam_d[3]? "),
         "unparsed line"),
        ("duplicate row", lambda f: edit(os.path.join(f, "pads.txt"),
                                       "sram_b_dq_pads.bits[7].buffer$IOL sram_clk       DDR input",
                                       "sram_b_dq_pads.bits[7].buffer$IOL sram_clk       DDR output"),
         "listed twice"),
        ("dropped pad", lambda f: drop_line(os.path.join(f, "pads.txt"), "vid_g[5] "),
         "pads.txt has no output register of vid_g[5]"),
        ("pads.txt of another design", lambda f: edit(os.path.join(f, "pads.txt"),
                                             "cam_trigger[2]         pix_clk        output register      0.15",
                                             "cam_trigger[2]         pix_clk        output register      0.40"),
         "not the same run"),
        ("pads.txt of an earlier run", lambda f: os.utime(os.path.join(f, "pads.txt"), (0, 0)),
         "older than the run's timing.sdf"),
        ("unparsed SDF line", lambda f: edit(os.path.join(f, "timing.sdf"), "(INTERCONNECT spi_sck",
                                             "(INTERCONNECT spi_sck extra"), "unparsed line"),
        ("missing SPI route", lambda f: drop_line(os.path.join(f, "timing.sdf"), "spi_mosi\\$tr_io/O"),
         "no route from the spi_mosi pad"),
        ("slow camera pad", lambda f: edit(os.path.join(f, "timing.sdf"),
                                           "cam_d\\[5\\]\\$tr_io/O cam_d\\[5\\]\\$tr_io\\$IOL/PADDI (50:50:50)",
                                           "cam_d\\[5\\]\\$tr_io/O cam_d\\[5\\]\\$tr_io\\$IOL/PADDI (6050:6050:6050)"),
         "camera 0 setup"),
    ]
    for name, plant, expected in faults:
        folder = os.path.join(args.work, "bad")
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(good, folder)
        plant(folder)
        sdf, pads = os.path.join(folder, "timing.sdf"), os.path.join(folder, "pads.txt")
        if name != "pads.txt of an earlier run" and os.path.exists(sdf) and os.path.exists(pads):
            os.utime(pads, (os.path.getmtime(sdf) + 1, os.path.getmtime(sdf) + 1))
        result = run(folder, args.lpf)
        output = result.stdout + result.stderr
        if result.returncode == 0 or expected not in output:
            failures.append("%s was not caught (exit %d):\n%s" % (name, result.returncode, output[-600:]))
        else:
            print("io_budget_test: %s caught" % name)

    # a document whose generated block differs from the run fails the check
    document = os.path.join(args.work, "budget.rst")
    with open(document, "w") as handle:
        handle.write("Budget\n======\n\n.. io-budget: video\n\nold table\n\n.. io-budget: end\n")
    others = os.path.join(args.work, "others.rst")
    blocks = re.findall(r"^\[(\w+)\]$", open(os.path.join(good, "report.txt")).read(), re.M)
    with open(others, "w") as handle:
        for block in blocks:
            if block != "video":
                handle.write(".. io-budget: %s\n.. io-budget: end\n\n" % block)
    result = run(good, args.lpf, ["--doc", document, "--doc", others, "--check"])
    if result.returncode == 0 or "differ from the run" not in result.stderr:
        failures.append("a stale document block was not caught:\n" + result.stderr)
    result = run(good, args.lpf, ["--doc", document, "--doc", others])
    check = run(good, args.lpf, ["--doc", document, "--doc", others, "--check"])
    if result.returncode != 0 or check.returncode != 0 or "old table" in open(document).read():
        failures.append("rewriting the documents did not bring them in line:\n" + result.stderr + check.stderr)
    else:
        print("io_budget_test: stale document caught and rewritten")

    # the same figures under the name of another run fail the check as well
    result = run(good, args.lpf, ["--doc", document, "--doc", others, "--check"], "another run")
    if result.returncode == 0 or "name another run than another run" not in result.stderr:
        failures.append("a document that names another run was not caught:\n" + result.stderr)
    else:
        print("io_budget_test: document of another run caught")

    if failures:
        print("\n".join("FAIL " + failure for failure in failures))
        sys.exit(1)
    print("io_budget_test: passed")


def drop_line(path, text):
    with open(path) as handle:
        lines = handle.read().splitlines()
    kept = [line for line in lines if text not in line]
    if len(kept) == len(lines):
        sys.exit("io_budget_test: %r not found in %s" % (text, path))
    with open(path, "w") as handle:
        handle.write("\n".join(kept) + "\n")


if __name__ == "__main__":
    main()
