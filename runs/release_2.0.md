# Release 2.0

Release 2.0 is commit bb60101, the field upgrade of brightness matching on
top of release 1.2 (71e3eb3). `make release` ran on it in a clean clone
with an empty build folder, on the shared 15-core host with
`PNR_THREADS=3 TB_JOBS=3 GATE_JOBS=3`, in 77 minutes (08:01:29 to 09:18:10
UTC). Every step passed except two, `model-full` and `tb-full`, whose
causes are below.

    release of bb60101, started 2026-12-23 08:01:29 UTC
    model-full      failed      442 s
    tb-full         failed     1918 s
    pnr-seeds       passed     2697 s
    gate-smoke      passed     3801 s
    release: failed: model-full tb-full

Against release 1.2 the RTL adds the brightness matching (83ad844): a gain
product on Y in every `blend`, on the multiplier that the green colour
product leaves when it moves into fabric; a clip flag and a matching event
in the bird's-eye lanes; the update unit `match_update`; new control, setup
and status registers; and two more lane constants from `frame_setup`. The
floorplan lets the shared units take only the sites they need (9f7fd84).
bb60101 itself only adds the interface budgets of the new routed run.

## Results

| Step | Result |
|---|---|
| `synth` | 191 DP16KD, 129 MULT18X18D, 26,357 LUT4, 47,926 flip-flops before packing |
| `model-full` | failed on `match_sunlit` alone (below). PSNR at unit gains 52.10 to 63.57 dB and with gains 50.25 to 64.37 dB on every test view (bar 45 dB); 81 exposure mixes settle by frame 41 (bar 60), largest move 0.977% (bar 1%); race at the bar 202 late lane-strips, 0 on views inside the range |
| `model` | fill protocol and lookup pipeline models without error, the planted protocol faults each caught |
| `tb-fullsize` | `bev_rear`: 13 passed, 0 failed (recorded as 12 until the release 2.1 record; the log says 13), four frames bit for bit, `UNDERFLOW_COUNT` 0, latency 65.802 ms against 66.667 ms. Exposures 0.8, 1.0, 1.25, 1.0: 14 passed, 0 failed, frames bit for bit, three frames with the model's gains and pair table, every gain moving the right way (522, 522, 503, 503 at frame 3). Both side by side in 2,833 s |
| `tb-full` | 42 passed, 1 failed: `match_reversing_hold` (below) |
| `tb-cov` | 7,905 of 8,110 RTL lines, 97.5% (bar 90%) |
| `fourstate`, `fourstate-plant` | no unknown control output after reset; the planted unknown is caught |
| `pnr-seeds` | committed seed and 3 of 3 others meet timing (table below) |
| `sta` | committed seed: warp_clk slack 1.081 ns, sram_clk 1.578 ns, pix_clk 4.165 ns; worst hold 0.217 ns after the 0.10 ns margin; Fmax agrees with nextpnr on every clock |
| `crossings` | 2,391 pins in 65 groups, 53 asynchronous input pins, 0 failed |
| `placement-png` | no hard block outside its region, worst lane multiplier to cache EBR distance 18 tiles (limit 30) |
| `pad-timing` | 39 checks on 83ad844 seed 1, 0 fail, and the budget documents match the run |
| `bitstream` | ecppack wrote it from the committed seed (not committed) |
| `gate-smoke` | probe check 43 passed, 0 failed (178 lane starts, 0 stand-in mismatches); smoke run 16 passed, 0 failed, with the brightness case `match_smoke`; with random data on the 104,877 read-write collisions in 69 blocks 16 passed; the planted stuck bit fails the smoke test, as required |

| Clock (MHz) | Aim | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| warp_clk | 90 | 99.70 | 96.04 | 98.56 | 100.76 |
| sram_clk | 125 | 155.71 | 149.14 | 139.04 | 148.77 |
| pix_clk | 74.25 | 107.49 | 119.33 | 115.11 | 113.44 |
| clk25 | 25 | 102.40 | 89.75 | 92.15 | 98.55 |
| cam_pclk 0 to 3 | 40 | 100.53 to 109.31 | 93.44 to 119.80 | 91.73 to 115.15 | 88.61 to 124.56 |
| Time (s) | | 2,590 | 2,565 | 2,693 | 2,464 |

The clock figures are the same as those of the run before the release on
the working tree of 83ad844 (`runs/pnr/full_pnr_8.md`), from which the
interface budgets came, and the model records equal the committed ones
byte for byte.

## Before and after

