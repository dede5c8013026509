# Reference model

This folder holds the bit-exact model of the per-pixel path, a double-precision
renderer of the same geometry, the synthetic test scenes and the lane and
display race. The specification describes them in its section "Reference
model and sizing".

| Target | Does |
|---|---|
| `make model-lib` | builds `build/model/libsvm_model.a` and the tools |
| `make model-test` | unit tests, three cases at 320x200 cameras and 256x144 output against the 45 dB bar, the pre-select check and the fold count, one short race, and the full-size races that check the limits of the supported view range and of `EVENT_LEAD` (about 30 s with the build) |
| `make model-full` | every case at full size, writes `runs/model/quality.txt`, the race of `make model-race`, the matching loop in `runs/model/match.txt` and every view with gains in `runs/model/quality_gains.txt` (`MODEL_RECORDS=DIR` writes the records elsewhere) |
| `make model-race` | the race alone, every case at full size with 8- and 2-line strips at the bar, then with 8-line strips at 65.6 Mword/s and at the nominal rates (lanes at 90 MHz, `tile_server` at 125 MHz), into `runs/model/race.txt`; the bar fails on a late strip of a view inside the range, the other rates only on an error |
| `make model-race-steps` | late lane-strips of release 2.2's cache, the two steps between it and release 2.3 and release 2.3's own, at the three rates with both urgency rules after a seek, as a table in `runs/model/race_steps.txt` (24 runs, `MODEL_STEP_JOBS` side by side, 3 by default) |

The library links the generated `frame_setup` once `model/frame_setup.cpp`
and `model/fs_program.hpp` are both present, and the stand-in in
`standin_frame_setup.cpp` before that. `make MODEL_FS=standin ...` forces
the stand-in, which computes the lane constants in double precision.

| Tool | Use |
|---|---|
| `svm_case [--size CW CH L V] [--out DIR] [--min-psnr DB] [--min-folded N] [--no-images] CASE...` | renders both ways, prints PSNR (whole, halves, without outline), pre-select misses and folded samples, writes PPM and PGM files, fails below the bars |
| `svm_race [OPTION...] CASE...` | tile demand, its floor, the lane term of the supported range, the race per strip and the output latency, with the cache, fill ports and strip rules of the RTL unless an option below says otherwise; exits 1 on a stale strip, 3 on a late strip of the first strip height (8 lines by default, then 2) on a view inside the range or a latency over the limit, 1 or 2 on an error |
| `svm_psnr A.ppm B.ppm [MIN_DB]` | PSNR of two pictures, whole and per half, fails below the bar when one is given |
| `model_test` | unit tests, including the race cache's set hash and victims and the matching update on hand-made tables and 4,000 random cases, each through the C++ rule and the frame-setup program |
| `svm_match [--size CW CH L V] [--cases DIR] [--threads N] CHECK...` | runs the matching loop on a static scene for 260 frames and judges it against the bars below, exits 1 on a miss or on a check that cannot be computed |

`svm_case --gains G0 G1 G2 G3` renders with those gains in both renderers.

## The race

By default `svm_race` models release 2.3 at the bar: tiles of 2 words by 4
lines in 4 classes of 64 sets by 4 ways, a fill port of two words a cycle in
every lane, lanes at 67.5 MHz and `tile_server` at 93.75 MHz with 8 cycles a
tile. A drop seeks to n + 2 and holds the done of that strip until the
skipped strip is decided, and the flip copy comes on every frame.

