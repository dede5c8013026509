# Line coverage of the top-level testbench

`make tb-cov` builds the testbench with Verilator's line coverage and runs the
CI set at the short size. It counts the lines of every `rtl/*.sv` file except
the package and fails below 90%.

| Run | RTL lines hit | Bar |
|---|---|---|
| CI set before the underflow tests | 6,822 of 7,224 (94.4%) | met |
| CI set with the underflow tests | 6,946 of 7,198 (96.5%) | met |
| The same with a read-back of `IRQ_ENABLE` | 6,960 of 7,211 (96.5%) | met |
| Commit 3858c3a, after the timing rework (registered ports, kept copies, global resets) | 7,280 of 7,534 (96.6%) | met |
| Commit a36a155, after the smaller ray_gen, blend and project, the register and reset fixes and the new cases | 7,353 of 7,598 (96.8%) | met |

    rtl/fs_trig_rom.sv                  864   1084   79.7  46 78 80 91 100 103 106 120 132 134 ...
    rtl/tile_cache.sv                   285    287   99.3  435 436
    total 6960 of 7211 RTL lines hit, 96.5% (release bar 90%)

The total moves between runs because other units' RTL changed in the working
tree meanwhile. `make tb-cov` takes about 6 minutes.

Six files (`top_clk_out`, `top_in_reg`, `top_out_reg`, `top_pll`, `top_reset`,
`top_sram_dq`) hold only ECP5 primitive instances and no statement, so
Verilator gives them no coverage point. The report first counted their 22
lines with a semicolon as missed, and now lists them as not counted. A file
with statements but no coverage points still counts as missed. The underflow
tests added the underflow path of `regbank` (sticky bit and count) and the
strip seek of `ray_gen` at the start of a late frame, and the port test now
reads `IRQ_ENABLE` back.

## Lines not reached

| File and lines | Why |
|---|---|
| `fs_trig_rom` table entries (220) | Only the angles of the test views and their camera variants are looked up. The table is generated and checked against its generator by `make fsetup-test` |
| `blend` 170 to 173 and 543 to 545, `project` 165 to 167 and 221 to 223, `video_out` 98 to 100, `ray_gen` 495 and 496 | Bodies of small functions that Verilator inlines. Their results are used in every frame (the lerp digits, the clamp, the saturation, the slot base), and the frames match the model, but the body lines get no hits |
| `frame_setup` 105 and 106 | Multi-cycle NOP. The generated program has no idle slots |
| `frame_setup` 496, `pingpong` 278, `fs_program_rom` 3990 | Default branches of complete case statements |
| `tile_cache` 435 and 436 | A fill header with an old epoch or a free miss slot. No frame start finds a miss slot busy at this size (`runs/tb/underflow.md`) |
| `ray_gen` 321 to 323 | A drop while a strip is being rendered. The late lanes of the underflow test seek at their start and then keep up |
| `video_out` 216 and 217 | Underflow count saturation at 255 strips a frame. A short frame has 16 lane strips |
| `video_out` 639 | Black where a strip is missing before any overlay is active, after a display reset. No strip was late in those frames |

Line numbers are those of the working tree of this run, with `tile_cache.sv`
under change by its owner at the time.

In `make release` at 268381c, `make tb-cov` hit 7,363 of 7,608 RTL lines,
96.8% (bar 90%), in 564 s.

In `make release` at 71e3eb3 (release 1.2), `make tb-cov` hit 7,370 of
7,613 RTL lines, 96.8% (bar 90%), in 510 s. The unhit lines were not listed
again for this run.
