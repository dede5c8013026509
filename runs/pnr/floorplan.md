# Lane floorplan of the whole design

Each warp lane gets one full-height band of columns, and its multipliers
and block RAMs are constrained to that band by `scripts/floorplan.py`, which
nextpnr runs as its `--pre-place` script. The lane's logic cells are left
free. We rely on the static placer here: it spreads and legalises the hard
blocks first, fixes them, and only then finishes spreading the logic, so each
lane's logic follows its own multipliers and EBRs into the band. A region on
logic cells would only act in the placer's final legaliser, which searches
outwards from wherever the solver left a cell, so we do not use one.

The script finds the lanes from the cell names. The indexed instance array
that holds the most multipliers is the lane array (here `lanes[0]` to
`lanes[3]`), and the flow adds the reorder ring of each lane
(`video_out.g_ring[N]`) through `FLOORPLAN_ATTACH` in `mk/flow.mk`. The
shared units (frame_setup, regbank, tile_server, pingpong, video_out logic,
capture, SRAM controllers) are not constrained.

## Device and bands

The LFE5U-85F has its MULT18X18D sites in three rows (Y10, Y34, Y58) and its
DP16KD sites in four (Y22, Y46, Y70, Y82), 52 sites a row between X4 and
X120. Column bands therefore give every lane the same share of both. A
band that spans all three multiplier rows keeps every multiplier within 12
rows of an EBR row.

Each lane needs 31 multipliers (blend 9, projection 17, ray generator 4,
ring address 1) and 42 EBRs (tile cache 20, ray tables 2, request and fill
FIFO 1 each, reorder ring 18). The script cuts the columns of the scarcer
resource (EBR, 91% of the device) in proportion to the lanes' demand, which
for four equal lanes gives 13 site columns a band.

| Band | Columns | Multipliers used/sites | EBRs used/sites | Logic sites | Lane logic cells |
|---|---|---|---|---|---|
| lane 0 | X0-X31 | 31/39 (79%) | 42/52 (81%) | 20,400 | 13,635 |
| lane 1 | X32-X60 | 31/39 (79%) | 42/52 (81%) | 19,720 | 13,601 |
| lane 2 | X61-X91 | 31/39 (79%) | 42/52 (81%) | 21,080 | 15,625 |
| lane 3 | X92-X126 | 31/39 (79%) | 42/52 (81%) | 22,440 | 15,691 |

The hard blocks left free are 8 multipliers and 15 EBRs of frame_setup,
4 capture FIFO EBRs and 2 regbank EBRs. They fit in the 32 multiplier and
40 EBR sites that the bands leave over. The script refuses a plan in which a
lane needs more than 90% of its band's sites of either kind
(`FLOORPLAN_FILL`), because the EBRs are already at 91% of the device and a
fuller band leaves the legaliser no room. The logic cell counts are the
`lanes[N].lane` cells of the placement below (fill and request FIFOs not
included).

## Runs

Placement only, on the netlist of commit d3a456b (71,654 TRELLIS_COMB, 189
DP16KD, 132 MULT18X18D), nextpnr-ecp5 0.11.1, seed 1:

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json svm_top.json --lpf constraints/svm.lpf \
      --seed 1 --placer static --threads 4 --pre-place scripts/floorplan.py --no-route \
      --write placed.json --report report.json

This is what `make pnr-place` runs (through `scripts/pnr.sh` with
`PNR_STAGE=place`). The baseline is the same netlist without regions, seeds 1
to 3 of the full runs of that commit.

| Run | Regions | warp_clk | pix_clk | sram_clk | Wirelength | SA time |
|---|---|---|---|---|---|---|
| baseline seed 1 | none | 58.59 MHz | 69.26 MHz | 75.04 MHz | 624,126 | 165 s |
| baseline seed 2 | none | 45.71 MHz | 65.60 MHz | 67.24 MHz | 565,215 | 1,115 s |
| baseline seed 3 | none | 52.56 MHz | 76.85 MHz | 71.40 MHz | 588,856 | 932 s |
| floor-ring (default) | lane hard blocks and reorder ring | 59.23 MHz | 76.12 MHz | 74.37 MHz | 523,270 | 1,080 s |
| floor-noring | lane hard blocks, ring free | 60.57 MHz | 68.67 MHz | 69.15 MHz | 532,379 | 887 s |
| floor-noring-fifo | as floor-noring, fill and request FIFOs free | 53.32 MHz | 68.96 MHz | 70.78 MHz | 522,397 | 948 s |
| floor-ring-fifo | as floor-ring, fill and request FIFOs free | 60.44 MHz | 71.09 MHz | 73.02 MHz | 532,803 | 1,106 s |

Targets are 90 MHz (warp_clk), 74.25 MHz (pix_clk) and 125 MHz (sram_clk).
The figures are the placer's estimates, and the wirelength is the half
perimeter sum at the end of its annealing. The camera clocks and clk25 pass
in every run.

Lane distances (`scripts/lane_distance.py --regions`), in tiles from each
multiplier of a lane to the nearest tile-cache EBR of that lane, with the
middle 80% of the lane's logic columns and the share of its logic cells
inside its own band:

