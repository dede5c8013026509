# Release 1.2

Release 1.2 is commit 71e3eb3. `make release` ran on it in a clean clone
with an empty build folder, on the shared 15-core host with
`PNR_THREADS=3 TB_JOBS=3 GATE_JOBS=3`, and passed every step in 59 minutes
(01:42:59 to 02:42:21 UTC): synthesis and the model library first, then
four groups side by side.

Against release 1.1 the RTL changes in one place: the fill ports of the
bird's-eye lanes 0 and 1 take two words a cycle (1e6b00a). Their fill FIFOs
hold a word pair an entry, `tile_server` pairs the words and `tile_cache`
writes both into the two banks of their line parity, so a tile fills in 9
lane cycles instead of 17. The race model follows the port, and the
supported view range has a new lane term in cycles, which the review of the
change made stricter (ad74cee, design review W35 to W40).

## Results

| Step | Result |
|---|---|
| `synth` | 191 DP16KD, 128 MULT18X18D, 26,380 LUT4, 47,021 flip-flops before packing |
| `model-full` | PSNR 52.10 to 63.57 dB on every test view (bar 45 dB); race at the bar 201 late lane-strips, 0 on views inside the range; at 65.6 Mword/s 6 inside the range (`one_lane_s0`), recorded and not failed on |
| `model` | fill protocol and lookup pipeline models without error; the five planted protocol faults each caught |
| `tb-fullsize` | 12 passed, 0 failed: `bev_rear` at 1920x1080, four frames bit for bit, `UNDERFLOW_COUNT` 0, latency 65.802 ms against 66.667 ms, 2,194 s |
| `tb-full` | 33 passed, 0 failed |
| `tb-cov` | 7,370 of 7,613 RTL lines, 96.8% (bar 90%) |
| `fourstate`, `fourstate-plant` | no unknown control output after reset; the planted unknown is caught |
| `pnr-seeds` | committed seed and 3 of 3 others meet timing (table below) |
| `sta` | committed seed: warp_clk slack 0.909 ns, worst hold 0.217 ns after the 0.10 ns margin, Fmax agrees with nextpnr on every clock |
| `crossings` | 2,306 pins in 64 groups, 53 asynchronous input pins, 0 failed |
| `placement-png` | no hard block outside its region, worst lane multiplier to cache EBR distance 18 tiles (limit 30) |
| `pad-timing` | 39 checks on 1e6b00a seed 1, 0 fail, and the budget documents match the run |
| `bitstream` | ecppack wrote it from the committed seed (not committed) |
| `gate-smoke` | probe check 33 passed; smoke run 14 passed, 0 failed; with random data on the 62,339 read-write collisions in 69 blocks 14 passed; the planted stuck bit gives 11 passed, 3 failed, as required |

| Clock (MHz) | Aim | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| warp_clk | 90 | 98.02 | 93.91 | 97.24 | 102.40 |
| sram_clk | 125 | 152.14 | 148.88 | 143.82 | 144.74 |
| pix_clk | 74.25 | 110.89 | 109.71 | 114.52 | 115.66 |
| clk25 | 25 | 96.59 | 103.76 | 104.50 | 93.29 |
| cam_pclk 0 to 3 | 40 | 99.32 to 114.03 | 104.96 to 124.39 | 101.02 to 112.17 | 104.80 to 131.42 |
| Time (s) | | 2,416 | 2,268 | 2,514 | 2,579 |

## Earlier run

`make release` at 274e8ec (the same netlist) passed every step but
`pad-timing`, because the SPI pad delays of the new placement differed from
the budget documents by up to 0.2 ns. The documents were regenerated from
that run (71e3eb3) and the release was run again. Its routed committed seed
is byte for byte the same as that of release 1.2, and every other figure
above is the same in both runs except the run times.

## Not met and not run

* The seek after a drop is still to strip n + 1 (README, "Open", design
  review W38).
* The gate-level run covers the smoke set only; the lock-loss cases cannot
  run on the netlist (`runs/tb/gate_smoke.md`).
* No timing simulation with the SDF was run, and the bitstream was not
  loaded on a device.
