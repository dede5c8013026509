# Release 2.1

Release 2.1 is commit 46fb36b. Its RTL is that of 13f7fd0, release 2.0 with
the partner test in `match_update` (specification, "Pair table"); the later
commits change documents and records only. `make release` ran on it in a
clean clone with an empty build folder, on the shared 15-core host with
`PNR_THREADS=3 TB_JOBS=3 GATE_JOBS=3`, in 68 minutes (15:43:59 to 16:51:52
UTC). Every step passed except `model-full`, on `match_sunlit` alone, as in
release 2.0.

    release of 46fb36b, started 2026-12-23 15:43:59 UTC
    synth           passed      634 s
    model-full      failed      426 s
    model           passed      190 s
    tb-fullsize     passed     2746 s
    tb-full         passed     1850 s
    tb-cov          passed      954 s
    fourstate       passed      350 s
    fourstate-plant passed       52 s
    pnr-seeds       passed     2815 s
    crossings       passed      113 s
    sta             passed       60 s
    placement-png   passed       17 s
    pad-timing      passed       24 s
    bitstream       passed        5 s
    gate-smoke      passed     3439 s
    finished 2026-12-23 16:51:52 UTC
    release: failed: model-full

## Results

| Step | Result |
|---|---|
| `synth` | 191 DP16KD, 129 MULT18X18D, 26,985 LUT4, 8,397 CCU2C, 47,944 flip-flops before packing |
| `model-full` | failed on `match_sunlit` alone: gain ratio 0.6565 against 0.6400 (bar 2%), largest last zone step 1.20%. The other five matching checks pass; PSNR at unit gains 52.10 to 63.57 dB and with gains 50.25 to 64.37 dB on every test view (bar 45 dB). `runs/model/quality.txt`, `quality_gains.txt` and `race.txt` came out equal byte for byte to the committed ones, and `match.txt` equal but for its first line, which names the command |
| `model` | fill protocol and lookup pipeline models without error, the planted protocol faults each caught |
| `tb-fullsize` | `bev_rear`: 13 passed, 0 failed, four frames bit for bit, `UNDERFLOW_COUNT` 0, latency 65.802 ms against 66.667 ms. Exposures 0.8, 1.0, 1.25, 1.0: 14 passed, 0 failed, three frames with the model's gains and pair table, 0 differ, every gain moving the right way (522, 522, 503, 503 at frame 3). Both side by side in 2,746 s (`runs/tb/fullsize.md`) |
| `tb-full` | 43 passed, 0 failed |
| `tb-cov` | 7,930 of 8,135 RTL lines, 97.5% (bar 90%) |
| `fourstate`, `fourstate-plant` | no unknown control output after reset; the planted unknown is caught |
| `pnr-seeds` | committed seed and 3 of 3 others meet every clock (table below) |
| `sta` | committed seed: warp_clk slack 0.688 ns, sram_clk 0.417 ns, pix_clk 4.911 ns; worst hold 0.217 ns after the 0.10 ns margin, on warp_clk; Fmax agrees with nextpnr on every clock |
| `crossings` | 2,391 pins in 65 groups, 53 asynchronous input pins, 0 failed |
| `placement-png` | no hard block outside its region, worst lane multiplier to cache EBR distance 18 tiles (limit 30) |
| `pad-timing` | 39 checks on 13f7fd0 seed 1, 0 fail, and the budget documents match the run |
| `bitstream` | ecppack wrote it from the committed seed (1,754,096 bytes, not committed) |
| `gate-smoke` | probe check 43 passed, 0 failed (178 lane starts, 0 mismatches); smoke run 16 passed, 0 failed, with the brightness case `match_smoke`; with random data on the 104,877 read-write collisions in 69 blocks 16 passed; the planted stuck bit fails the smoke test (12 passed, 4 failed), as required |

| Clock (MHz) | Aim | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| warp_clk | 90 | 95.94 | 94.16 | 96.37 | 93.21 |
| sram_clk | 125 | 131.87 | 146.84 | 133.16 | 142.47 |
| pix_clk | 74.25 | 116.86 | 112.60 | 117.73 | 116.65 |
| clk25 | 25 | 101.54 | 106.06 | 98.16 | 95.91 |
| cam_pclk 0 to 3 | 40 | 89.17 to 112.63 | 81.27 to 109.53 | 82.46 to 112.23 | 85.35 to 116.52 |
| Time (s) | | 2,710 | 2,810 | 2,681 | 2,708 |

The routed configuration of every seed is equal byte for byte to that of
the run before the commit on the same RTL (`runs/pnr/full_pnr_9.md`, build
p11), from which the interface budgets came, and so is the placement
picture, `runs/pnr/placement_13f7fd0_seed1.png`. The committed seed places
60,198 logic cells (71%), 47,721 flip-flops (57%), 191 EBRs and 129
multipliers, in 1,167 control sets.

## Before and after

