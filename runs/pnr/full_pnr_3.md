# Whole-design runs of fd377f3 and 3858c3a

Both netlists were placed and routed with nextpnr-ecp5 0.11.1, `--placer
static --router router1`, the SDF written for `scripts/sta.py`.

## fd377f3 with lane bands

Runs pnr-fd377f3-s1 and -s2 were started with the lane bands of
`scripts/floorplan.py` before the placement-only runs of the same netlist
showed that the bands scatter frame_setup (`runs/pnr/floorplan.md`). They
are recorded as they came out.

Both placed in about 35 minutes and routed far more slowly than the runs
without bands: after 2 h 30 min of routing (8,836 and 8,972 s) seed 1 still
had 61,036 arcs to route and seed 2 32,349, and both were still routing when
this record was written. Their placement estimates were warp_clk 27.44 and
47.68 MHz, sram_clk 65.54 and 55.41 MHz, pix_clk 59.58 and 77.57 MHz (seed 1
is the placement of `runs/pnr/floorplan.md`), so they were left to run but
not waited for.

## 3858c3a

Runs pnr-3858c3a-s1, -s2 (routed) and pnr-3858c3a-place-s3 (placement
only), without bands, with `scripts/lsr_invert.py` folding 39 reset
inverters into 9,073 LSR pins.

All three runs reached the placer's final strict legalisation of 74,035
cells about 18 minutes after their start and were still in it two hours
later, when this record was written. A fourth run of the same netlist without `lsr_invert.py`
(pnr-3858c3a-nofold-place-s3) stopped at the same step, so the LSR folding
is not the cause. The netlists of fd377f3 (72,131 cells) and of the reset
change alone passed that step in a few minutes.

The kept copies of e5078a7 are the cause. Run pnr-3858c3a-merged-place-s3
took the same synthesized netlist, removed the keep attribute from its
fabric flip-flops and merged identical ones (`setattr -unset keep`,
`opt_merge -share_all` on the TRELLIS_FF cells without `syn_useioff` in
yosys), which takes the flip-flops from 62,579 back to 60,682, and placed it
with the same options: it passed the strict legalisation in about ten
minutes. Two earlier tries of that run merged the pad registers as well and
failed in packing, which is why the pad registers are left out. The copies
add control sets: the synthesized netlists have 1,863 control sets (clock,
clock enable, LSR and their modes), 943 of them odd-sized, against 1,326
(777 odd) at fd377f3, and a slice holds two flip-flops only when they share
one, with the flip-flops at 75% of the device.

So the commit that should have removed the fan-out paths makes the design
unplaceable with the static placer as it stands. The copies have to come
down to a few per unit, or be made so that whole slices share them; until
then the routed figures of d3a456b (`runs/pnr/full_pnr_2.md`) are the
latest of the whole design.
