# Release 2.3

Release 2.3 is commit d1287e1. Its netlist is that of 511349f, the last
commit that changed what place and route reads, and it carries main's tile
path: `tile_server` reads back to back, 8-word tiles in 64 sets and every
fill port paired. Two mends of the flow and the simulation checks come with
it. Every routed seed now gets the SDF setup-and-hold check, and a seed
meets timing only when nextpnr's setup and that check's setup and hold all
close. `ray_gen` compares its plane copies only once a clear or a selector
step has loaded them, and a reset synchronizer starts in reset in Verilator
as the configuration leaves it. Both RTL changes sit in Verilator-only
blocks, so the netlist is the same as without them.

`make release` ran on d1287e1 in a clean clone with an empty build folder,
on the shared 15-core host with `PNR_THREADS=3 TB_JOBS=4 GATE_JOBS=3`, while
other testbench runs and one `.ci/run` shared the host, from 22:19:11 to
23:25:20 UTC (66 minutes). Every step passed except `model-full`, on
`match_sunlit` alone as in releases 2.0 to 2.2.

    release of d1287e1, started 2026-12-24 22:19:11 UTC
    deps            passed        6 s
    synth           passed      507 s
    model-full      failed      187 s
    model           passed      368 s
    tb-fullsize     passed     2021 s
    tb-full         passed     1659 s
    tb-cov          passed      831 s
    fourstate       passed      178 s
    fourstate-plant passed       33 s
    pnr-seeds       passed     3298 s
    crossings       passed       85 s
    sta             passed       41 s
    placement-png   passed       12 s
    pad-timing      passed       17 s
    bitstream       passed        3 s
    gate-smoke      passed     2631 s
    finished 2026-12-24 23:25:20 UTC
    release: failed: model-full

## Results

| Step | Result |
|---|---|
| `synth` | 194 DP16KD, 128 MULT18X18D, 27,968 LUT4, 8,375 CCU2C, 48,846 flip-flops before packing |
| `model-full` | failed on `match_sunlit` alone: gain ratio 0.6565 against 0.6400 (bar 2%). `runs/model/quality.txt`, `quality_gains.txt`, `match.txt` and `race.txt` came out equal byte for byte to the committed ones |
| `model` | fill protocol (3,998,576 states) and lookup pipeline (945,376 states, and 613,824 with a second set) without error, every planted protocol fault caught |
| `tb-fullsize` | `bev_rear`: 13 passed, 0 failed, four frames bit for bit, `UNDERFLOW_COUNT` 0, latency 65.802 ms against 66.667 ms. Exposures 0.8, 1.0, 1.25, 1.0: 14 passed. Drop on strip 133 of 135: 10 passed, 4 fill strips counted. `bev_rear` at the bar's rates: 14 passed, 0 fill strips |
| `tb-full` | 51 passed, 0 failed, and `slow_reads` 11 passed |
| `tb-cov` | 8,412 of 8,472 RTL lines, 99.3% (bar 90%) |
| `fourstate`, `fourstate-plant` | no unknown control output in 134.78 us after reset; the planted unknown is caught |
| `pnr-seeds` | all four seeds meet setup and hold on every clock (tables below), "committed seed and 3 of 3 others meet setup and hold" |
| `sta` | committed seed: warp_clk setup slack 1.628 ns, sram_clk 1.293 ns, pix_clk 4.992 ns; worst hold 0.217 ns after the 0.10 ns margin; Fmax agrees with nextpnr on every clock |
| `crossings` | 2,397 pins in 65 groups, 53 asynchronous input pins, 0 failed |
| `placement-png` | no hard block outside its region, worst lane multiplier to cache EBR distance 18 tiles (limit 30), `runs/pnr/placement_511349f_seed1.png` |
| `pad-timing` | 39 checks on 511349f seed 1, 0 fail; it wrote both budget documents from this run, and only the SPI figures and the run's name changed (the SRAM read capture keeps Q0 with 3.14 ns of setup and 1.43 ns of hold) |
| `bitstream` | ecppack wrote it from the committed seed (not committed) |
| `gate-smoke` | probe check 51 passed, 0 failed (222 lane starts, 0 mismatches); smoke run 16 passed, 0 failed; with random data on the 134,385 read-write collisions in 77 blocks 16 passed; the planted stuck bit fails the smoke test (12 passed, 4 failed), as required |