| Run | Lane | Multiplier columns | Mean | Worst | Logic columns | Logic in band |
|---|---|---|---|---|---|---|
| baseline seed 1 | 0 | 4-114 | 23.5 | 57 | 16-118 | 20% |
| | 1 | 5-118 | 25.8 | 74 | 8-115 | 10% |
| | 2 | 4-91 | 29.6 | 53 | 9-80 | 36% |
| | 3 | 8-119 | 26.7 | 62 | 15-116 | 42% |
| floor-ring | 0 | 4-27 | 12.7 | 15 | 4-26 | 95% |
| | 1 | 32-59 | 13.4 | 22 | 25-55 | 80% |
| | 2 | 62-91 | 13.8 | 25 | 58-91 | 76% |
| | 3 | 92-119 | 13.4 | 20 | 93-122 | 92% |

`runs/pnr/floorplan_seed1.png` shows the floor-ring placement in the colours
of `placement_seed3.png`, with the band edges dotted. Each lane now holds
its band, and the shared units sit between and below them.

## Findings

The bands do what they are for. The worst distance from a lane multiplier
to its cache falls from 53-74 tiles to 15-25, no two lanes share columns,
and the total wirelength drops by 7% to 16% against the three baseline
seeds.

The clock estimates move much less. warp_clk gains 0.6 MHz on the same
seed. Its worst endpoints in the baseline placement are inside a lane (blend
output to the ring address, about 20 LUT and carry levels, projection to the
ray generator, cache to cache), so they are set by logic depth, and the
floorplan cannot reach 90 MHz before those paths are pipelined. sram_clk is
unchanged, because its worst path (tile_server queue to a lane's fill FIFO
full flag) runs from the shared tile_server to all four bands. pix_clk rose
from 69.3 MHz to 76.1 MHz on seed 1, but the baseline seeds alone spread
from 65.6 MHz to 76.9 MHz, so we do not count that as a gain of the
floorplan.

Leaving the reorder ring free (floor-noring) gave 1.3 MHz more on warp_clk,
but 7.5 MHz less on pix_clk and 5 MHz less on sram_clk, and lanes 1 and 2
overlapped. The second pair of runs left the fill and request FIFO EBRs
free as well, so that they could move towards tile_server and shorten the
sram_clk side of each crossing. sram_clk did not improve in either run
(70.8 MHz and 73.0 MHz), warp_clk fell to 53.3 MHz without the ring, and
with the ring the SA timing cost ended 55% higher than in floor-ring. The
default is therefore floor-ring, and `make pnr`, `make pnr-seeds` and
`make pnr-place` use it unless `PNR_FLOORPLAN=0` is given.

## Checks

`make floorplan-check` runs the planner on a model of the device rows and
must refuse five bad plans (full bands, a low fill limit, more multipliers
than the device, a hard block of a lane that does not exist, no lane
array). With the fill comparison weakened to the plain site count, it
reports two of them as accepted and fails. On the whole design,
`FLOORPLAN_FILL=0.7` stops nextpnr before placement with
`floorplan: lane 0 needs 31 MULT18X18D, its band X0-X31 holds 39, more than 70% of it`.

## What failed or was not checked

Two of the four runs with regions placed a few lane hard blocks outside
their own band. In floor-noring one multiplier of lane 2
(`lanes[2].lane.blender.lerp_c[3]_CCU2C_A1_S1_MULT18X18D_A9`) ended at
X59, inside the band of lane 1, and in floor-ring-fifo two cache EBRs of
lane 1 ended at X28 and X31, inside the band of lane 0. We have not found
which placer step moves them out of their region, and it may happen on
other seeds of the default too. `scripts/lane_distance.py`
now fails a placement with any lane multiplier or cache EBR outside its
band when it is given the bands (`--regions`), and `make pnr-place` passes
them. The default floor-ring run had no such stray.

The four region sets were all the same column bands, and no other band
shape was tried. No run with the floorplan was routed in this round, so
there is no routed Fmax, hold figure or routing time for it. Only seed 1 was placed with
regions. The estimates use the placer's own delay model, and nextpnr prints
no critical path before routing, so the causes above are read from a
timing report of the baseline placement, not from these runs.

## Bands on a later netlist, and why they are off by default

Runs pnr-fd377f3-place-s1 and pnr-fd377f3-floor-place-s1: commit fd377f3
(67,426 TRELLIS_COMB, 189 DP16KD, 128 MULT18X18D), seed 1, placement only,
without and with the bands, read with `scripts/sta.py`:

| Run | warp_clk | sram_clk | pix_clk | Worst warp_clk path |
|---|---|---|---|---|
| no bands | 53.27 MHz | 53.21 MHz | 68.69 MHz | project into ray_gen, -7.66 ns |
| bands with ring | 27.44 MHz | 65.54 MHz | 59.58 MHz | inside frame_setup, -25.33 ns |

With the bands, the 15 EBRs and 8 multipliers of frame_setup are left to
the sites that the lane bands do not use, which lie across the whole die, and
frame_setup's multiplexer tree between them reaches 30 ns. The bands are
therefore off by default (`PNR_FLOORPLAN ?= 0` in `mk/flow.mk`). A region of
its own for frame_setup, or bands that leave one block of EBR and multiplier
columns to the shared units, was not tried. The two routed runs of fd377f3
that were started with the bands (pnr-fd377f3-s1 and -s2) are recorded in
`runs/pnr/full_pnr_3.md`.
