# First place and route of the whole design

Runs pnr-full-s1-router1 and pnr-full-s1..s4-router2. nextpnr-ecp5 0.11.1,
`--85k --package CABGA554 --speed 8 --placer static`, constraints
`constraints/svm.lpf`, no allow-fail or allow-unconstrained option, no lane
regions (`PNR_FLOORPLAN` unset).

| Run | Netlist | Seed | Router |
|---|---|---|---|
| pnr-full-s1-router1 | working tree between 689b3ef and 8757232, during the tile cache rework (71,603 COMB) | 1 | router1 |
| pnr-full-s1..s4-router2 | commit eafa312 (71,654 COMB) | 1 to 4 | router2 |

## Utilisation

From the pack of commit eafa312, which every run shares within 0.1%:

    Info:          TRELLIS_IO:     242/    365    66%
    Info:              DP16KD:     189/    208    90%
    Info:          MULT18X18D:     132/    156    84%
    Info:          TRELLIS_FF:   50177/  83640    59%
    Info:        TRELLIS_COMB:   71654/  83640    85%
    Info:        TRELLIS_RAMW:    2541/  10455    24%

Against the specification's tables: 189 EBRs where the requirements list
118 (the reorder ring alone takes 72), 132 multipliers against 108, and
about 72,000 logic cells against 50,000 LUTs. The section "Memories and
multipliers" of the specification gives the breakdown.

## Timing after placement

nextpnr prints the critical paths only after routing, so the figures below
are the placer's estimates. Targets are 90 MHz (warp_clk), 74.25 MHz
(pix_clk) and 125 MHz (sram_clk). The camera clocks and reg_clk pass.

| Run | warp_clk | pix_clk | sram_clk | Placement |
|---|---|---|---|---|
| pnr-full-s1-router1 | 46.8 MHz | 68.1 MHz | 59.5 MHz | 887 s of annealing |
| pnr-full-s1-router2 | 53.4 MHz | 75.2 MHz | 67.2 MHz | 1,202 s |
| pnr-full-s2-router2 | 53.8 MHz | 62.8 MHz | 70.4 MHz | 1,040 s |
| pnr-full-s3-router2 | 56.1 MHz | 62.5 MHz | 68.6 MHz | 946 s |
| pnr-full-s4-router2 | 52.6 MHz | 60.7 MHz | 57.7 MHz | 1,143 s |

Every unit meets one third above its clock out of context (`runs/ooc/`), so
the loss is in the interconnect of the whole device. At 85% of the logic
cells the placer spreads each unit over a large area, and the paths between
units (the crossing FIFOs, the frame_setup constant bus, the ring reads
from 72 EBRs, the page memory read) run across the die.

## Routing

router1 on seed 1 had 348,093 arcs to route and finished after 8,749 s of
routing (2 h 52 min for the whole run, 2.9 GB resident):

    Info:       1000 |      113        886 |  113   886 |    347232|      18.20      18.20|
    Info:     423000 |    67318     349816 |  310   690 |    131967|       8.04    1734.94|
    Info:    1049000 |   262636     772093 |  419   581 |     11340|      13.00    7172.14|
    Info:    1180662 |   307018     858922 |   94   543 |         0|       9.15    8748.60|
    Info: Routing complete.

Routed Fmax of run pnr-full-s1-router1 (nextpnr's own timer, seed 1):

| Clock | Target | Routed Fmax | Worst path |
|---|---|---|---|
| warp_clk | 90 MHz | 61.02 MHz, fails | lane 2: blend output register to the ring address, `(strip % 3)` base plus `line[2:0] * 480` plus column in one cycle, 7.20 ns logic and 9.19 ns wire |
| sram_clk | 125 MHz | 69.00 MHz, fails | tile server queue read and push logic, then 2.66 ns of wire to lane 3's fill FIFO and its full compare, 3.60 ns logic and 10.89 ns wire |
| pix_clk | 74.25 MHz | 85.35 MHz | video_out line counter compares |
| cam_pclk[0..3] | 40 MHz | 86.7 to 110.2 MHz | capture FIFO write to full flag |
| clk25 | 25 MHz | 93.15 MHz | |

    ERROR: Max frequency for clock                  '$glbnet$warp_clk': 61.02 MHz (FAIL at 90.00 MHz)
    Info: Max frequency for clock                   '$glbnet$pix_clk': 85.35 MHz (PASS at 74.25 MHz)
    ERROR: Max frequency for clock                  '$glbnet$sram_clk': 69.00 MHz (FAIL at 125.00 MHz)

Only a few endpoints fail. The slack histogram has three bins below zero
and each of them holds fewer than 1,085 endpoints, so the misses are a set of
long paths rather than a design that is slow everywhere. nextpnr prints one
path a clock, so the full list of failing paths was not available from this
run; the setup and hold check `scripts/sta.py`, written afterwards, reads
every path from the SDF of later runs. This run wrote no SDF, and nextpnr
reports no hold figure, so it has no hold result.

router2 on the four seeds of eafa312 did not converge: after 20 to 25
iterations (about 35 minutes each) the overused wires were between 8,600 and
20,000 and growing again, so those runs were stopped.

| Seed | Overused wires, iteration 10 | Iteration 20 |
|---|---|---|
| 1 | 11,903 | not reached before the stop at 19 (20,180) |
| 2 | 9,586 | 10,260 |
| 3 | 9,145 | 8,640 |
| 4 | 8,783 | 12,240 |

## Placement picture and lane distances

`placement_seed3.png` shows the placement of run pnr-full-s3-place (eafa312,
seed 3, static placer, `--no-route`, same estimates as pnr-full-s3-router2).
One square is a tile, coloured by the unit that holds most of its cells: lane
0 red, lane 1 orange, lane 2 green, lane 3 blue, capture purple, SRAM logic
cyan, video pink, frame setup olive, register bank brown, grey for the rest.
Black squares are multipliers and EBRs. Every lane is spread over most of the
die.

`scripts/lane_distance.py` on the same placement, in tiles from each
multiplier of a lane to the nearest tile-cache EBR of that lane:

| Lane | Multipliers | Cache EBRs | Multiplier columns | EBR columns | Mean | Worst |
|---|---|---|---|---|---|---|
| 0 | 31 | 20 | 14 to 119 | 42 to 80 | 40.1 | 88 |
| 1 | 31 | 20 | 9 to 119 | 6 to 60 | 32.4 | 73 |
| 2 | 31 | 20 | 5 to 100 | 4 to 33 | 33.1 | 90 |
| 3 | 31 | 20 | 9 to 110 | 10 to 69 | 27.6 | 77 |

All four lanes' column ranges overlap. This is the scattering the
requirements warn of, and the lane regions of `scripts/floorplan.py` are the
planned fix; they were not applied in these runs.

## Crossings

The placer's estimate of the worst delay between every pair of clocks is at
most 5.95 ns (clk25 to cam_pclk[3]), and every pair is below the bound of
the specification's crossing list (8.0 ns for sram_clk pairs, 11.1 ns for
warp_clk pairs, 13.4 ns for pix_clk pairs, 25.0 ns for camera and reg_clk
pairs). These are placement estimates. The check on routed arcs
(`scripts/crossings.py`) did not run on the whole design, because no run
finished routing.

## Not done

One run finished routing, on a netlist of an uncommitted working tree, and it
misses warp_clk and sram_clk. There is no hold figure, no bitstream and no
routed crossing check for it. The lane regions of `scripts/floorplan.py` were
not applied: a first heap run with them on an earlier netlist was stopped
after three placer iterations, before placement finished, and was not
repeated.