Setup, from nextpnr's final Fmax lines, which the SDF check reproduces on
every clock of every seed:

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| warp_clk | 90 | 105.45 | 97.56 | 97.65 | 96.39 |
| sram_clk | 125 | 149.10 | 143.39 | 151.63 | 147.58 |
| pix_clk | 74.25 | 117.98 | 109.60 | 115.23 | 111.67 |
| clk25 | 25 | 75.54 | 69.93 | 65.76 | 79.14 |
| cam_pclk 0 to 3 | 40 | 89.09 to 111.53 | 91.77 to 116.16 | 89.07 to 123.38 | 91.51 to 125.00 |

Hold, worst slack in ns after the 0.10 ns margin, from `scripts/sta.py` on
each seed's SDF (0 failing endpoints on every clock of every seed; clk27
has no checked path):

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| warp_clk | 0.217 | 0.259 | 0.217 | 0.259 |
| sram_clk | 0.259 | 0.217 | 0.217 | 0.217 |
| pix_clk | 0.259 | 0.259 | 0.217 | 0.259 |
| clk25, cam_pclk 0 to 3 | 0.259 | 0.259 | 0.259 | 0.259 to 0.261 |

    pnr_report: committed seed and 3 of 3 others meet setup and hold
    warp_clk below its 10% margin aim: seed2 8.4%, seed3 8.5%, seed4 7.1%
    worst warp_clk path of seed1: lanes[1].lane.cache.c1_block_... -> lanes[1].lane.cache.c2_missing_q_....DI, 2.39 ns logic, 7.09 ns routing

The four seeds took 2,479 to 3,261 s side by side. The committed seed
places 64,583 logic cells (77%), 48,623 flip-flops (58%), 194 EBRs (93%)
and 128 multipliers, in 1,131 control sets.

The committed seed keeps 17.2% on warp_clk and 19.3% on sram_clk. Seeds 2
to 4 meet warp_clk with 7.1% to 8.5%, below the project's aim of 10%. On
every seed the worst warp_clk path is `tile_cache`'s C1 tag compare
(`c1_block`) into the registered miss (`c2_missing_q`), with 7.09 to 8.17 ns
of routing. The worst sram_clk path is a fill FIFO's read pointer
synchronizer into its write side on seeds 2 to 4, and a capture FIFO's EBR
output on the committed seed.

## Before and after

| Figure | Release 2.2 (57592de) | Release 2.3 (d1287e1) |
|---|---|---|
| Logic cells placed (COMB) | 58,425 (69%) | 64,583 (77%) |
| Flip-flops placed | 47,990 (57%) | 48,623 (58%) |
| EBR, multipliers | 192, 128 | 194, 128 |
| Control sets | 1,132 | 1,131 |
| warp_clk, committed seed | 100.59 MHz (11.8%) | 105.45 MHz (17.2%) |
| warp_clk, seeds 2 to 4 | 92.38 to 99.68 MHz | 96.39 to 97.65 MHz |
| sram_clk, committed seed | 155.28 MHz (24.2%) | 149.10 MHz (19.3%) |
| sram_clk, seeds 2 to 4 | 144.38 to 149.54 MHz | 143.39 to 151.63 MHz |
| pix_clk, committed seed | 100.44 MHz | 117.98 MHz |
| Worst hold | 0.217 ns, committed seed alone | 0.217 ns, on each of the four seeds |
| Crossings | 2,391 pins in 65 groups | 2,397 pins in 65 groups |
| Late lane-strips at the bar, all 25 frames | 129 | 80 (`overview` alone) |
| `bev_rear` at the bar's rates, full size | 22 fill strips (release 2.2's RTL, `runs/tb/fullsize_release23.md`) | 0 fill strips |
| `tb-fullsize` | 13, 14 and 10 passed | 13, 14, 10 and 14 passed |
| Coverage | 99.3% (8,379 of 8,437) | 99.3% (8,412 of 8,472) |
| Gate-level smoke | 16 passed | 16 passed |

The late lane-strips are those of `make model-race` (`runs/model/race.txt`,
equal to this run's). The rest is this run and `runs/release_2.2.md`.

## Failed steps

`model-full` fails on `match_sunlit` alone, as before (gain ratio 0.6565
against 0.6400, bar 2%). The check stays in and fails.

## Not met and not run

* `match_sunlit` (above).
* warp_clk keeps 7.1% to 8.5% on seeds 2 to 4, below the project's 10% aim.
* The release ran at d1287e1, before the top-level reset-edge case
  (`make tb-reset-edge`) was added at 1a2cafd; that case runs in `make tb`
  and `make tb-full` from then on, and not in this release's `tb-full`.
* No timing simulation with the SDF was run, and the bitstream was not
  loaded on hardware.
