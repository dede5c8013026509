# Top-level testbench on the real design

`make tb` at the short size (lanes of 16 columns, 32 lines, cameras of
64 x 40) first ended with 5 passed and 15 failed. Every frame from the first
one with cameras on showed the fill colour (ff00ff) on every strip, STATUS
read all cameras lost and none valid, and the run stopped at the `reg_clk`
reset with no video. We followed the data path from the cameras to the
display with message probes on the crossings (`pingpong` markers and swaps,
`go`, `swap_done`, `lane_start`, need and done messages, tile requests), built
in `build/integ/` only. The causes are below in that order.

## Camera lines

At every swap `pingpong` had counted 0 to 2 done lines out of 40, so no camera
frame was ever complete:

    PP cam1 FRAME_END active 1 lines_done 1
    PP SWAP frame 1 complete 0000

The camera model dropped HSYNC for a few clocks inside a line as a stall, and
`capture` ends a line at every falling edge of HSYNC. The specification says
both things. Its camera bus section calls gaps in HSYNC stalls, and its
capture section takes every HSYNC pulse as one line, short lines included.
We kept the capture rule, which the capture unit test checks with short lines
and one-clock gaps, and read "stalls" as blanking of any length. The camera
model now stretches the blanking after a line by a random 0 to 15 clocks and
never drops HSYNC inside a line. After the fix every swap reports
`complete 1111` and `trigger_timing` passes.

## Lanes late for line 0

With cameras complete, frames 1 to 3 still showed fill. The lanes start a
fixed time after the frame event, the page copy (10.2 us on a flip) and
`frame_setup` (3,347 warp cycles, 37.2 us), about 48 us in all. The
testbench had `EVENT_LEAD` 16 lines of 2.15 us, so line 0 came first:

    TOP event 0          841.75 us
    TOP lane_start tag 0 889.45 us   (line 0 at about 876 us)

At this size the tiles are also large next to a camera, and a lane spent
about 21 us per strip on misses against 17.2 us of display per strip. The
testbench now uses `H_TOTAL = 4 * LANE_WIDTH + 160` and a lead of at least
96 us (32 lines), so `V_TOTAL` is 72 and a frame 217 us. Frames 0 to 3 then
matched the model bit for bit on the first run. The cache has since moved to
4 x 4-word tiles, and strip 0 of the busiest lane now ends about 20 us after
`lane_start`, well inside the lead.

## Register bank reset

After `SOFT_RESET` bit 7 the run read `CONTROL 0000, LANE_WIDTH 480`, the
display stopped and the run ended with "no frame for five frame times".
`regbank` cleared everything on `rst_n`. The setup registers, `CONTROL.RUN`
and `IRQ_ENABLE` are now cleared by `por_n` only. The SPI slave, STATUS, the
sticky bits, the counters and a requested flip stay on `rst_n`. A page copy
that a frame event has started runs to its end on `por_n`, so a reset never
leaves the active page half old and half new, and `go` waits until the reset
has released because its handshake takes nothing before. `doc/interface.rst`
states this. The regbank unit test gained checks for the kept registers, the
cleared counters, a reset during a copy, a cancelled flip and the power-up
reset. Against the old `regbank` 8 of its 70 checks fail, against the new one
none. Its `wait_go` sampled `go_send` right after `frame_event` and missed it
when `go` came and went inside that task, so `go` is now caught by a monitor.

## Reset timing in the tests

With the longer lead, a reset placed 10% of a frame after a first pixel fell
after the camera frame had ended, so `reset_camera0` to `3` saw no missed
frame. Camera and `sram_clk` resets are now placed half a camera frame after
that camera's trigger, in the middle of its frame, and `reset_sram_clk` finds
the voided frame by its frame event.

The harness voided every camera after a `pix_clk` reset. The specification's
reset table says only camera frames that straddle the shifted event are
incomplete, and the RTL showed complete cameras in frame 52. The harness now
voids the cameras only for an `sram_clk` reset, and the margin rule covers a
moved event.

## Results

| Test | Before | After |
|---|---|---|
| spi_port, first_flip, page_write_rejected, status_clear, outline_both_views | PASS | PASS |
| view_change | FAIL, all strips fill | PASS |
| triggers_one_frame_each | FAIL | PASS |
| trigger_timing | FAIL, camera status bits | PASS |
| camera_clock_stop | FAIL | PASS, hatch in frames 12 to 14 |
| camera_vsync_drop | FAIL | PASS, camera 1 out in frame 19 |
| underflow_fill | FAIL | FAIL, no fill strip (open) |
| underflow_recovers | FAIL | PASS |
| reset_warp_clk | FAIL | PASS |
| reset_camera0 to 3 | FAIL | PASS |
| reset_sram_clk | FAIL | PASS, hatch in frame 48 |
| reset_pix_clk | FAIL | PASS |
| reset_reg_clk | not reached | PASS |
| sram_bus, bank_separation, video_timing | not reached | PASS |
| all_frames | not reached | PASS, 59 frames |
| video_running | FAIL | not raised |
| Total | 5 passed, 15 failed | 23 passed, 1 failed |

    PASS reset_sram_clk: hatch in frame 48, frames 47:ok/f 48:ok/0 49:ok/f 50:ok/f, 0 bank errors
    PASS sram_bus: model errors 0 and 0, contention 0 and 0, parity counts 0 and 0, 156400 and 166155 reads
    FAIL underflow_fill: 0 fill strips, UNDERFLOW_COUNT +0, STATUS 00f0, irq_n 1, frames 23:ok/f 24:ok/f 25:ok/f

`make tb` took 3 min 43 s on this machine, of which the simulation took
2 min 34 s.

## Open and unchecked

`underflow_fill` fails because the heavy view no longer underflows. With
4 x 4-word tiles it fetches 4,256 words a frame, fewer than views 0 and 1
(5,552 and 5,984). At 64 x 40 cameras a lane sees at most about 80 tiles of
each of three cameras, and of eight trial views none raised a lane above 155
misses a frame, against 125 in view 1, so no view at this size separates
underflow from a normal frame with a sound margin. A cache-independent way is
to start the lanes after line 0 on purpose, by stopping the picture and
restarting it with a short `EVENT_LEAD`, which the harness does not support
yet. `underflow_recovers` passes, but without the frame event with tile
misses outstanding that it was written for. The underflow path has not been
run in the top-level testbench.

`make tb-full` and `make tb-cov` were not run. The power-up X values of
Verilator make a few crossings pulse before the first reset edge (a `go` at
145 ns); they are cleared by the reset and did not affect a result.
