# Routed preview of the partner test

The run is `make pnr-seeds BUILD=build/p11 PNR_THREADS=3` on the working
tree that was committed as 13f7fd0 (the partner test of the brightness
matching), followed by `make crossings`, `make sta`, `make placement-png`
and `make io-budget` on the same build. It is not a `make release` run.
Same device, pins, clocks and floorplan as release 2.0.

    pnr_report: committed seed and 3 of 3 others meet timing
    crossings: 2391 pins in 65 groups, 53 asynchronous input pins, 0 failed
    sta: warp_clk Fmax 95.94 MHz, nextpnr 95.94 MHz, agree
    io_budget: 39 checks on pnr-p11 seed 1 (the RTL of the partner test, before its commit), 0 fail
    worst distance 18 tiles against a limit of 30: ok

| Clock (MHz) | Aim | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| warp_clk | 90 | 95.94 | 94.16 | 96.37 | 93.21 |
| sram_clk | 125 | 131.87 | 146.84 | 133.16 | 142.47 |
| pix_clk | 74.25 | 116.86 | 112.60 | 117.73 | 116.65 |
| clk25 | 25 | 101.54 | 106.06 | 98.16 | 95.91 |
| cam_pclk 0 to 3 | 40 | 89.17 to 112.63 | 81.27 to 109.53 | 82.46 to 112.23 | 85.35 to 116.52 |
| Time (s) | | 2,958 | 3,049 | 2,912 | 2,968 |

On seed 1 `scripts/sta.py` gives a warp_clk setup slack of 0.688 ns and a
worst hold of 0.217 ns after the 0.10 ns margin, 0 failing on every clock.
Placed: 60,198 logic cells (71%), 47,721 flip-flops (57%), 191 EBRs and 129
multipliers.

| Figure | Release 2.0 (bb60101) | This run |
|---|---|---|
| warp_clk, seed 1 | 99.70 MHz | 95.94 MHz |
| warp_clk, seeds 2 to 4 | 96.04 to 100.76 MHz | 93.21 to 96.37 MHz |
| sram_clk, seed 1 | 155.71 MHz | 131.87 MHz |
| Logic cells | 59,460 | 60,198 |

The warp_clk margin on seed 1 fell from 10.8% to 6.6%. The update unit's
own paths are not the worst ones, which stay in `ray_gen`'s walk control as
in earlier runs, so the change comes from a different placement. Not run on
this netlist: `tb-full`, `tb-fullsize`, `tb-cov`, the four-state run, the
gate-level smoke test and the bitstream.

![Placement, seed 1](placement_13f7fd0_seed1.png)
