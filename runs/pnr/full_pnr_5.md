# Place and route after the tile read changes

All runs use nextpnr-ecp5 0.11.1 through `scripts/pnr.sh` (`--placer static`,
router1, the seated floorplan on), four seeds side by side with
`make pnr-seeds`.

## Run pnr-2d207e9 (rotation per set, urgent reads, drop on display)

The netlist of 2d207e9 adds a 32-entry rotation memory to every class of
each tile cache, the urgent flag in the request word and a registered pick
in `tile_server`. Its size hardly moved.

| Netlist | COMB | FF | RAMW | EBR | MULT | Control sets |
|---|---|---|---|---|---|---|
| b538a40 | 57,814 (69%) | 46,453 (55%) | - | 189 | 128 | 1,102 |
| 2d207e9 | 58,196 (69%) | 46,476 (55%) | 2,001 | 189 | 128 | 1,086 |

`make pnr-seeds` (`PNR_THREADS=2`) took 51 minutes with the synthesis.
The committed seed and seeds 2 and 4 met every clock, seed 3 missed
warp_clk by 0.9 MHz.

| Clock (MHz) | Aim | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| warp_clk | 90 | 90.90 | 97.99 | 89.12 (fail) | 96.52 |
| sram_clk | 125 | 147.28 | 133.21 | 137.95 | 144.24 |
| pix_clk | 74.25 | 109.51 | 107.74 | 112.71 | 118.69 |
| cam_pclk 0 to 3 | 40 | 100.49 to 131.35 | 99.30 to 122.85 | 98.65 to 125.69 | 97.62 to 119.16 |
| clk25 | 25 | 107.81 | 108.06 | 109.06 | 113.49 |
| Time (s) | | 2,357 | 2,442 | 2,413 | 2,316 |

    pnr_report: seed3: clock warp_clk at 89.12 MHz, needs 90.00 MHz
    pnr_report: committed seed and 2 of 3 others meet timing

The committed seed had 1% to spare where b538a40 had 10%. On seeds 1 and 3
the worst warp_clk path is the same chain, and none of its cells changed:

    clk-to-q  0.40  0.40 Source lanes[1].lane.cache.wr_ptr_TRELLIS_FF_Q_3.Q
    ...       lanes[1].lane.cache.enter, adv0, take
    routing  0.81  8.06 Net lanes[1].lane.cache.take
    logic    0.19  8.25 Source lanes[1].lane.projection.advance_next_PFUMX_Z_BLUT_LUT4_Z.OFX
    routing  2.75 11.00 Net lanes[1].lane.projection.advance_ne...
    setup    0.00 11.00 Source lanes[1].lane.projection.r2h_delay_25.en_TRELLIS_FF_Q.M

The latency FIFO's full test decides whether C2 can park, which frees C1
and C0 and becomes `in_ready`. `project` subtracted that pop when it decided
its registered enable, so the chain ran on into the 2.75 ns net to the
enable copies, 6.9 ns of routing in all. Its comment said the fanout never
saw tile_cache's ready, which was not so. From efa6697 the enable counts
the queue and this cycle's push only, so a full queue costs one cycle more
and nothing of tile_cache reaches the copies. Lane 0 out of context then
routes at 125.66 MHz against its aim of 120 MHz (`make
build/front/ooc/lane_0/report.json`).

Setup and hold were not checked with `scripts/sta.py` on these runs, and no
crossing check or bitstream was made from them, because the netlist was
replaced before the runs ended.

## Run pnr-efa6697 (the lane urgency level and the project enable)

The netlist of efa6697 adds the lane urgency level and its synchronizer and
takes tile_cache's pop out of project's enable. `make pnr-seeds`
(`PNR_THREADS=3`) with the synthesis took 55 minutes, and every seed met
every clock.

    pnr_report: committed seed and 3 of 3 others meet timing

| Clock (MHz) | Aim | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| warp_clk | 90 | 98.73 | 100.58 | 93.24 | 99.23 |
| sram_clk | 125 | 151.88 | 149.97 | 155.47 | 138.14 |
| pix_clk | 74.25 | 121.97 | 113.71 | 115.07 | 118.48 |
| cam_pclk 0 to 3 | 40 | 96.90 to 124.32 | 106.95 to 119.03 | 100.72 to 124.84 | 112.50 to 120.88 |
| clk25 | 25 | 107.60 | 108.65 | 104.58 | 111.64 |
| Time (s) | | 2,367 | 2,194 | 2,207 | 2,611 |

On the committed seed `make sta` gives a worst setup slack of 0.982 ns on
warp_clk and a worst hold of 0.217 ns after the 0.10 ns margin, and agrees
with nextpnr's Fmax on every clock. `make crossings` found 2,301 crossing
pins in 64 groups and 53 asynchronous input pins, 0 failed (four more pins
than before, the urgency level). `make io-budget` closes 39 of 39 checks and
rewrote the generated tables of the two budget documents from this run.
The lane distances are 12.7 to 13.7 tiles on average and 18 at worst
(limit 30), and no hard block is outside its region.

![placement](placement_efa6697_seed1.png)

The picture shows the committed seed: the four lanes as bands from left to
right, frame_setup in the middle, capture at the left edge and the register
bank and the SRAM side at the bottom right.
