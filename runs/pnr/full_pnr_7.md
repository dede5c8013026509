# Place and route of the two-word fill port

The netlist of 1e6b00a gives the fill ports of lanes 0 and 1 two words a
cycle: their fill FIFOs hold a word pair an entry (512 by 72 bits, one EBR
more each), `tile_server` pairs the words and `tile_cache` writes both. The
run is the `pnr-seeds` step of `make release` at 274e8ec, in a clean clone
with an empty build folder (nextpnr-ecp5 0.11.1, `--placer static`,
router1, the seated floorplan, `PNR_THREADS=3`). Only the model and its
records changed between 1e6b00a and 274e8ec.

| Netlist | LUT4 (synthesis) | COMB | FF | EBR | MULT | Control sets |
|---|---|---|---|---|---|---|
| b481028 (release 1.1) | 26,488 | 58,589 (70%) | 46,499 (55%) | 189 | 128 | 1,086 |
| 1e6b00a | 26,380 | 58,503 (69%) | 46,798 (55%) | 191 (91%) | 128 | 1,089 |

The 299 more flip-flops are the second word of the fill registers of lanes 0
and 1 in `tile_server`, in their fill FIFOs' write and read stages and in
their caches, and the even word that `tile_server` holds. The floorplan gives lanes 0 and 1 the extra EBR of their fill FIFO
(43 DP16KD each, against 42 in lanes 2 and 3). Every seed met every clock.

    pnr_report: committed seed and 3 of 3 others meet timing

| Clock (MHz) | Aim | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| warp_clk | 90 | 98.02 | 93.91 | 97.24 | 102.40 |
| sram_clk | 125 | 152.14 | 148.88 | 143.82 | 144.74 |
| pix_clk | 74.25 | 110.89 | 109.71 | 114.52 | 115.66 |
| cam_pclk 0 to 3 | 40 | 99.32 to 114.03 | 104.96 to 124.39 | 101.02 to 112.17 | 104.80 to 131.42 |
| clk25 | 25 | 96.59 | 103.76 | 104.50 | 93.29 |
| Time (s) | | 3,064 | 2,868 | 3,240 | 3,311 |

The committed seed keeps 8.9% on warp_clk, against 1.2% on b481028. The
change did not touch the path that limited b481028. The placer put its
cells differently, and the worst warp_clk paths of all four seeds still lie
in `ray_gen`'s control: from the issue stage's `copy_last` or the registered
drop decision, through the next-state logic of the walk, into the address of
the constant store (seed 1) or the setup unit's operand register (seeds 2 to
4), with 7.1 to 8.6 ns of routing on every seed. On seed 1:

    clk-to-q  0.40  0.40 Source lanes[2].lane.rays.g_issue_coord[2].g_half[1].copy_last_TRELLIS_FF_Q.Q
    routing  1.64  3.89 Net lanes[2].lane.rays.blocked_next_LUT4_Z_D[2] (77,35) -> (71,50)
    routing  1.17  7.56 Net lanes[2].lane.rays.col_penultimate_LUT4_D_Z_LUT4_C_D_LUT4_C_A[3] (67,47) -> (67,31)
    routing  1.38 10.03 Net lanes[2].lane.rays.store_addr[1] (64,31) -> (60,22)
    setup    0.17 10.20 Source lanes[2].lane.rays.store.0.1.ADB6
    Info: 2.20 ns logic, 8.00 ns routing

A run of `make pnr-seeds` on the working tree before the last
`tile_server` change (even word held on `out_write`, never committed) met
warp_clk on three of four seeds, and its seed 3 reached 88.14 MHz on the same kind of path in
lane 2. The margin therefore depends on the placement, and this path is
still the first to register if warp_clk needs more. Its sram_clk path ran
from the queue read pointer into the enable of the held even word, which
the committed form removed (`runs/ooc/tile_server.txt`).

On the committed seed `make sta` gives a worst setup slack of 0.909 ns on
warp_clk and a worst hold of 0.217 ns after the 0.10 ns margin, and agrees
with nextpnr's Fmax on every clock. `make crossings` found 2,306 crossing
pins in 64 groups and 53 asynchronous input pins, 0 failed. The lane
distances are 12.7 to 13.7 tiles on average and 18 at worst (limit 30), and
no hard block is outside its region. The release's `pad-timing` step
failed, because the SPI pad delays moved by up to 0.2 ns and the budget
documents held the figures of b481028. `make io-budget` on this run rewrote
them (39 of 39 checks close, 71e3eb3), `make pad-timing` on the same run
then passed, and the release was run again at 71e3eb3 (release 1.2). Its
routed committed seed is byte for byte the same, and every figure above
but the run times (2,268 to 2,579 s) repeats.

![placement](placement_1e6b00a_seed1.png)
