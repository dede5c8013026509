# Full-size runs with the tile path of release 2.3

The tile server now reads back to back, and tiles are 2 words by 4 lines
(8 words) in 4 classes of 64 sets by 4 ways, with every lane's fill port
paired. We ran the full-size cases of `make tb-fullsize` on that RTL at
1920x1080 with 1280x800 cameras, and added a fourth, `bev_rear` at the bar's
rates (`sram_clk` at 93.75 MHz, `warp_clk` at 67.5 MHz, `+pll_stretch`).
The same fourth run on release 2.2's RTL shows what the new tile path buys.

The release 2.3 runs were made on three working trees, none of them
committed, as the tile RTL moved under them. The two later trees change
`tile_cache` for timing only, with the same behaviour cycle for cycle.

| Tree | What it holds |
|---|---|
| A | working tree of abb46dd: `rtl/tile_server.sv`, `rtl/tile_cache.sv`, `rtl/lane.sv`, `rtl/svm_top.sv`, `rtl/svm_pkg.sv`, `rtl/blend.sv`, `rtl/match_update.sv`, `rtl/regbank.sv` changed |
| B | working tree of 70b211d: `rtl/tile_server.sv`, `rtl/tile_cache.sv`, `rtl/lane.sv`, `rtl/svm_top.sv`, `rtl/svm_pkg.sv`, `rtl/blend.sv` changed, the set hash of `tile_cache` computed once a sample |
| C | working tree of 70b211d as B, with the frame start no longer clearing the miss flags of the lookup's last stage |

Every tree also carries this release's testbench changes (`tb/top/tb_top.sv`,
`tb/top/tb_views.txt`, `mk/tb.mk`, `sim/ecp5_cells.sv`). The release 2.2
run used the RTL of abb46dd (the RTL of 57592de) with the same testbench.
Each run had one core of a shared host whose load average was 7 to 40.

## Results

| Run | Target | Release 2.2 | Release 2.3 | Time (2.3) |
|---|---|---|---|---|
| `bev_rear`, nominal rates | `make tb-fullsize-run` | 13 passed (release run of 57592de) | A and C: 13 passed, 0 failed | 2,972 s (A), 2,696 s (C) |
| exposures 0.8, 1.0, 1.25, 1.0 | `make tb-fullsize-match-run` | 14 passed (same) | A: 14 passed, 0 failed | 3,069 s |
| drop on strip 133 of 135 | `make tb-fullsize-seek-run` | 10 passed (same) | A and C: 10 passed, 0 failed | 2,208 s (A), 1,945 s (C) |
| `bev_rear`, bar's rates | `make tb-fullsize-slow-run` | 13 passed, 1 failed: 22 fill strips | A, B and C: 14 passed, 0 failed | 2,535 s (A), 2,699 s (B), 2,316 s (C) |

The release 2.2 run at the bar's rates took 2,632 s. The figures quoted
below are from tree A. Trees B and C gave the same lines where they ran.

## Bar's rates

Release 2.2 loses lane-strips of the bird's-eye lanes beside the machine in
every frame, 8, 6 and 8 in frames 1 to 3. Each loss is a drop and the seek
to n + 2, so the strips go in pairs (lane 0 in frame 1: 63, 64, 71, 72).
Everything it shows is still exact:

    PASS full_size_frames: frames 0:ok/0 1:ok/f 2:ok/f 3:ok/f
    FAIL full_size_underflow: UNDERFLOW_COUNT 22, 22 fill strips seen, 22 late by the done messages, STATUS 42f0
    lane 0: 530 strips, cycles a strip busy 11662 (max 27120), stall 4543 (max 39394), idle 0 (max 3), busy and stall at most 46351 in strip 65

With the tile path of release 2.3 no strip is late:

    PASS bar_clocks: sram_clk 93.756 MHz, warp_clk 67.504 MHz, reg_clk 25.000 MHz with +pll_stretch=1.3333
    PASS full_size_frames: frames 0:ok/0 1:ok/f 2:ok/f 3:ok/f
    PASS full_size_underflow: UNDERFLOW_COUNT 0, 0 fill strips seen, 0 late by the done messages, STATUS 40f0
    PASS latency: 65.802 ms from the first pixel of camera 0 (1.473 us after the swap) to the last line of frame 3, limit 66.667 ms
    14 passed, 0 failed
    lane 0: 540 strips, cycles a strip busy 12097 (max 27120), stall 3808 (max 12028), idle 0 (max 3), busy and stall at most 27720 in strip 3
    lane 2: 540 strips, cycles a strip busy 13807 (max 27434), stall 2098 (max 3643), idle 0 (max 3), busy and stall at most 27541 in strip 3

