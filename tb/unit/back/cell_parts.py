#!/usr/bin/env python3
"""Logic cells, flip-flops and control sets of a packed unit, by part.

Reads the netlist that nextpnr-ecp5 writes after --pack-only. A flip-flop
belongs to the part whose pattern matches its name. A logic cell of a
distributed RAM belongs to the part that names the RAM, and any other logic
cell is shared out between the parts of the flip-flops, multipliers and
outputs that it feeds. A flip-flop that no pattern names is an error.
"""
import argparse
import collections
import json
import re
import sys

PARTS = {
    "blend": [
        ("input register", r"^(sample_q|cam_ok_q|in_valid_q|[yuv]_tap\[|chroma_fx)"),
        ("horizontal lerps", r"^(base_a|step_a|triple_a|fraction_a|low_b|high_b|lerp_c|h_fy|h_cam|h_valid)"),
        ("sample ride line", r"^ride_line\."),
        ("vertical lerp", r"^(vertical_|bil(\[|_TRELLIS|_valid))"),
        ("gain product", r"^(gained|bil_gain)"),
        ("weighting", r"^weighted"),
        ("accumulation", r"^(sum\[|weight_sum|heaviest|have_heaviest|contributors|single(_TRELLIS|$)|pixel_open|take_)"),
        ("dividers", r"^(div_|divider_|divisor|v_turn|y_quotient|u_quotient|quotient_)"),
        ("divider bypass", r"^(info_line|info_tail|single_line|single_tail|bypass_|kind_q)"),
        ("normalized select", r"^norm_"),
        ("YUV to RGB", r"^(chroma_|product_|red_|blue_|green_|sum_y|sum_info|sum_valid|rgb_|colour_)"),
        ("output", r"^out_"),
        ("matching measurement", r"^(g_measure\.|match_)"),
    ],
    "project": [
        ("enable and queue", r"^(enable_copies|enable_copy|valid|queue|result|push|in_ready)"),
        ("input and normalization", r"^(side_1|x_1|y_1|z_1|offset_2|x_over_2|y_over_2|x_2|y_2|z_2|xm_3|ym_3|zm_3)"),
        ("reciprocal", r"^reciprocal\."),
        ("xm delay", r"^xm_delay"),
        ("xn, yn products", r"^(xn_mul|yn_mul)\."),
        ("square and cone", r"^(xs_16|ys_16|sqx_17|sqy_17|r2q_18|in_cone_|r2h_19)"),
        ("side and camera delays", r"^(cam_delay|side_delay)"),
        ("radial polynomial", r"^(k3_product|h2_21|r2h_delay|h2_mul|h1_25|h1_mul|poly_29)"),
        ("xc delay", r"^(xc_16|yc_16|xc_delay)"),
        ("xd, yd products", r"^(xd_mul|yd_mul)\."),
        ("u, v products", r"^(u_mul|v_mul)\."),
        ("weight root", r"^(weight_root\.|distance)"),
        ("weight division", r"^weight_divide\."),
        ("constants", r"^(g_intrinsic|intrinsic|cam_width|cam_height)"),
    ],
}