| Figure | Release 1.2 (71e3eb3) | Release 2.0 (bb60101) |
|---|---|---|
| Logic cells placed (COMB) | 58,503 (69%) | 59,460 (71%) |
| Flip-flops placed | 46,798 (55%) | 47,703 (57%) |
| EBR, multipliers | 191, 128 | 191, 129 |
| Control sets | 1,089 | 1,167 |
| warp_clk, committed seed | 98.02 MHz (8.9%) | 99.70 MHz (10.8%) |
| warp_clk, seeds 2 to 4 | 93.91 to 102.40 MHz | 96.04 to 100.76 MHz |
| sram_clk, committed seed | 152.14 MHz | 155.71 MHz |
| Crossings | 2,306 pins in 64 groups | 2,391 pins in 65 groups |
| Blend row, unit table | 8,324 LUT4, 7,120 FF, 36 MULT, 0 EBR | 9,951 LUT4 (limit 9,156), 7,752 FF (limit 7,832), 37 MULT (limit 39), 0 EBR |
| Capture row, unit table | 1,296 LUT4, 1,448 FF, 4 EBR, 0 MULT | unchanged |
| Register bus row, unit table | 1,339 LUT4, 650 FF | 1,514 LUT4, 750 FF |
| PSNR, every test view | 52.10 to 63.57 dB | the same at unit gains, 50.25 to 64.37 dB with gains |
| `tb-full` | 33 passed | 42 passed, 1 failed |
| Coverage | 96.8% | 97.5% |
| Gate-level smoke | 14 passed | 16 passed |

## Failed steps

`model-full` fails on `match_sunlit` alone. The gain ratio of the clipped
pair settles at 0.683 against the ratio of the unclipped exposures, 0.640
(bar 2%). The clip test is made before the gain as planned, but the pixels
near the sunlit pad's edge are kept or dropped by the clipped camera's own
value, and the front camera sees that edge blurred wider through the rim of
its lens, so the kept pixels are the darker side of its blur. A test of the
four taps instead of the interpolated value (a scratch copy of the model,
not committed) only moved the ratio to 0.678. The check stays in and fails.

`tb-full` fails on `match_reversing_hold`. The case relies on the reversing
view showing fewer front-zone pixels than its minimum count, which it sets
to 8 for the short frames of `make tb`; at the larger frames of `tb-full`
the front zones hold more, so a front pair is used and the gains move. The
RTL does what the specification says for the pixels it was given. The
testbench now scales the count with the lane area (the same 8 at the short
size), and this release did not run with that. `make tb-full` on the
release's RTL with that testbench change (a work tree of b662cf2 with the
change, after the release) passed 43 of 43, `match_reversing_hold` with
`MATCH_STATUS` HELD set and the gains held.

## Second run, with the testbench change

`make release` ran again on 94898e1, which has the RTL of release 2.0 and
the testbench change above, in a clean clone with an empty build folder and
the same settings, in 83 minutes (10:03:07 to 11:26:27 UTC) beside other
work on the host. Every step passed except `model-full`, again on
`match_sunlit` alone, with the same records.

    release of 94898e1, started 2026-12-23 10:03:07 UTC
    synth           passed      867 s
    model-full      failed      461 s
    tb-fullsize     passed     3244 s
    tb-full         passed     2104 s
    pnr-seeds       passed     3070 s
    pad-timing      passed       28 s
    gate-smoke      passed     4133 s
    release: failed: model-full

| Step | Result |
|---|---|
| `tb-full` | 43 passed, 0 failed, `match_model` 137 frames with the model's gains and pair table, 0 differ |
| `pnr-seeds`, `sta`, `crossings` | the same clock figures as the first run on every seed (committed seed warp_clk 99.70, sram_clk 155.71, pix_clk 107.49 MHz), 2,391 crossing pins, 0 failed |
| `tb-fullsize` | 13 passed and 14 passed, 0 failed, both side by side in 3,244 s (recorded as 12 and 14 until the release 2.1 record) |
| `tb-cov` | 7,905 of 8,110 RTL lines, 97.5% |
| `gate-smoke` | 16 passed, 0 failed, and 16 passed with random data on the collisions; the planted stuck bit fails it (12 passed, 4 failed) |
| `model`, `fourstate`, `fourstate-plant`, `pad-timing`, `bitstream` | passed as in the first run; `runs/model/match.txt` equal byte for byte |

## Not met and not run

* The blend row's LUT4 figure is over its limit after three designs of the
  update unit (`runs/ooc/match_update.txt`).
* The seek after a drop, the range width and the other open items of
  release 1.2 are unchanged (README, "Open").
* No timing simulation with the SDF was run, and the bitstream was not
  loaded on hardware.
