# Full-size run of the top-level testbench

The whole design ran at 1920x1080 with the default 1080p30 setup registers,
four 1280x800 cameras and the `bev_rear` view (`tests/cases/bev_rear.txt`) for
four display frames, with the same binary as `make tb`:

    build/tb/obj/tb_sim +full_size +views=tests/cases/bev_rear.txt +frames=4 +lane_log

This is what `make tb-fullsize` runs, with the lane log added. It took 1,885 s
(31 minutes) on a shared host for 134 ms of simulated time.

## Results

| Check | Result |
|---|---|
| Frames against the model | 0 to 3 bit for bit; 0 with no camera valid, as the first frame after RUN must be, 1 to 3 with all four cameras |
| Underflow | `UNDERFLOW_COUNT` 0, no fill strip, no late done message |
| Latency (R11) | 65.802 ms for every camera frame shown, against 66.667 ms |
| SRAM bus | no model error, no contention, parity counts 0 |
| Video timing | no error at the sink |
| Bank separation | FAIL in the first run, a testbench limit (below); PASS after the fix |

    PASS full_size_frames: frames 0:ok/0 1:ok/f 2:ok/f 3:ok/f
    PASS full_size_underflow: UNDERFLOW_COUNT 0, 0 fill strips seen, 0 late by the done messages, STATUS 00f0
    latency: frame 1 camera 0 frame 0, first pixel 1.500 us after the swap, last line 65.802 ms later
    PASS latency: 65.802 ms from the first pixel of camera 0 (1.500 us after the swap) to the last line of frame 1, limit 66.667 ms
    FAIL bank_separation: 2 frames with one bank read and written

With `TRIGGER_LINE` at the event line, each camera frame's first pixel enters
1.50 to 1.61 us after the swap, which is the worst case of R11. The last line
that uses it leaves the pins 65.802 ms later, 2,220.9 lines, as the
specification derives. The margin is 0.865 ms (29 lines).

The bank check counts SRAM accesses in 1 us bins, and the SRAM model had
65,536 of them. Every access after 65.5 ms fell into the last bin, so frames 2
and 3 saw reads and writes of both banks in one bin. The model now keeps
262,144 bins (262 ms), and `make tb-fullsize` with the fix passed every check
in 1,808 s, with the same frames, lane figures and latency:

    PASS full_size_frames: frames 0:ok/0 1:ok/f 2:ok/f 3:ok/f
    PASS latency: 65.802 ms from the first pixel of camera 0 (1.500 us after the swap) to the last line of frame 1, limit 66.667 ms
    PASS bank_separation: 0 frames with one bank read and written
    10 passed, 0 failed
    tb-fullsize took 1808 s

## Lane activity

The lanes report `busy` and `stall`. `busy` includes the time a lane waits for
the display to free a ring slot, so a strip's busy and stall cycles add up to
the strip period (21,178 warp cycles here) once the lanes run ahead. The table
is per strip over frames 1 to 3, from `build/tb/fullsize/lane_strips.csv`.

| Lane | View | Stall, mean | Stall, worst strip | Idle |
|---|---|---|---|---|
| 0 | bird's-eye | 6,090 | 16,146 (strip 64) | 0 |
| 1 | bird's-eye | 6,560 | 16,237 (strip 64) | 0 |
| 2 | perspective | 800 | 1,967 (strip 86) | 0 |
| 3 | perspective | 690 | 1,925 (strip 104) | 0 |

The bird's-eye lanes stall most around strip 64, beside the machine, where the
side cameras see the ground at close range. Their worst strip stalls for 77% of
a strip period and still ends in time. The race model of the specification
predicts late strips for this view at its derated rates. The RTL at its full
clock rates showed none in these frames, which says nothing about the 25%
margin.

## Not checked

Only `bev_rear` ran at full size. Frame 0 is the first frame after RUN and
shows no camera, so three frames with pictures were compared. With the default
`TRIGGER_LINE` a camera frame starts within the harness's 3-line margin of the
event, so the harness accepts either state for each camera. The test itself
requires the last two frames to have matched the render with all four cameras,
and they did. The lane
statistics do not separate a lane waiting for a ring slot from one doing work,
because the lane has no such output.

## Commit 3858c3a, after the timing rework

`make tb-fullsize` on commit 3858c3a (registered ports between units, the
skid buffer and kept copies in the lanes, `ray_gen` increments in
flip-flops, global resets, rising-edge SRAM capture with latency 8) took
2,003 s and passed all 11 checks, with the same frames and latency:

    PASS full_size_frames: frames 0:ok/0 1:ok/f 2:ok/f 3:ok/f
    PASS full_size_underflow: UNDERFLOW_COUNT 0, 0 fill strips seen, 0 late by the done messages, STATUS 00f0
    PASS latency: 65.802 ms from the first pixel of camera 0 (1.494 us after the swap) to the last line of frame 3, limit 66.667 ms
    PASS pad_release: 111 sram_clk cycles with a pad clear set, 0 with a transfer
    11 passed, 0 failed