| Figure | Release 1.2 (71e3eb3) | Release 2.0 (bb60101) | Release 2.1 (46fb36b) |
|---|---|---|---|
| Logic cells placed (COMB) | 58,503 (69%) | 59,460 (71%) | 60,198 (71%) |
| Flip-flops placed | 46,798 (55%) | 47,703 (57%) | 47,721 (57%) |
| EBR, multipliers | 191, 128 | 191, 129 | 191, 129 |
| Control sets | 1,089 | 1,167 | 1,167 |
| warp_clk, committed seed | 98.02 MHz (8.9%) | 99.70 MHz (10.8%) | 95.94 MHz (6.6%) |
| warp_clk, seeds 2 to 4 | 93.91 to 102.40 MHz | 96.04 to 100.76 MHz | 93.21 to 96.37 MHz |
| sram_clk, committed seed | 152.14 MHz | 155.71 MHz | 131.87 MHz |
| Worst hold | 0.217 ns | 0.217 ns | 0.217 ns |
| Crossings | 2,306 pins in 64 groups | 2,391 pins in 65 groups | 2,391 pins in 65 groups |
| Blend row, unit table | 8,324 LUT4, 7,120 FF, 36 MULT, 0 EBR | 9,951 LUT4, 7,752 FF, 37 MULT, 0 EBR | 10,081 LUT4 (limit 9,156), 7,770 FF (limit 7,832), 37 MULT (limit 39), 0 EBR |
| Capture row, unit table | 1,296 LUT4, 1,448 FF, 4 EBR, 0 MULT | unchanged | unchanged |
| `match_sunlit` gain ratio (0.640, bar 2%) | no matching | 0.683 | 0.657 |
| PSNR, every test view | 52.10 to 63.57 dB | the same at unit gains, 50.25 to 64.37 dB with gains | the same as 2.0 |
| `tb-full` | 33 passed | 42 passed, 1 failed; 43 passed in the second run | 43 passed |
| `tb-fullsize` | 12 passed | 13 and 14 passed | 13 and 14 passed |
| Coverage | 96.8% | 97.5% | 97.5% |
| Gate-level smoke | 14 passed | 16 passed | 16 passed |

The blend row figures come from `make unit-table` (`doc/units.rst`); the
rest of each column is its release record (`runs/release_1.2.md`,
`runs/release_2.0.md`). The warp_clk margin of the committed seed fell from
10.8% to 6.6% with the partner test. Its worst path on the committed seed
is in `ray_gen`'s walk control of lane 2, 8.41 ns of routing in 10.42 ns,
ending in its run flag. The worst warp_clk paths of releases 1.2 and 2.0
were in `ray_gen` too, and none is in `match_update`, so the margin follows the
placement. sram_clk fell to 131.87 MHz on the committed seed; its worst path
is in `pingpong`'s frame counting, 5.90 ns of routing in 7.58 ns. The
interface budgets hold on this run: 39 checks and none failing, of which
31 close and 8 are cases that the design does not use. Both paths are from the
critical path reports of nextpnr's log of the committed seed.

## Second run, with the install step

`make release` now runs `make deps` (the install step of the README) first
and lists it in its summary. It ran again on 5224040, which has the RTL of
46fb36b and that change, in a clean clone with an empty build folder and
the same settings, in 63 minutes (17:36:33 to 18:39:16 UTC). Every step
passed except `model-full`, again on `match_sunlit` alone.

    release of 5224040, started 2026-12-23 17:36:33 UTC
    deps            passed        5 s
    synth           passed      611 s
    model-full      failed      304 s
    model           passed      155 s
    tb-fullsize     passed     2479 s
    tb-full         passed     1483 s
    tb-cov          passed      874 s
    fourstate       passed      357 s
    fourstate-plant passed       53 s
    pnr-seeds       passed     2460 s
    crossings       passed      143 s
    sta             passed       60 s
    placement-png   passed       15 s
    pad-timing      passed       25 s
    bitstream       passed        4 s
    gate-smoke      passed     3146 s
    finished 2026-12-23 18:39:16 UTC
    release: failed: model-full

The install step's log ends with:

    0 upgraded, 0 newly installed, 0 to remove and 103 not upgraded.
    install_packages: make g++ python3 zlib1g-dev git rumur installed, yosys, nextpnr-ecp5, ecppack, verilator, iverilog and vvp found

The routed configuration of all four seeds is equal byte for byte to that
of the first run. `tb-full` passed 43 of 43, `tb-fullsize` 13 and 14,
coverage 7,930 of 8,135 lines, crossings 2,391 pins with 0 failed, and
`gate-smoke` 16 passed with the planted stuck bit failing it (12 passed, 4
failed), all as in the first run. The model records are equal to the
committed ones byte for byte, but for the first line of `match.txt`.

## Failed step

`model-full` fails on `match_sunlit` alone. The gain ratio of the clipped
pair settles at 0.657 against the exposure ratio of 0.640 (bar 2%), and the
zone steps do not all stay below 1%. Five ways of choosing the pixels were
tried; the specification gives each with its figure ("Verification" of the
brightness matching). The check stays in and fails.

## Not met and not run

* The blend row's LUT4 figure, 10,081 against 9,156, after three designs of
  the update unit and the partner test (`runs/ooc/match_update.txt`).
* The seek after a drop, the range width and the other open items of
  release 1.2 are unchanged (README, "Open").
* No timing simulation with the SDF was run, and the bitstream was not
  loaded on hardware.
