#!/usr/bin/env python3
"""Logic, flip-flops, block RAMs and multipliers of each unit beside the requirements' unit table."""

import argparse
import json
import re
import sys

# The customer requirements, unit table: count, LUTs, RAMs and multipliers
# of each row, for all instances together.
REQUIRED = [
    ("Capture, frame sync, write packing", 4, 2800, 16, 0),
    ("SRAM controller, ping-pong arbiter, parity", 2, 3000, 4, 0),
    ("View direction, sine/cosine, camera select", 4, 10400, 8, 36),
    ("Projection: division and distortion polynomial", 4, 12800, 4, 48),
    ("Tile cache and bilinear bank crossbar", 4, 11200, 72, 0),
    ("Bilinear and inverse-distance blend", 4, 6000, 0, 24),
    ("Reorder, overlay, video out", 1, 2400, 10, 0),
    ("Register bus, calibration, health monitor", 1, 1400, 4, 0),
]
REQUIRED_TOTAL = (50000, 118, 108)

# Instance paths under svm_top of each row, tried in order. The last two
# rows have no counterpart in the requirements.
UNITS = [
    (REQUIRED[0][0], "``capture`` and camera pads", r"cam\[\d+\]\..*"),
    (REQUIRED[1][0], "``sram_ctrl`` x2, ``pingpong``, ``tile_server``, SRAM pads",
     r"(sram_[ab]|sram_[ab]_(dq_pads|clock|control_pads)|pingpong|tile_server|cam_size_to_sram)\..*"),
    (REQUIRED[2][0], "``ray_gen`` x4, ``frame_setup``", r"(lanes\[\d+\]\.lane\.rays|frame_setup)\..*"),
    (REQUIRED[3][0], "``project`` x4", r"lanes\[\d+\]\.lane\.projection\..*"),
    (REQUIRED[4][0], "``tile_cache`` x4, lane FIFOs x8",
     r"(lanes\[\d+\]\.lane\.cache|lanes\[\d+\]\.(request|fill)_fifo)\..*"),
    (REQUIRED[5][0], "``blend`` x4, ``match_update``", r"(lanes\[\d+\]\.lane\.blender|match_update)\..*"),
    (REQUIRED[6][0], "``video_out``, video and trigger pads", r"(video_out|video_pads|video_clock|trigger_pads)\..*"),
    (REQUIRED[7][0], "``regbank``", r"regbank\..*"),
    ("(none)", "lane control and ring write in ``lane`` x4", r"lanes\[\d+\]\.lane\..*"),
    ("(none)", "PLLs, reset synchronizers, crossings, top level", r".*"),
]

# nextpnr's LUT4 count before packing: a carry cell is two LUTs, and a
# 16 by 4 distributed RAM four read LUTs and two write LUTs.
LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
COUNTED = {"TRELLIS_FF": "ff", "DP16KD": "ebr", "MULT18X18D": "mult"}
UNCOUNTED = {"PFUMX", "L6MUX21", "TRELLIS_IO", "IDDRX1F", "ODDRX1F", "IFS1P3DX", "OFS1P3DX", "OFS1P3BX",
             "BB", "DCCA", "EHXPLLL", "$_TBUF_", "$scopeinfo"}

DEVICE = {"lut": 83640, "ff": 83640, "ebr": 208, "mult": 156}


class TableError(Exception):
    pass


def add(counts, cell_type, number):
    if cell_type in LUT_WEIGHT:
        counts["lut"] = counts.get("lut", 0) + LUT_WEIGHT[cell_type] * number
    elif cell_type in COUNTED:
        key = COUNTED[cell_type]
        counts[key] = counts.get(key, 0) + number
    elif cell_type not in UNCOUNTED:
        raise TableError("cell type %s is neither counted nor known to be left out" % cell_type)


def unit_of(path):
    for index, (_, _, pattern) in enumerate(UNITS):
        if re.fullmatch(pattern, path):
            return index
    raise TableError("no unit takes %s" % path)


