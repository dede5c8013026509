# Release 1.0

Release 1.0 is commit 268381c. `make release` ran once on it, in a clean
clone with an empty build folder, on the shared 15-core host with
`PNR_THREADS=3 TB_JOBS=3 GATE_JOBS=3`. It took 57 minutes: synthesis first,
then four groups side by side.

    release of 268381c, started 2026-12-22 06:34:11 UTC
    synth           passed      597 s
    model-full      failed      215 s
    model           passed      204 s
    tb-fullsize     passed     2082 s
    tb-full         passed      957 s
    tb-cov          passed      564 s
    fourstate       passed      266 s
    fourstate-plant passed       46 s
    pnr-seeds       passed     2551 s
    crossings       passed      163 s
    sta             passed       58 s
    placement-png   passed       16 s
    pad-timing      passed       26 s
    bitstream       passed        6 s
    gate-smoke      passed     2255 s
    finished 2026-12-22 07:31:08 UTC
    release: failed: model-full

## Results

| Step | Result |
|---|---|
| `model-full` | failed, as listed: PSNR 52.10 to 56.15 dB on every test view (bar 45 dB), but the race bar is missed on two views inside the range, `sweep` frames 2 and 3 ("svm_race: 32 late strip(s) on views inside the range"). `quality.txt` and `race.txt` came out identical to the committed ones. |
| `model` | fill protocol 3,197,860 states (89 s), lookup pipeline 945,376 states (66 s), no error; the five planted protocol faults each caught |
| `tb-fullsize` | 12 passed, 0 failed: `bev_rear` at 1920x1080, four frames bit for bit, `UNDERFLOW_COUNT` 0, latency 65.802 ms against 66.667 ms |
| `tb-full` | 33 passed, 0 failed |
| `tb-cov` | 7,363 of 7,608 RTL lines, 96.8% (bar 90%) |
| `fourstate`, `fourstate-plant` | no unknown control output after reset; the planted unknown is caught |
| `pnr-seeds` | committed seed and 3 of 3 others meet timing (table below), each seed 36 to 42 minutes |
| `sta` | committed seed: warp_clk slack 0.982 ns, worst hold 0.217 ns after the 0.10 ns margin, Fmax agrees with nextpnr on every clock |
| `crossings` | 2,301 pins in 64 groups, 53 asynchronous input pins, 0 failed |
| `placement-png` | no hard block outside its region, worst lane multiplier to cache EBR distance 18 tiles (limit 30) |
| `pad-timing` | 39 checks on efa6697 seed 1, 0 fail, and the budget documents match the run |
| `bitstream` | ecppack wrote 1,723,199 bytes (not committed) |
| `gate-smoke` | probe check 33 passed; gate-level build 852 s; smoke run 14 passed, 0 failed, 11 frames bit for bit; with random data on the 62,239 read-write collisions 14 passed; the planted stuck bit gives 11 passed, 3 failed, as required |

| Clock (MHz) | Aim | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| warp_clk | 90 | 98.73 | 100.58 | 93.24 | 99.23 |
| sram_clk | 125 | 151.88 | 149.97 | 155.47 | 138.14 |
| pix_clk | 74.25 | 121.97 | 113.71 | 115.07 | 118.48 |
| clk25 | 25 | 107.60 | 108.65 | 104.58 | 111.64 |
| cam_pclk 0 to 3 | 40 | 96.90 to 124.32 | 106.95 to 119.03 | 100.72 to 124.84 | 112.50 to 120.88 |

The netlist of the release is that of efa6697 (the commits after it changed
documents and the release target only), and every seed reproduced the
figures of the earlier `make pnr-seeds` at efa6697 (`runs/pnr/full_pnr_5.md`);
the committed seed's SDF is byte for byte the same.

## Not met and not run

* The race bar on `sweep` frames 2 and 3, inside the supported range, which
  fails `model-full` (README, "Open").
* The gate-level run covers the smoke set only; the lock-loss cases cannot
  run on the netlist (`runs/tb/gate_smoke.md`).
* No timing simulation with the SDF was run, and the bitstream was not
  loaded on a device.
