# Whole-design timing of commit d3a456b, every failing path

This record covers one placement and three place-and-route runs of commit
d3a456b, the first runs read with `scripts/sta.py`.

## Placement only

Run pnr-d3a456b-place-s1: nextpnr-ecp5 0.11.1, `--85k --package CABGA554
--speed 8 --placer static --seed 1 --no-route --sdf`, constraints
`constraints/svm.lpf`, no lane regions. Run time 19 minutes. The figures are
the placer's estimated net delays, read by `scripts/sta.py`, whose Fmax
agreed with nextpnr's own on all eight clocks:

    sta: pix_clk Fmax 69.26 MHz, nextpnr 69.26 MHz, agree
    sta: sram_clk Fmax 75.04 MHz, nextpnr 75.04 MHz, agree
    sta: warp_clk Fmax 58.59 MHz, nextpnr 58.59 MHz, agree

| Clock | Period (ns) | Endpoints | Worst setup (ns) | Failing | Worst hold (ns) |
|---|---|---|---|---|---|
| warp_clk | 11.111 | 137,958 | -5.957 | 8,744 | 0.150 |
| sram_clk | 8.000 | 4,602 | -5.326 | 886 | 0.150 |
| pix_clk | 13.468 | 8,028 | -0.971 | 1 | 0.150 |
| cam_pclk[0..3] | 25.000 | 425 each | 10.076 to 13.597 | 0 | 0.150 |
| clk25 | 40.000 | 2,024 | 27.102 | 0 | 0.150 |

The failing endpoints fall into a few groups, by the units at the two ends
of the path (lanes folded together):

| Clock | Endpoints | Worst slack (ns) | From | To |
|---|---|---|---|---|
| warp_clk | 24 | -5.96 | `lanes[*].lane.blender` | `lanes[*].lane` |
| warp_clk | 2366 | -5.48 | `lanes[*].lane.cache` | `lanes[*].lane.cache` |
| warp_clk | 3952 | -5.39 | `lanes[*].lane.projection` | `lanes[*].lane.rays` |
| sram_clk | 169 | -5.33 | `cam[*].capture.fifo` | `cam[*].capture.fifo` |
| warp_clk | 63 | -4.87 | `lanes[*].lane.projection` | `lanes[*].lane.projection` |
| warp_clk | 658 | -4.72 | `lanes[*].lane.rays` | `lanes[*].lane.rays` |
| sram_clk | 214 | -4.46 | `tile_server` | `lanes[*].fill_fifo` |
| warp_clk | 371 | -4.24 | `lanes[*].lane.blender` | `lanes[*].lane.blender` |
| sram_clk | 36 | -3.59 | `sram_a_control_pads` | `sram_a_dq_pads.bits[*]` |
| sram_clk | 48 | -3.40 | `sram_a_control_pads` | `sram` |
| warp_clk | 172 | -3.37 | `lanes[*].lane.cache` | `lanes[*].request_fifo` |
| sram_clk | 56 | -2.91 | `sram_reset.domain_sync` | `lanes[*].request_fifo` |
| warp_clk | 606 | -2.89 | `go_to_frame_setup` | `frame_setup` |
| sram_clk | 33 | -2.60 | `pingpong` | `pingpong` |
| warp_clk | 38 | -2.46 | `lanes[*].request_fifo` | `lanes[*].lane.cache` |
| sram_clk | 54 | -2.35 | `sram_reset.domain_sync` | `lanes[*].fill_fifo` |
| warp_clk | 33 | -2.32 | `regbank.active.0` | `frame_setup` |
| sram_clk | 101 | -2.28 | `lanes[*].request_fifo` | `lanes[*].request_fifo` |

With the lanes folded together there are 40 groups. The 18 above hold
8,994 of the 9,631 failing endpoints; the rest fail by 2.20 ns or less.

## Causes

Three kinds of path account for nearly all of the misses.

* A stall or advance decision that fans out to a whole pipeline stage. The
  largest group (3,952 endpoints) starts at `project`'s registered advance
  flop and ends at the clock enables of every `ray_gen` accumulator, 5.6 ns
  of it on one net. The tile cache's C2 hit and pick logic drives the C0
  enables in the same way (2,366 endpoints), and `go` from its handshake
  drives `frame_setup`'s start (606).
* Ports between units that are not registered on both sides: the lane's
  ring address after the blend output (the worst path, `(strip % 3)`, a
  product and two sums in one cycle), the tile server's fill write into a
  lane FIFO across the die and its full compare, the capture FIFOs' read
  sides, which the round robin of `pingpong` chains together.
* Resets released from one flop to the whole domain: the SRAM pad clear,
  one flop and an inverter, reaches every SRAM address, control and data pad
  register with 9.5 ns of wire, and the `sram_clk` domain reset reaches the
  lane FIFOs and the SRAM controllers late.

Hold is met everywhere with the project's 0.10 ns margin, on estimated
delays. The camera clocks and clk25 pass.

## Routed

Runs pnr-d3a456b-s1..s3: the same netlist and options with `--router
router1`, seeds 1 to 3 side by side, no lane regions, `--sdf` and
`--post-route scripts/crossings.py`.

| Seed | Result | Run time |
|---|---|---|
| 1 | stopped after 1 h 55 min; router1 had slowed to about 1,100 s per 1,000 iterations with 297,000 arcs left | - |
| 2 | routed, 5,658 s of routing, 2 h 13 min in all, 2.9 GB | 7,972 s |
| 3 | routed, 13,911 s of routing (the last 20,000 arcs took about an hour), 4 h 28 min in all | 16,068 s |

