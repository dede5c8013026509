# Reference model

This folder holds the bit-exact model of the per-pixel path, a double-precision
renderer of the same geometry, the synthetic test scenes and the lane and
display race. The specification describes them in its section "Reference
model and sizing".

| Target | Does |
|---|---|
| `make model-lib` | builds `build/model/libsvm_model.a` and the tools |
| `make model-test` | unit tests, three cases at 320x200 cameras and 256x144 output against the 45 dB bar, the pre-select check and the fold count, one short race, and the full-size races that check the limits of the supported view range and of `EVENT_LEAD` (about 30 s with the build) |
| `make model-full` | every case at full size, writes `runs/model/quality.txt` and `runs/model/race.txt`, with the race at the bar rates and again at 65.6 and 111.1 Mword/s (about 6 minutes) |

The library links the generated `frame_setup` once `model/frame_setup.cpp`
and `model/fs_program.hpp` are both present, and the stand-in in
`standin_frame_setup.cpp` before that. `make MODEL_FS=standin ...` forces
the stand-in, which computes the lane constants in double precision.

| Tool | Use |
|---|---|
| `svm_case [--size CW CH L V] [--out DIR] [--min-psnr DB] [--min-folded N] [--no-images] CASE...` | renders both ways, prints PSNR (whole, halves, without outline), pre-select misses and folded samples, writes PPM and PGM files, fails below the bars |
| `svm_race [--tile WORDS LINES] [--sets PER_CLASS] [--ways N] [--misses N] [--parked N] [--fill-words W0 W1 W2 W3] [--drop-seek 1\|2] [--no-flip] [--range-share every\|strip0] [--range-blocks samples\|pixels] [--strip-lines N] [--read-mwords F] [--lane-mhz F] [--csv FILE] CASE...` | tile demand, its floor, the lane term of the supported range and the race per strip with the cache and fill ports of the RTL unless told otherwise (two fill words a cycle in lanes 0 and 1, a seek to n + 1 after a drop, the flip copy on every frame), and the output latency; `--range-share strip0 --range-blocks pixels` gives the former lane term; exits 3 on a late strip of the first strip height (8 lines by default, then 2) on a view inside the range or a latency over the limit, 1 or 2 on an error |
| `svm_psnr A.ppm B.ppm [MIN_DB]` | PSNR of two pictures, whole and per half, fails below the bar when one is given |
| `model_test` | unit tests, including the race cache's set hash and victims |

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

## Test cases

A case file in `tests/cases/` is a list of register settings, one a line:

| Line | Meaning |
|---|---|
| `NAME value` | register by its name in the interface description; cameras are `CAM0.YAW` and so on, vertices `OUTLINE_X0`, triggers `TRIGGER_LINE0` |
| `NAME_RGB 0xRRGGBB` | both registers of a colour pair (`HATCH_RGB` sets `HATCH_RG` and `HATCH_B`) |
| `include file` | reads another case file, relative to this one |
| `valid mask` | cameras complete in the frame, bit c for camera c (default 0xF) |
| `frame` | starts the next frame of a sequence from the registers so far |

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