The target's lane summary, over all four frames (the table above is over
frames 1 to 3 of the earlier run, so the two are not compared here):

    lane 0: 540 strips, cycles a strip busy 16608 (max 49375), stall 4568 (max 16110), idle 0 (max 3), busy and stall at most 49684 in strip 3
    lane 2: 540 strips, cycles a strip busy 20579 (max 51676), stall 594 (max 1684), idle 0 (max 3), busy and stall at most 51730 in strip 3

## Commit a36a155, after the unit reworks

`make tb-fullsize` on commit a36a155 (the camera pairs of `ray_gen` with a
pixel paced to two cycles, the smaller blend and project, the tag write
stage of the tile cache, the reset and register fixes) took 2,145 s and
passed all 12 checks, with the same frames and latency:

    PASS full_size_frames: frames 0:ok/0 1:ok/f 2:ok/f 3:ok/f
    PASS full_size_underflow: UNDERFLOW_COUNT 0, 0 fill strips seen, 0 late by the done messages, STATUS 00f0
    latency: frame 1 camera 0 frame 0, first pixel 1.508 us after the swap, last line 65.802 ms later
    12 passed, 0 failed

    lane 0: 540 strips, cycles a strip busy 16210 (max 43450), stall 4990 (max 15915), idle 0 (max 3), busy and stall at most 44305 in strip 3
    lane 2: 540 strips, cycles a strip busy 19263 (max 44020), stall 1937 (max 3616), idle 0 (max 3), busy and stall at most 44102 in strip 3

The lanes run at the full 90 MHz here and the reads at the tile server's
rate, so this run shows `bev_rear` without fill at the real rates, not the
race bar, which it misses (the view is outside the supported range).

## Release run

In `make release` at 268381c (netlist and RTL of efa6697, with the rotation
per set, urgent reads and the new drop rule) `make tb-fullsize` passed every
check in 2,082 s: frames 0 to 3 bit for bit, `UNDERFLOW_COUNT` 0, no fill
strip, latency 65.802 ms, 4,348 handshake messages and no error. A run at
2d207e9 gave the same checks in 1,913 s.

In `make release` at 71e3eb3 (release 1.2, with the two-word fill port of
lanes 0 and 1) `make tb-fullsize` passed 12 of 12 checks in 2,194 s: frames
0 to 3 bit for bit, `UNDERFLOW_COUNT` 0, latency 65.802 ms.

In `make release` at bb60101 (release 2.0, with the brightness matching)
`make tb-fullsize` ran two full-size runs side by side in 2,833 s. The
`bev_rear` run passed 13 of 13 checks (this record said 12 of 12 until
the release 2.1 record; the run's log ends with "13 passed, 0 failed", the
thirteenth being `match_model`): frames 0 to 3 bit for bit,
`UNDERFLOW_COUNT` 0, latency 65.802 ms. The run with cameras at exposures
0.8, 1.0, 1.25 and 1.0 passed 14 of 14: frames bit for bit, frames 1 to 3
with the model's gains and pair table, and the gains at 522, 522, 503 and
503 in frame 3, each moving toward its camera's match.

    PASS full_size_match: exposures 0.80 1.00 1.25 1.00, 3 frames with the model's gains and table, 4 cameras moved the right way, gains 0:~512.512.512.512 1: 512.512.512.512 2: 517.517.507.507 3: 522.522.503.503

In `make release` at 46fb36b (release 2.1, RTL of 13f7fd0, the partner
test) `make tb-fullsize` ran both full-size runs side by side in 2,746 s.
`bev_rear` passed 13 of 13 checks: frames 0 to 3 bit for bit,
`UNDERFLOW_COUNT` 0, latency 65.802 ms, 4,416 handshake messages, and
`match_model` with 3 frames of the model's gains and pair table, 0 differ.
The run with exposures 0.8, 1.0, 1.25 and 1.0 passed 14 of 14, with the
same gains as in release 2.0 (522, 522, 503 and 503 in frame 3).

    PASS full_size_underflow: UNDERFLOW_COUNT 0, 0 fill strips seen, 0 late by the done messages, STATUS 40f0
    PASS latency: 65.802 ms from the first pixel of camera 0 (1.494 us after the swap) to the last line of frame 3, limit 66.667 ms
    PASS match_model: 3 frames with the model's gains and pair table, 0 differ, 1 with the RTL's gains taken forward
    13 passed, 0 failed
    PASS full_size_match: exposures 0.80 1.00 1.25 1.00, 3 frames with the model's gains and table, 4 cameras moved the right way, gains 0:~512.512.512.512 1: 512.512.512.512 2: 517.517.507.507 3: 522.522.503.503
    14 passed, 0 failed

In `make release` at 57592de (release 2.2) `make tb-fullsize` ran three
full-size runs side by side in 3,275 s. `bev_rear` passed 13 of 13 and the
exposure run 14 of 14, both with the same figures as release 2.1 (latency
65.802 ms, gains 522, 522, 503 and 503 in frame 3). The new third run
drops strip 133 of 135 in every lane of its second frame by holding the
lane's fill FIFO empty, and passed 10 of 10:

    PASS seek_drop_second_last: frame 1 of 135 strips, held from 132 to the decision of strip 133, 4 lanes show the case, 0 seek errors, 4 fill strips, UNDERFLOW_COUNT +4; lane 0: 1 drops from 133, 0 skipped, 1 fill, 0 ahead
    10 passed, 0 failed