| Option | Effect |
|---|---|
| `--release22` | release 2.2's cache: tiles of 4 words by 4 lines in 32 sets, 2 server cycles a tile beside the reads, one fill word a cycle in lanes 2 and 3 |
| `--tile WORDS LINES`, `--sets PER_CLASS`, `--ways N` | tile shape and cache size |
| `--misses N`, `--parked N`, `--front-queue N`, `--pixel-cycles N` | miss slots, latency FIFO depth, samples that `project` holds ahead of C2, the pixel pace |
| `--fill-words W0 W1 W2 W3` | fill words each lane writes in a cycle |
| `--server-extra CYCLES` | `sram_clk` cycles that `tile_server` spends on a tile beside its reads (1 with the header as its own queue entry, 2 in release 2.2) |
| `--sram-mhz F` | `tile_server` clock, so reads run at F x w / (w + e) Mword/s for tiles of w words and e extra cycles |
| `--read-mwords F` | the shared read rate, whatever the server's cycles |
| `--lane-mhz F` | lane clock |
| `--read-order arrival\|round-robin\|urgent\|strip`, `--class-rotation`, `--drop-passed`, `--no-urgent-level` | the earlier choices of the options table in the specification |
| `--drop-seek 1\|2` | a drop seeks to n + 1, or to n + 2 (default) |
| `--seek-urgent` | a strip sought to after a drop is urgent at once, not once it is at most one past the strip on display |
| `--drop-strip0-line0` | a lane still on strip 0 at line 0 drops it there, as if `video_out` sent a second need message at line 0 (the RTL drops it at need 1, line 8) |
| `--no-hold-report` | the done of a strip sought to is not held |
| `--stall LANE STRIP CYCLES` | the lane loses that many cycles before it starts that strip, to force a drop (repeatable) |
| `--no-flip`, `--setup-cycles N` | no flip copy and handshakes before `go`, and `go` to the lane start in N lane cycles |
| `--range-share every\|strip0`, `--range-blocks samples\|pixels` | how the lane term counts other lanes' tiles and the latency FIFO's blocks; `strip0` with `pixels` gives the former lane term |
| `--strip-lines N` | one strip height instead of 8 and then 2 |
| `--size CW CH L V` | camera and output size, 0 keeping the case's value |
| `--csv FILE` | one line per lane-strip with its start, done, deadline and report times, and whether the display chose fill or showed a stale slot |

The summary has a line per case, frame and strip height. `late` counts
lane-strips shown as fill or stale, `stale` those shown from a slot that
holds another strip, and `inside` says whether the view is inside the
supported range. `over` names the limits that the view is beyond:

| `over` | Limit |
|---|---|
| `words` | the worst strip's tile words exceed a strip time at 80 Mword/s |
| `lane` | the lane term of the worst lane-strip exceeds a strip time at 67.5 MHz |
| `lead` | `EVENT_LEAD` is below 11 |
| `-` | none, the view is inside the range |

Several limits are joined by commas (`words,lane`).

## Using the library

A testbench links `build/model/libsvm_model.a` and includes
`model/svm_model.hpp` and `model/svm_scene.hpp`. The library is plain C++17
and needs no other library. A short frame of a test case is made like this:

```cpp
svm::SceneSize size{320, 200, 64, 144};  // camera W, H, LANE_WIDTH, V_ACTIVE
svm::Scene scene = svm::make_scene("tests/cases/bev_rear.txt", size);
const svm::SceneFrame& frame = scene.frames[0];
svm::FrameConstants constants = svm::frame_setup(frame.regs);
svm::Image expected = svm::render_frame(frame.regs, constants, frame.camera_pointers(), frame.cam_valid);
```

`frame.regs` holds every register (reset values where the case sets none),
so the testbench can write them over SPI as they are. Camera frames are
`CameraWords` of 800 x 640 words, line-major with the SRAM row stride, so
word `line * 640 + column / 2` is what the camera bus delivers for that pixel
pair. A size of 0 keeps the case's own value. When the camera size shrinks,
the focal lengths and principal points shrink with it, and when `V_ACTIVE`
shrinks, the bird's-eye scale and the view focal length follow, so a short
frame shows the same scene coarser.

## Brightness matching

`model/svm_match.hpp` holds the matching arithmetic for the testbenches:
the gain product and clip flag, the pair table of a frame
(`match::measure_frame`, or `match::frame_events` for the events of lanes
0 and 1 in order), the footprint, and `match::update`, the C++ form of the
rule, which takes the table, V, the gains in use, the mode, the setup
fields, the manual gains and the outline bit of the measured frame (true
when left out) and returns the new gains, their white levels, HELD with
NO_PAIR, NO_OUTLINE and SPLIT, COUNT and DIFF. The design computes the
update in the frame-setup program, and `match::update_by_program` gives the
same `Update` from it:

