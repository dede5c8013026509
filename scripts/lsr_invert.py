# Fold the inverters in front of flip-flop resets into the slices' LSR
# inversion, run by nextpnr-ecp5 as its --pre-pack script.
#
# The RTL resets are active low, so synthesis puts a LUT inverter between a
# reset net and the LSR pins. When the reset comes from a global buffer, that
# LUT takes it off the global network and drives every LSR over general
# routing. Here each such LUT is bypassed: its flip-flops take the reset net
# itself on LSR with LSRMUX set to INV, which is the same function. Other
# loads of the LUT keep it.

import os


def constant_level(net):
    """0 or 1 for an unconnected pin or a net driven by a constant, else None."""
    if net is None or net.driver.cell is None:
        return 0
    kind = str(net.driver.cell.type)
    if kind == "GND":
        return 0
    if kind == "VCC":
        return 1
    return None


def inverted_input(cell):
    """Input pin of a LUT4 that, with its other inputs tied, inverts that pin."""
    if cell.type != "LUT4" or "INIT" not in cell.params:
        return None
    text = str(cell.params["INIT"]).strip()
    init = int(text, 2) if set(text) <= {"0", "1"} else int(text, 0)
    pins = ("A", "B", "C", "D")
    levels = {p: constant_level(cell.ports[p].net if p in cell.ports else None) for p in pins}
    live = [p for p in pins if levels[p] is None]
    if len(live) != 1:
        return None
    pin = live[0]
    row = sum(levels[p] << i for i, p in enumerate(pins) if p != pin)
    low = (init >> row) & 1
    high = (init >> (row | (1 << pins.index(pin)))) & 1
    return pin if (low, high) == (1, 0) else None


def fold():
    folded_luts = 0
    folded_pins = 0
    for name, cell in list(ctx.cells):  # noqa: F821
        pin = inverted_input(cell)
        if pin is None or "Z" not in cell.ports or cell.ports["Z"].net is None:
            continue
        source = cell.ports[pin].net
        output = cell.ports["Z"].net
        users = [u for u in list(output.users)
                 if u.cell.type == "TRELLIS_FF" and u.port == "LSR"
                 and ("LSRMUX" not in u.cell.params or str(u.cell.params["LSRMUX"]).strip() == "LSR")]
        if not users:
            continue
        for user in users:
            ff = user.cell.name
            ctx.disconnectPort(ff, "LSR")  # noqa: F821
            ctx.connectPort(source.name, ff, "LSR")  # noqa: F821
            user.cell.setParam("LSRMUX", "INV")
            folded_pins += 1
        folded_luts += 1
    print("lsr_invert: %d inverters folded into %d LSR pins" % (folded_luts, folded_pins))
    limit = int(os.environ.get("LSR_INVERT_MIN", "0"))
    if folded_luts < limit:
        raise RuntimeError("lsr_invert: expected at least %d inverters in front of resets, found %d"
                           % (limit, folded_luts))


fold()