Seed 2, nextpnr's report:

    ERROR: Max frequency for clock                  '$glbnet$warp_clk': 58.40 MHz (FAIL at 90.00 MHz)
    Info: Max frequency for clock                   '$glbnet$pix_clk': 82.40 MHz (PASS at 74.25 MHz)
    ERROR: Max frequency for clock                  '$glbnet$sram_clk': 104.90 MHz (FAIL at 125.00 MHz)

`scripts/sta.py` on its SDF (routed delays, Fmax agreeing with nextpnr on
all eight clocks):

| Clock | Target | Routed Fmax | Failing endpoints | Worst hold slack |
|---|---|---|---|---|
| warp_clk | 90 MHz | 58.40 MHz | 1,079 | 0.258 ns |
| sram_clk | 125 MHz | 104.90 MHz | 151 | 0.259 ns |
| pix_clk | 74.25 MHz | 82.40 MHz | 0 | 0.259 ns |
| cam_pclk[0..3] | 40 MHz | 86.03 to 106.69 MHz | 0 | 0.259 ns |
| clk25 | 25 MHz | 88.93 MHz | 0 | 0.261 ns |

Seed 3 routed as well: warp_clk 60.77 MHz with 565 failing endpoints,
sram_clk 103.14 MHz with 142, pix_clk 100.67 MHz, cameras 86.40 to
117.77 MHz, clk25 86.32 MHz, worst hold slack 0.258 ns, every Fmax again
equal to nextpnr's.

Hold is met on every clock with the 0.10 ns margin already taken off.
Routing brought the failing endpoints from 9,631 (placement estimate) down
to 1,230 in 14 groups:

| Clock | Endpoints | Worst slack (ns) | From | To |
|---|---|---|---|---|
| warp_clk | 24 | -6.01 | `lanes[*].lane.blender` | `lanes[*].lane` |
| warp_clk | 42 | -2.97 | `lanes[*].lane.projection` | `lanes[*].lane.rays` |
| warp_clk | 117 | -2.96 | `lanes[*].lane.rays` | `lanes[*].lane.rays` |
| warp_clk | 42 | -1.93 | `lanes[*].lane.projection` | `lanes[*].lane.projection` |
| warp_clk | 73 | -1.91 | `lanes[*].lane.cache` | `lanes[*].request_fifo` |
| warp_clk | 347 | -1.58 | `frame_setup` | `frame_setup` |
| sram_clk | 15 | -1.53 | `sram_a_control_pads` | `sram` |
| sram_clk | 39 | -1.18 | `lanes[*].request_fifo.rd_guard` | `lanes[*].request_fifo` |
| warp_clk | 433 | -0.98 | `lanes[*].lane.cache` | `lanes[*].lane.cache` |
| sram_clk | 39 | -0.96 | `tile_server` | `lanes[*].fill_fifo` |
| sram_clk | 7 | -0.35 | `sram_a_control_pads` | `sram_a_dq_pads.bits[*]` |
| sram_clk | 49 | -0.24 | `cam[*].capture.fifo` | `cam[*].capture.fifo` |
| sram_clk | 2 | -0.12 | `sram_a_control_pads` | `sram_b_dq_pads.bits[*]` |
| warp_clk | 1 | -0.01 | `lanes[*].lane.blender` | `lanes[*].lane.blender` |

The worst group is the ring address after the blend output, which commit
addff1a splits into two stages. The next ones (project into ray_gen, ray_gen
inside, the request FIFO write, frame_setup inside) are the fan-out paths
that commits e5078a7 and fd377f3 address.

The crossing check on the routed arcs of seed 2 passes: 2,293 pins in 64
groups, 0 failed, 47 asynchronous input pins. The largest share of its
bound that any crossing uses is 30% (`sram_clk` to `cam_pclk[0]` Gray
pointer, 2.40 ns against 8.00 ns). Two faults of the check itself were
found on this design and fixed before that result: it took the data inputs
of a 36-bit pseudo dual-port EBR (DIB) as belonging to the read port, and it
took single-port ROMs for dual-clock memories.

Utilisation of the routed design (nextpnr's pack report, every run of this
netlist):

    Info:          TRELLIS_IO:     242/    365    66%
    Info:              DP16KD:     189/    208    90%
    Info:          MULT18X18D:     132/    156    84%
    Info:          TRELLIS_FF:   50785/  83640    60%
    Info:        TRELLIS_COMB:   71557/  83640    85%

against the requirements' 50,000 LUTs, 118 EBRs and 108 multipliers (see the
specification's "Memories and multipliers").

`placement_d3a456b_seed2.png` is the routed placement of seed 2, coloured as
in `full_pnr_1.md` (lane 0 red, 1 orange, 2 green, 3 blue). Without lane
bands every lane spreads over most of the die. `scripts/lane_distance.py` on
the same design, in tiles from each multiplier of a lane to the nearest
tile-cache EBR of that lane:

| Lane | Multipliers | Cache EBRs | Multiplier columns | EBR columns | Mean | Worst |
|---|---|---|---|---|---|---|
| 0 | 31 | 20 | 4 to 118 | 4 to 28 | 33.0 | 104 |
| 1 | 31 | 20 | 5 to 119 | 8 to 49 | 26.3 | 98 |
| 2 | 31 | 20 | 8 to 115 | 31 to 73 | 26.8 | 56 |
| 3 | 31 | 20 | 23 to 96 | 10 to 96 | 15.2 | 23 |