```
Update update_by_program(const RegisterFile& regs, const PairTable& table, unsigned valid,
                         const Gains& gains, int mode, const Setup& setup, bool outline,
                         fs::RunResult* run = nullptr);
```

`regs` is the register file of the frame being set up, whose page gives the
manual gains, and the other arguments are the fields that LDM reads. The
whole program runs, `run` receives its result when given (constants,
overlay and the `LC_MATCH_*` writes with their slots), and `Update::fault`
names a range fault or a missing or repeated update write. `fs::run(regs,
inputs)` in `fs_machine.hpp` is the interpreter underneath, and
`fs::run(regs)` runs it with an empty table and no valid camera.
`svm_match` and `model_test` use the program path and stop where it differs
from `match::update`. `render_frame` and
`render_reference` take the gains in use as a last argument (512 each by
default). The model takes the footprint from `LC_FOOTPRINT` where the
program writes it. `match::outline_footprint` computes the same box from
the outline vertices with the program's arithmetic, and `model_test`
compares the two. Each bound is held to 0..4095, and an outline wholly left
of or above the view gives an empty box, so that no bound wraps in its
12-bit field.

`svm_match` measures frame n with the gains in use, updates, and renders
frame n+1 with the new gains. Only the two-sample pixels of lanes 0 and 1
outside the footprint can match, and their `Yb` depend on the camera
frames alone, so the tool keeps them for a static scene and measures every
frame from them. Each check compares this with `match::measure_frame` on
its first and last frame and fails if a table differs. A zone is a pair
used in that frame's update, and its step is the difference of the two
means over their average.

| Check | Scene | Bar |
|---|---|---|
| `match_mixes` | `match_mixes`, all 81 mixes of exposures 0.8, 1.0 and 1.25 | every zone below 1% from frame 60 at the latest to frame 259, no gain moves more than 1% in a frame |
| `match_alternating` | front and rear at 1.01 | as above, and no zone step over 0.1% changes sign |
| `match_body` | body in view, cameras at 52 degrees | every gain within 5 of 512 in every frame, never HELD, the body seen by two-sample pixels inside the footprint and by none outside |
| `match_sunlit` | front 1.25 and left 0.8, front saturated on a sunlit pad in their zone | `g0 / g2` within 2% of 0.64, settling as above |
| `match_reversing` | rear zones only, rear at 0.8 | HELD in every frame, gains stay 512 |
| `match_rejoin` | left camera lost in frames 20 to 59 | its gain held exactly and its pairs empty while lost, the others moving, every move within 1% |
| `match_no_outline` | front 1.25, rear 0.8, `OUTLINE_COUNT` 0 | NO_OUTLINE and HELD in every frame, gains stay 512, and frame 0's table with an outline moves them |
| `match_split` | front camera turned 30 degrees left, rear 30 degrees right, front 1.25 and left 0.8 | only pairs (0,2) and (1,3) used, SPLIT and HELD in every frame, gains stay 512, zone (0,2) off by 1% or more |

`make model-test` runs the last two as well. The scenes use `rig_surround.txt`, the test rig with the cameras pitched
35 degrees and the side cameras at mid-length, because the rig of
`rig_machine.txt` has no rear zones, so its rear camera has no pair and
every update in auto mode is held. The matching scenes also leave out the
paint marks (`GROUND_PAINT 0`). The marks are blurred with each camera's
footprint, which widens them with distance, so two cameras would see a
zone's mean differ by about 2% at equal exposures.

The figures below are from `make model-full
MODEL_RECORDS=<folder> MODEL_MATCH_THREADS=3` on the working tree
over 5061fa5 with the update in the frame-setup program, at full size, in
5 min 9 s. `quality.txt`, `quality_gains.txt` and the first six checks of
`match.txt` are the same as release 2.1's records line for line.

