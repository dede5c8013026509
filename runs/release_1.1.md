# Release 1.1

Release 1.1 is commit 9a986fd. `make release` ran once on it, in a clean
clone with an empty build folder, on the shared 15-core host with
`PNR_THREADS=3 TB_JOBS=3 GATE_JOBS=3`. It took 77 minutes: synthesis and
the model library first, then four groups side by side.

    release of 9a986fd, started 2026-12-22 20:51:49 UTC
    synth           passed      709 s
    model-full      failed      291 s
    model           passed      181 s
    tb-fullsize     passed     2437 s
    tb-full         passed     1070 s
    tb-cov          passed      652 s
    fourstate       passed      577 s
    fourstate-plant passed       85 s
    pnr-seeds       passed     3251 s
    crossings       passed      151 s
    sta             passed       68 s
    placement-png   passed       18 s
    pad-timing      passed       29 s
    bitstream       passed        6 s
    gate-smoke      passed     3916 s
    finished 2026-12-22 22:08:54 UTC
    release: failed: model-full

Against release 1.0 the RTL changes in one place: the underflow count of a
frame, its message and regbank's input are 11 bits wide (b481028). The race
model adds the lane term of the supported view range and takes `EVENT_LEAD`
from the registers, four test views were added, and `make release` now
builds the model library before its groups start.

## Results

| Step | Result |
|---|---|
| `model-full` | failed, as listed: PSNR 52.10 to 56.15 dB on every test view (bar 45 dB), but two views inside the range, `one_lane` and `one_lane_s0`, miss the race bar in lane 0 ("svm_race: 11 late strip(s) on views inside the range"), see README "Open" and design review W35 |
| `model` | fill protocol and lookup pipeline models without error; the five planted protocol faults each caught |
| `tb-fullsize` | 12 passed, 0 failed: `bev_rear` at 1920x1080, four frames bit for bit, `UNDERFLOW_COUNT` 0, latency 65.802 ms against 66.667 ms |
| `tb-full` | 33 passed, 0 failed |
| `tb-cov` | 7,363 of 7,606 RTL lines, 96.8% (bar 90%) |
| `fourstate`, `fourstate-plant` | no unknown control output after reset; the planted unknown is caught |
| `pnr-seeds` | committed seed and 3 of 3 others meet timing (table below); the committed seed's SDF is byte for byte that of the run at 3a15c53 (`runs/pnr/full_pnr_6.md`) |
| `sta` | committed seed: warp_clk slack 0.135 ns, worst hold 0.217 ns after the 0.10 ns margin, Fmax agrees with nextpnr on every clock |
| `crossings` | 2,304 pins in 64 groups, 53 asynchronous input pins, 0 failed |
| `placement-png` | no hard block outside its region, worst lane multiplier to cache EBR distance 18 tiles (limit 30) |
| `pad-timing` | 39 checks on b481028 seed 1, 0 fail, and the budget documents match the run |
| `bitstream` | ecppack wrote it from the committed seed (not committed) |
| `gate-smoke` | probe check 33 passed; smoke run 14 passed, 0 failed; with random data on the 62,239 read-write collisions 14 passed; the planted stuck bit gives 11 passed, 3 failed, as required |

| Clock (MHz) | Aim | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| warp_clk | 90 | 91.11 | 94.89 | 94.50 | 94.64 |
| sram_clk | 125 | 137.57 | 148.88 | 145.12 | 158.65 |
| pix_clk | 74.25 | 119.13 | 120.89 | 118.53 | 118.82 |
| clk25 | 25 | 95.90 | 109.21 | 96.83 | 102.90 |
| cam_pclk 0 to 3 | 40 | 99.27 to 126.26 | 95.73 to 125.71 | 100.46 to 114.43 | 109.22 to 126.01 |

## Earlier runs

`make release` at 421d474 (the netlist of efa6697, before the underflow
count changed) passed every step in 60 minutes and reproduced release 1.0's
place and route exactly. At 3a15c53 (the 11-bit count) every step passed
but `pad-timing`, because the SPI pad delays of the new placement differed
from the budget documents by up to 0.3 ns. The documents were regenerated
from that run (9a986fd) and the release was run again. The first run at
b481028 was stopped after two groups built the model library at once and
`gate-smoke` lost the archive, which `make release` now avoids.

## Not met and not run

* The race bar on `one_lane` and `one_lane_s0`, inside the supported range,
  which fails `model-full` (README, "Open").
* The gate-level run covers the smoke set only; the lock-loss cases cannot
  run on the netlist (`runs/tb/gate_smoke.md`).
* No timing simulation with the SDF was run, and the bitstream was not
  loaded on a device.
