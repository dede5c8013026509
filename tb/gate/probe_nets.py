#!/usr/bin/env python3
"""Check that every netlist net the gate-level probes name exists and is driven."""
import argparse
import json
import re
import sys

# dut.name or dut.\escaped.name followed by a space, and an optional bit select
REFERENCE = re.compile(r"\bdut\.(?:\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*))(?:\s*\[(\d+)\])?")
DEFINE = re.compile(r"^\s*`define\s+([A-Za-z_][A-Za-z0-9_]*)", re.MULTILINE)


def missing_macros(rtl_header, gate_header):
    with open(rtl_header) as handle:
        wanted = DEFINE.findall(handle.read())
    with open(gate_header) as handle:
        given = set(DEFINE.findall(handle.read()))
    if not wanted:
        print(f"probe_nets: no probe macros found in {rtl_header}")
        return 1
    missing = [name for name in wanted if name not in given]
    for name in missing:
        print(f"probe_nets: {name} of {rtl_header} has no definition in {gate_header}")
    return len(missing)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("sources", nargs="+")
    parser.add_argument("--macros", nargs=2, metavar=("RTL_HEADER", "GATE_HEADER"),
                        help="every probe macro of the first header must be defined in the second")
    args = parser.parse_args()

    undefined = missing_macros(*args.macros) if args.macros else 0

    names = set()
    for path in args.sources:
        with open(path) as handle:
            for escaped, plain, index in REFERENCE.findall(handle.read()):
                names.add((escaped or plain, int(index) if index else None))
    if not names:
        print("probe_nets: no dut nets found in " + " ".join(args.sources))
        return 1

    with open(args.netlist) as handle:
        module = json.load(handle)["modules"]["svm_top"]
    driven = set()
    for cell in module["cells"].values():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                driven.update(bit for bit in bits if isinstance(bit, int))
    for port in module["ports"].values():
        if port["direction"] != "output":
            driven.update(bit for bit in port["bits"] if isinstance(bit, int))

    # A name can outlive its net in yosys, left on a wire with no driver.
    failed = 0
    for name, select in sorted(names, key=lambda item: (item[0], -1 if item[1] is None else item[1])):
        net = module["netnames"].get(name)
        if net is None or (select is not None and select >= len(net["bits"])):
            print(f"probe_nets: {name} is not in the netlist")
            failed += 1
            continue
        indices = range(len(net["bits"])) if select is None else [select]
        dead = [index for index in indices if isinstance(net["bits"][index], int) and net["bits"][index] not in driven]
        if dead:
            print(f"probe_nets: {name} has undriven bits {dead}")
            failed += 1
    print(f"probe_nets: {len(names) - failed} of {len(names)} probed nets present and driven")
    return 1 if failed or undefined else 0


if __name__ == "__main__":
    sys.exit(main())
