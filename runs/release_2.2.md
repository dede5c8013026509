# Release 2.2

Release 2.2 is commit 57592de. It moves the brightness update into the
frame-setup program (LDM, constants 150 to 154, a 13-bit program counter),
adds the holds without an outline and on split pairs, makes the blend's
dividers non-restoring, seeks to n + 2 after a drop with the done report
held back, registers `ray_gen`'s store paths and gives each camera its own
counts in `pingpong`. `make release` ran on it in a clean clone with an
empty build folder, on the shared 15-core host with `PNR_THREADS=3
TB_JOBS=4 GATE_JOBS=3`, while `.ci/run` ran three times beside it, from 23:28:05
to 01:29:33 UTC (121 minutes). Every step passed except `model-full`, on `match_sunlit` alone as in
releases 2.0 and 2.1, and `pad-timing`, because the interface budget
documents still held the SPI figures of release 2.1's run (below).

    release of 57592de, started 2026-12-23 23:28:05 UTC
    deps            passed        5 s
    synth           passed      867 s
    model-full      failed      297 s
    model           passed      214 s
    tb-fullsize     passed     3275 s
    tb-full         passed     2501 s
    tb-cov          passed     1604 s
    fourstate       passed      691 s
    fourstate-plant passed       69 s
    pnr-seeds       passed     4217 s
    crossings       passed      142 s
    sta             passed       57 s
    placement-png   passed       19 s
    pad-timing      failed       22 s
    bitstream       passed        5 s
    gate-smoke      passed     6415 s
    finished 2026-12-24 01:29:33 UTC
    release: failed: model-full pad-timing

## Results

| Step | Result |
|---|---|
| `synth` | 192 DP16KD, 128 MULT18X18D, 25,154 LUT4, 8,343 CCU2C, 48,213 flip-flops before packing |
| `model-full` | failed on `match_sunlit` alone: gain ratio 0.6565 against 0.6400 (bar 2%). The other seven matching checks pass, the two new ones included (`match_no_outline`: NO_OUTLINE in 260 of 260 frames, no gain moved; `match_split`: SPLIT in 260 of 260, no gain moved). `runs/model/quality.txt` and `quality_gains.txt` came out equal byte for byte to the committed ones, and `match.txt` and `race.txt` equal but for their first line |
| `model` | fill protocol and lookup pipeline models without error, the planted protocol faults each caught |
| `tb-fullsize` | `bev_rear`: 13 passed, 0 failed, four frames bit for bit, `UNDERFLOW_COUNT` 0, latency 65.802 ms against 66.667 ms. Exposures 0.8, 1.0, 1.25, 1.0: 14 passed, 0 failed, gains 522, 522, 503, 503 at frame 3 as the model. Drop on strip 133 of 135 (`seek_drop_second_last`): 10 passed, 0 failed, every lane shows strip 134, 4 fill strips counted |
| `tb-full` | 51 passed, 0 failed |
| `tb-cov` | 8,379 of 8,437 RTL lines, 99.3% (bar 90%) |
| `fourstate`, `fourstate-plant` | no unknown control output in 134.8 us after reset; the planted unknown is caught |
| `pnr-seeds` | committed seed and 3 of 3 others meet every clock (table below) |
| `sta` | committed seed: warp_clk setup slack 1.170 ns, sram_clk 1.560 ns, pix_clk 3.512 ns; worst hold 0.217 ns after the 0.10 ns margin; Fmax agrees with nextpnr on every clock |
| `crossings` | 2,391 pins in 65 groups, 53 asynchronous input pins, 0 failed |
| `placement-png` | no hard block outside its region, worst lane multiplier to cache EBR distance 18 tiles (limit 30), `runs/pnr/placement_cc3c97b_seed1.png` |
| `pad-timing` | failed: `io_budget: these generated blocks differ from the run: spi (doc/io_budget.rst)`. After `make io-budget` wrote both budget documents from this run (39 checks on cc3c97b seed 1, 0 fail), `make pad-timing` on the same routed run in the same clone passed |
| `bitstream` | ecppack wrote it from the committed seed (not committed) |
| `gate-smoke` | probe check 51 passed, 0 failed (222 lane starts, 0 mismatches); smoke run 16 passed, 0 failed, with the brightness case `match_smoke`; with random data on the 112,077 read-write collisions in 77 blocks 16 passed; the planted stuck bit fails the smoke test (12 passed, 4 failed), as required |

| Clock (MHz) | Aim | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| warp_clk | 90 | 100.59 | 92.73 | 99.68 | 92.38 |
| sram_clk | 125 | 155.28 | 144.38 | 149.54 | 144.70 |
| pix_clk | 74.25 | 100.44 | 106.56 | 100.91 | 100.29 |
| clk25 | 25 | 96.76 | 94.08 | 95.60 | 99.12 |
| cam_pclk 0 to 3 | 40 | 96.64 to 110.63 | 92.69 to 119.98 | 97.41 to 115.51 | 90.54 to 124.27 |