| Check | Result | Figures |
|---|---|---|
| `match_mixes` | pass | latest settling frame 41, largest zone step after settling 0.999%, largest move 0.977% |
| `match_alternating` | pass | settles at frame 1, zone steps 0.43% at most afterwards, no flips |
| `match_body` | pass | gains within 4 of 512, body seen by 517 two-sample pixels inside the footprint and none outside |
| `match_sunlit` | miss | `g0 / g2` = 0.6565 against 0.64, zone steps up to 1.20% remain after 260 frames |
| `match_reversing` | pass | HELD in all 260 frames, gains stay 512 |
| `match_rejoin` | pass | camera 2 held at 480 for 40 frames, rejoins from 480, settles from frame 34 |
| `match_no_outline` | pass | NO_OUTLINE in all 260 frames, gains stay 512, 507 517 514 512 with an outline |
| `match_split` | pass | SPLIT in all 260 frames, gains stay 512, pairs (0,2) and (1,3) with 83,190 and 81,614 pixels, zone (0,2) at -43.25% |
| views with gains 401 623 402 622 | pass | PSNR 50.25 to 64.37 dB over the 30 lines of `quality_gains.txt` |

`match_sunlit` is a known miss. The front camera sees the sunlit pad
through the compressed rim of its lens, where one pixel covers a long
stretch of ground, so the pad's edge is blurred far wider in the front
camera than in the left one. The edge pixels that stay below `CLIP_HIGH`
before the gain are therefore darker in the front camera than the exposure
ratio says. They hold the front-left zone off the other three, so the ring
of four zones cannot close, and steps of about 1% remain with alternate
signs. Without the pad (`SUN_RADIUS 0.0m` in a copy of the case) the same
scene settles from frame 27 at 0.641. A copy of the tree with the clip test
moved after the gain gave 0.640 on this scene (`svm_match match_sunlit`),
so the scene does not show the failure that the test before the gain
prevents either.

## Test cases

A case file in `tests/cases/` is a list of register settings, one a line:

| Line | Meaning |
|---|---|
| `NAME value` | register by its name in the interface description; cameras are `CAM0.YAW` and so on, vertices `OUTLINE_X0`, triggers `TRIGGER_LINE0` |
| `NAME_RGB 0xRRGGBB` | both registers of a colour pair (`HATCH_RGB` sets `HATCH_RG` and `HATCH_B`) |
| `include file` | reads another case file, relative to this one |
| `valid mask` | cameras complete in the frame, bit c for camera c (default 0xF) |
| `frame [count]` | ends the frame, repeated to last `count` frames (default 1), and starts the next one from the registers so far |
| `CAM0.EXPOSURE factor` | scales the camera's Y before rounding and clipping at 255, chroma unchanged |
| `GROUND_PAINT 0` | leaves out the paint marks |
| `BODY_WIDTH`, `BODY_LENGTH`, `BODY_HEIGHT` | a box over the machine, centred on the origin, with a flat grey on each face (front 40, rear 80, left 170, right 130, top 110) |
| `SUN_X`, `SUN_Y`, `SUN_RADIUS`, `SUN_GAIN` | a sunlit concrete pad on the ground, plain at `SUN_GAIN` times the ground's base colour |

The exposure, paint, body and sun lines describe the world, not registers,
so `read_case` leaves them out and `read_case_frames` returns them.

An integer value (decimal or `0x` hex) is written raw. A value with a decimal
point or a unit (`deg`, `m`, `px`) is converted to the register's own format,
so `CAM0.PITCH 40deg` and `CAM0.K1 -0.30` do what they say. Files starting
with `rig_` or `lens_` are only included by other cases. The test lens keeps
its cone just inside the first maximum of r·p(r), so `lens_standard.txt`
writes R2MAX as the raw value 9270 (r2 = 2.263).

The world is a textured yard 28 m by 40 m with 5 m brick walls and a sky.
The ground carries yellow lane marks every 2.5 m, white bars every 4 m and a
red ring, over a band-limited texture. Every texture term is attenuated by
the footprint of the camera pixel that sees it, so the camera frames are free
of aliasing and bilinear sampling between their pixels is meaningful.