# Inputs

STAT_IGNORED = re.compile(r"^\s*(\+-+Local Count, excluding submodules\.|\+-+Count including submodules\.|\|"
                          r"|\d+ (wires|wire bits|public wires|public wire bits|ports|port bits|memories|"
                          r"memory bits|processes)|- (memories|memory bits|processes))\s*$")


def read_stat(path, top, flat=False):
    """Local cell counts and submodules of each module in a yosys stat."""
    modules = {}
    current = None
    in_submodules = False
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        heading = re.match(r"^=== (.+) ===$", line)
        if heading:
            if heading.group(1) == "design hierarchy":
                break
            current = {"cells": {}, "submodules": {}}
            modules[heading.group(1)] = current
            in_submodules = False
            continue
        if current is None or not line.strip() or STAT_IGNORED.match(line):
            continue
        if re.match(r"^\s*\d+ cells$", line):
            in_submodules = False
            continue
        if re.match(r"^\s*\d+ submodules$", line):
            in_submodules = True
            continue
        entry = re.match(r"^\s*(\d+)\s+(\S+)$", line)
        if not entry:
            raise TableError("%s:%d: unparsed line: %s" % (path, number, line))
        kind = "submodules" if in_submodules else "cells"
        current[kind][entry.group(2)] = current[kind].get(entry.group(2), 0) + int(entry.group(1))
    else:
        if not flat:
            raise TableError("%s has no design hierarchy section, so the run did not finish" % path)
    if flat and (list(modules) != [top] or modules[top]["submodules"]):
        raise TableError("%s is not the statistic of a flattened %s" % (path, top))
    if top not in modules:
        raise TableError("%s has no module %s" % (path, top))
    return modules


def tally_stat(modules, top):
    rows = [dict() for _ in UNITS]
    totals = {}
    seen = set()

    def walk(name, path, multiple, depth):
        if depth > 64:
            raise TableError("module hierarchy too deep at %s" % name)
        seen.add(name)
        module = modules[name]
        own = name.split("$%s." % top, 1)[1] if "$%s." % top in name else path
        index = unit_of(own + ".x") if own else len(UNITS) - 1
        for cell_type, number in module["cells"].items():
            add(rows[index], cell_type, number * multiple)
            add(totals, cell_type, number * multiple)
        for child, number in module["submodules"].items():
            if child not in modules:
                raise TableError("submodule %s of %s has no statistic" % (child, name))
            walk(child, own, multiple * number, depth + 1)

    walk(top, "", 1, 0)
    local = {}
    for cell_type, number in modules[top]["cells"].items():
        add(local, cell_type, number)
    if local.get("lut", 0) > totals.get("lut", 0) / 2:
        raise TableError("%s holds most of the logic itself, so the hierarchy was not kept "
                         "(read_slang needs --keep-hierarchy)" % top)
    unused = sorted(set(modules) - seen)
    if unused:
        raise TableError("module %s is not below %s" % (unused[0], top))
    return rows, totals


def tally_json(path, top):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    if top not in modules:
        raise TableError("%s has no module %s" % (path, top))
    rows = [dict() for _ in UNITS]
    totals = {}
    unnamed = {}

    def walk(name, prefix, depth):
        if depth > 64:
            raise TableError("module hierarchy too deep at %s" % name)
        for cell_name, cell in modules[name]["cells"].items():
            if cell["type"] in modules and not modules[cell["type"]].get("attributes", {}).get("blackbox"):
                walk(cell["type"], prefix + cell_name + ".", depth + 1)
                continue
            full = prefix + cell_name
            add(totals, cell["type"], 1)
            if full.startswith("$"):
                add(unnamed, cell["type"], 1)
            else:
                add(rows[unit_of(full)], cell["type"], 1)

    walk(top, "", 0)
    return rows, totals, unnamed


# Output

def number(value):
    return "{:,}".format(value)