| Lane 0 at the bar's rates | Release 2.2 | Release 2.3 |
|---|---|---|
| Strips finished of 540 | 530 | 540 |
| Stall, mean cycles a strip | 4,543 | 3,808 |
| Stall, worst strip | 39,394 | 12,028 |
| Fill strips, frames 1 to 3 (all lanes) | 22 | 0 |

A strip time is 16,000 cycles of the slowed `warp_clk`, so the worst
bird's-eye strip of release 2.3 stalls for three quarters of it and still
ends in time. The race model agrees on both sides. At the bar it gives
`bev_rear` 6 late lane-strips a frame with release 2.2's organisation and
none with this one (`make model-race` on the working tree of abb46dd). The
RTL of release 2.2 lost 6 to 8 a frame.

## Nominal rates

The three runs of release 2.2 pass as before. `bev_rear` shows every frame
bit for bit with no fill strip, the matching run gives the gains of release
2.2 frame for frame (522, 522, 503, 503 at frame 3), and the seek run drops
strip 133 in every lane and shows strip 134:

    PASS full_size_frames: frames 0:ok/0 1:ok/f 2:ok/f 3:ok/f
    PASS full_size_underflow: UNDERFLOW_COUNT 0, 0 fill strips seen, 0 late by the done messages, STATUS 40f0
    PASS latency: 65.802 ms from the first pixel of camera 0 (1.494 us after the swap) to the last line of frame 3, limit 66.667 ms
    PASS sram_bus: model errors 0 and 0, contention 0 and 0, parity counts 0 and 0, 1368672 and 2740264 reads
    lane 0: 540 strips, cycles a strip busy 17389 (max 42878), stall 3806 (max 12064), idle 0 (max 3), busy and stall at most 43715 in strip 3
    lane 2: 540 strips, cycles a strip busy 19096 (max 43423), stall 2099 (max 3630), idle 0 (max 3), busy and stall at most 43530 in strip 3
    PASS full_size_match: exposures 0.80 1.00 1.25 1.00, 3 frames with the model's gains and table, 4 cameras moved the right way, gains 0:~512.512.512.512 1: 512.512.512.512 2: 517.517.507.507 3: 522.522.503.503
    PASS seek_drop_second_last: frame 1 of 135 strips, held from 132 to the decision of strip 133, 4 lanes show the case, 0 seek errors, 4 fill strips, UNDERFLOW_COUNT +4; lane 0: 1 drops from 133, 0 skipped, 1 fill, 0 ahead, last 1 ; lane 1: 1 drops from 133, 0 skipped, 1 fill, 0 ahead, last 1 ; lane 2: 1 drops from 133, 0 skipped, 1 fill, 0 ahead, last 1 ; lane 3: 1 drops from 133, 0 skipped, 1 fill, 0 ahead, last 1 ; frames 1:ok/f 2:ok/f

The stall figures are in lane cycles and hardly move between the two rates,
because `sram_clk` and `warp_clk` are slowed by the same factor.

## Short and larger frames

The same trees passed `make tb` and `make tb-full` bit for bit, every case
of release 2.2 kept, with the slowed case (`make tb-slow`) beside each main
set. No probe or expectation of the testbench depended on the old tile
shape, so none was changed.

| Tree | `make tb` | `make tb-full` |
|---|---|---|
| A | 51 passed, 0 failed; slowed case 11 passed, 0 failed | 51 passed, 0 failed; 11 passed, 0 failed (2,387 s) |
| B | 51 passed, 0 failed; 11 passed, 0 failed (1,157 s) | 51 passed, 0 failed; 11 passed, 0 failed (2,504 s) |
| C | 51 passed, 0 failed; 11 passed, 0 failed (883 s) | 51 passed, 0 failed; 11 passed, 0 failed (2,327 s) |
| working tree of 7cd6f87, with `rtl/blend.sv` and `rtl/project.sv` changed | 51 passed, 0 failed; 11 passed, 0 failed (1,002 s with the build) | not run |

## Not checked

These runs are not on a committed tree. The matching run was made on tree
A only. Only `bev_rear` ran at the bar's rates, for four frames
of which frame 0 shows no camera. The slowed runs keep `reg_clk` at 25 MHz,
and they do not judge the SRAM timing budget at 93.75 MHz (see the
testbench's description, "Reads at the bar's rates").