COMB_OUTPUTS = ("F", "OFX", "FCO", "WDO0", "WDO1", "WDO2", "WDO3", "WADO0", "WADO1", "WADO2", "WADO3")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="packed netlist from nextpnr-ecp5 --pack-only --write")
    parser.add_argument("--unit", required=True, choices=sorted(PARTS))
    parser.add_argument("--max-control-sets", type=int,
                        help="fail if the flip-flops use more CLK/CE/LSR combinations")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    modules = list(design["modules"].values())
    if len(modules) != 1:
        sys.exit(f"error: expected one flattened module, found {len(modules)}")
    module = modules[0]
    cells = module["cells"]
    patterns = [(part, re.compile(pattern)) for part, pattern in PARTS[args.unit]]

    def part_of(name):
        for part, pattern in patterns:
            if pattern.search(name):
                return part
        return None

    # net sinks
    sinks = collections.defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    sinks[bit].append(name)
    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = name
    outputs = set()
    for port in module["ports"].values():
        if port["direction"] == "output":
            outputs.update(bit for bit in port["bits"] if isinstance(bit, int))

    # flip-flops and control sets
    unnamed = []
    flops = collections.Counter()
    control_sets = set()
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        part = part_of(name)
        if part is None:
            unnamed.append(name)
        flops[part] += 1
        connections = cell["connections"]
        control_sets.add(tuple(tuple(connections.get(port, [])) for port in ("CLK", "CE", "LSR")))
    if unnamed:
        for name in unnamed[:20]:
            print(f"error: no part for flip-flop {name}", file=sys.stderr)
        sys.exit(f"error: {len(unnamed)} flip-flops match no part")

    # logic cells, shared out over what they feed
    shares = {}

    def share_of(name, path):
        if name in shares:
            return shares[name]
        # Two logic cells of one slice can feed each other (LUT output into
        # the wide mux of the other), so a cell already on the path adds nothing.
        if name in path:
            return collections.Counter()
        cell = cells[name]
        direct = part_of(name)
        ram_cell = cell["parameters"].get("MODE") in ("DPRAM", "RAMW_BLOCK")
        if cell["type"] == "TRELLIS_FF" or (direct and ram_cell):
            shares[name] = collections.Counter({direct: 1.0})
            return shares[name]
        path.add(name)
        total = collections.Counter()
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "output":
                continue
            if cell["type"] == "TRELLIS_COMB" and port not in COMB_OUTPUTS:
                continue
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if bit in outputs:
                    total["output"] += 1.0
                for sink in sinks[bit]:
                    for part, weight in share_of(sink, path).items():
                        total[part] += weight
        path.discard(name)
        if not total:
            shares[name] = total
            return total
        scale = sum(total.values())
        shares[name] = collections.Counter({part: weight / scale for part, weight in total.items()})
        return shares[name]

    # A cell without a data output (the carry feeds that nextpnr adds at
    # the ends of a chain) goes with the chain next to it.
    def resolved_share(name):
        share = share_of(name, set())
        seen = {name}
        current = name
        while not share:
            neighbours = [drivers.get(bit) for bit in cells[current]["connections"].get("FCI", [])]
            neighbours += [sink for bit in cells[current]["connections"].get("FCO", []) for sink in sinks[bit]]
            neighbours = [cell for cell in neighbours if cell and cell not in seen]
            if not neighbours:
                return collections.Counter({part_of(name) or "no part found": 1.0})
            current = neighbours[0]
            seen.add(current)
            share = share_of(current, set())
        return share

    sys.setrecursionlimit(100000)
    comb = collections.Counter()
    multipliers = collections.Counter()
    ramw = 0
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_COMB":
            for part, weight in resolved_share(name).items():
                comb[part] += weight
        elif cell["type"] == "MULT18X18D":
            share = resolved_share(name)
            multipliers[max(share, key=share.get)] += 1
        elif cell["type"] == "TRELLIS_RAMW":
            ramw += 1
        elif cell["type"] != "TRELLIS_FF":
            sys.exit(f"error: unexpected cell type {cell['type']} ({name})")

    order = [part for part, _ in PARTS[args.unit]]
    order += sorted(part for part in set(comb) | set(flops) | set(multipliers) if part not in order)
    print(f"{'Part':<26}{'COMB':>8}{'FF':>8}{'MULT':>6}")
    for part in order:
        if round(comb[part]) or flops[part] or multipliers[part]:
            print(f"{part:<26}{comb[part]:>8.0f}{flops[part]:>8}{multipliers[part]:>6}")
    print(f"{'total':<26}{sum(comb.values()):>8.0f}{sum(flops.values()):>8}{sum(multipliers.values()):>6}")
    print(f"RAMW {ramw}, control sets {len(control_sets)}")
    if args.max_control_sets is not None and len(control_sets) > args.max_control_sets:
        sys.exit(f"error: {len(control_sets)} control sets, limit {args.max_control_sets}")


if __name__ == "__main__":
    main()