def table_lines(rows, totals, unnamed, flat):
    header = ["Requirements' unit", "Built as", "Count", "LUTs required", "LUT4 built", "FF built",
              "RAMs required", "EBR built", "Mult. required", "Mult. built"]
    body = []
    for index, (label, built, _) in enumerate(UNITS):
        counts = rows[index]
        required = [r for r in REQUIRED if r[0] == label]
        if required:
            _, count, luts, rams, mults = required[0]
            body.append([label, built, str(count), number(luts), number(counts.get("lut", 0)),
                         number(counts.get("ff", 0)), str(rams), str(counts.get("ebr", 0)), str(mults),
                         str(counts.get("mult", 0))])
        else:
            body.append([label, built, "", "0", number(counts.get("lut", 0)), number(counts.get("ff", 0)),
                         "0", str(counts.get("ebr", 0)), "0", str(counts.get("mult", 0))])
    if unnamed:
        body.append(["(none)", "cells without an instance path", "", "", number(unnamed.get("lut", 0)),
                     number(unnamed.get("ff", 0)), "", str(unnamed.get("ebr", 0)), "",
                     str(unnamed.get("mult", 0))])
    luts, rams, mults = REQUIRED_TOTAL
    body.append(["Total", "", "", number(luts), number(totals.get("lut", 0)), number(totals.get("ff", 0)),
                 str(rams), str(totals.get("ebr", 0)), str(mults), str(totals.get("mult", 0))])
    if flat:
        body.append(["Total, flattened", "", "", "", number(flat.get("lut", 0)), number(flat.get("ff", 0)), "",
                     str(flat.get("ebr", 0)), "", str(flat.get("mult", 0))])
        totals = flat
    body.append(["Share of the device", "", "", "", "%d%%" % round(100.0 * totals.get("lut", 0) / DEVICE["lut"]),
                 "%d%%" % round(100.0 * totals.get("ff", 0) / DEVICE["ff"]), "",
                 "%d%%" % round(100.0 * totals.get("ebr", 0) / DEVICE["ebr"]), "",
                 "%d%%" % round(100.0 * totals.get("mult", 0) / DEVICE["mult"])])
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell if cell else "     -" for cell in row[1:])
    return lines + [""]


def check_sums(rows, totals, unnamed):
    for key in ("lut", "ff", "ebr", "mult"):
        summed = sum(row.get(key, 0) for row in rows) + unnamed.get(key, 0)
        if summed != totals.get(key, 0):
            raise TableError("the units hold %d %s, the design %d" % (summed, key, totals.get(key, 0)))


def update_doc(path, lines):
    with open(path) as handle:
        text = handle.read().splitlines()
    if ".. unit-table: begin" not in text or ".. unit-table: end" not in text:
        raise TableError("%s has no unit-table markers" % path)
    start, end = text.index(".. unit-table: begin"), text.index(".. unit-table: end")
    if end < start:
        raise TableError("%s: the unit-table end marker comes first" % path)
    text[start + 1:end] = [""] + lines
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input", help="yosys stat of a synthesis with its hierarchy kept, or a JSON netlist")
    parser.add_argument("--top", default="svm_top")
    parser.add_argument("--flat", help="yosys stat of the flattened synthesis of the same sources")
    parser.add_argument("--doc", help="document whose unit table to rewrite")
    args = parser.parse_args()

    try:
        if args.input.endswith(".json"):
            rows, totals, unnamed = tally_json(args.input, args.top)
        else:
            rows, totals = tally_stat(read_stat(args.input, args.top), args.top)
            unnamed = {}
        check_sums(rows, totals, unnamed)
        flat = {}
        if args.flat:
            for cell_type, count in read_stat(args.flat, args.top, flat=True)[args.top]["cells"].items():
                add(flat, cell_type, count)
        lines = table_lines(rows, totals, unnamed, flat)
        if args.doc:
            update_doc(args.doc, lines)
    except (TableError, OSError, ValueError, KeyError) as error:
        sys.exit("unit_table: %s" % error)
    sys.stdout.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