The four seeds took 3,647 to 4,217 s side by side on a host that was also
running `tb-fullsize`, `gate-smoke` and CI runs. The committed seed
places 58,425 logic cells (69%), 47,990 flip-flops (57%), 192 EBRs and 128
multipliers, in 1,132 control sets.

The margins on the committed seed are 11.8% on warp_clk and 24.2% on
sram_clk, both above the aim of 10%. Seeds 2 and 4 keep only 3.0% and 2.6%
on warp_clk. The worst warp_clk path of the committed seed now runs from the
registered `go` (`go_to_frame_setup`) into `match_update`'s table write
enable, 7.03 ns of routing in 9.94 ns; no `ray_gen` path is the worst. The
worst sram_clk path is in `tile_server` (queue read into the queue level),
and pix_clk's runs from `run_pix` into `video_out`, 8.11 ns of routing in
9.96 ns. These are from the critical path reports in nextpnr's log of the
committed seed.

Correction, from a later reading of the same routed netlists
(`runs/pnr/margin_release23.md`): the first flop of that warp_clk path is
named after `go_to_frame_setup`'s net because that net feeds its D input, but
its source is `match_update`'s event intake (`event1_full` and
`event1_waited`). The path runs through the footprint test into the table
write enable, and `go` is not on it.

## Before and after

| Figure | Release 2.1 (46fb36b) | Release 2.2 (57592de) |
|---|---|---|
| Logic cells placed (COMB) | 60,198 (71%) | 58,425 (69%) |
| Flip-flops placed | 47,721 (57%) | 47,990 (57%) |
| EBR, multipliers | 191, 129 | 192, 128 |
| Control sets | 1,167 | 1,132 |
| warp_clk, committed seed | 95.94 MHz (6.6%) | 100.59 MHz (11.8%) |
| warp_clk, seeds 2 to 4 | 93.21 to 96.37 MHz | 92.38 to 99.68 MHz |
| sram_clk, committed seed | 131.87 MHz (5.5%) | 155.28 MHz (24.2%) |
| pix_clk, committed seed | 116.86 MHz | 100.44 MHz |
| Worst hold | 0.217 ns | 0.217 ns |
| Crossings | 2,391 pins in 65 groups | 2,391 pins in 65 groups |
| Blend row, unit table | 10,081 LUT4, 7,770 FF, 37 MULT, 0 EBR | 8,434 LUT4, 7,611 FF, 36 MULT, 0 EBR (limits 9,156, 7,832, 39, 0) |
| Program, go to lane start | 4,058 words, 4,071 cycles | 4,544 words of 4,608, 4,557 cycles |
| `EVENT_LEAD` bound, spare in lanes 2 and 3 | 8.8 us | 1.6 us (still 11 lines) |
| Late lane-strips at the bar (`bev_rear`, `bev_far`, `overview`) | 23, 21, 128 | 6, 8, 98 |
| `match_sunlit` gain ratio (0.640, bar 2%) | 0.657 | 0.657 |
| `tb-full` | 43 passed | 51 passed |
| `tb-fullsize` | 13 and 14 passed | 13, 14 and 10 passed |
| Coverage | 97.5% | 99.3% |
| Gate-level smoke | 16 passed | 16 passed |

The blend row comes from `make unit-table` on a clean clone of f0a6707 (the
same RTL); the late lane-strips of release 2.1 are those of the race
model's old seek on the program of this release, `runs/model/race.txt`. The
rest is this run and `runs/release_2.1.md`. pix_clk lost 16 MHz of
margin with the placement and keeps 35%; its worst path is the `run_pix`
level into `video_out`, which did not change.

## Failed steps

`model-full` fails on `match_sunlit` alone, as before. Five ways of choosing
the pixels were tried (specification, "Verification" of the brightness
matching). The check stays in and fails.

`pad-timing` failed because the budget documents were last written from
release 2.1's run, and the routed pad and clock delays of the SPI pins
moved by up to 0.54 ns. Every SPI budget still closes with more than 28 ns
to spare. The documents were written again from this run (`make io-budget
RUN=build/pnr/seed1 IO_PADS=build/signoff/pads.txt RUN_NAME="cc3c97b seed
1"`), and `make pad-timing` then passed on the same routed run. The
release was not run a second time with the new documents.

## Not met and not run

* `match_sunlit` (above).
* warp_clk keeps 2.6% to 3.0% on seeds 2 and 4; only the committed seed
  and seed 3 reach 10%.
* No timing simulation with the SDF was run, and the bitstream was not
  loaded on hardware.
