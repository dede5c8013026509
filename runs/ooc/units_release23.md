# Out-of-context timing of the units changed for release 2.3

Release 2.3 changes `tile_cache` (tiles of 2 words by 4 lines, 4 classes of
64 sets, every fill port paired) and `tile_server` (reads back to back, the
header beside word 0). Each was placed and routed alone with
`--out-of-context` at a third above its clock, as in the earlier records,
and so were the whole lanes 0 and 2 that contain the cache. The runs were made
on the working tree with the release 2.3 RTL of these two units, of abb46dd
for the first RTL and the forms before the final one, and of 70b211d for
the final RTL, which is the `tile_cache` and `tile_server` of 611047e.
`rtl/blend.sv` in both trees held the same change that is not in those
commits. The final cache was run with the commands of the make targets and
`--threads 1`, and seeds 2 and 3 reuse the netlist of seed 1 with only
nextpnr's `--seed` changed. The figures are MHz.

| Unit | Target | Release 2.2 | First RTL, seeds 1, 2, 3 | Final RTL, seeds 1, 2, 3 | Aim |
|---|---|---|---|---|---|
| `tile_cache` | `cache-ooc` | 137.17 (paired port) | 126.04, 123.12, 122.99 | 127.55, 131.08, 138.14 | 120 |
| `tile_server` | `cache-ooc` | 180.51 | 185.01, 202.10, 198.26 | unchanged | 167 |
| whole lane 0 | `front-lane-ooc` | 135.04 | 116.75 (seed 1) | 123.85, 122.16, 119.39 | 120 |
| whole lane 2 | `front-lane-ooc` | 120.00 | 120.55 (seed 1) | 120.93, 119.50, 118.88 | 120 |

## Cause

The first RTL kept release 2.2's lookup and only widened it. Every way of
every class now holds its tags in four quarters of 16 sets instead of two
halves, so C1 compares four 12-bit entries a way and then chooses one by the
set's top two bits. That path ran from `c1_block` through the distributed
RAM, the compare, the quarter choice and the four-way hit into
`c2_missing`, whose input also chose between the new lookup, a frame start
and the allocation of C2. It was the worst path of the cache alone on all
three seeds and of both whole lanes. Lane 0 missed its aim by 3.25 MHz:

    Info:   clk-to-q  0.40  0.40 Source cache.c1_block...Q
    Info:    routing  1.28  1.67 Net cache.c1_block[1] (60,32) -> (58,36)
    Info:      logic  0.18  1.85 Source cache.class_table[2].way[1].part[3].tags.0.0$DPRAM_COMB1.F
    ...
    Info:    routing  1.25  8.56 Net cache.class_table[3].way[0].part[3].tags.0.2_DO_1[2] (51,30) -> (46,18)
    Info:      setup  0.00  8.56 Source cache.c2_missing...M
    Info: 2.15 ns logic, 6.41 ns routing

## Fix

The lookup keeps its three stages, its one bypass and its cycle counts.
Three changes make C1 end at registers with a plain enable:

* C2 loads the lookup result (`c2_hit_q`, `c2_present_q`, `c2_missing_q`)
  only when a sample moves in, and keeps the ways that it allocates in
  registers of their own (`c2_granted`, `c2_allocated`). The hit, present
  and missing flags that C2 uses are their OR and AND. Computing the missing
  flags in C2 from the hit bits alone was tried first. It moved the worst
  path of lane 0 into C2's `enter` and the stage enables (117.67 MHz), so
  the missing flags stay registered from C1.
* The set of every class is the hash of the sample's own tile plus 0, 1, 3
  or 4, because a class whose tile lies a row or column on can only move
  `ty/2` or `tx/2` up by one. That keeps one short adder behind the shared
  hash on the way into C1, where the first fix had shown the hash as the
  worst path of lane 0 (113.56 MHz). A testbench compared the new hash and
  tag with the old for every camera, `ui` 0 to 1279 and `vi` 0 to 799 and
  found no difference, and `make cache-test` passed on the final RTL.
* A frame start no longer clears `c2_missing_q`. C2 counts a class as
  missing only while `c2_fetch` is set, and a frame start clears that flag,
  so the C1 result reaches the register without a clear in its path.

`make cache-test` gave the same sample and stall counts on the second and
the final RTL, and `make tb` passed all 51 cases on both.

| Form of the cache | `tile_cache` seed 1 | whole lane 0 seed 1, worst path |
|---|---|---|
| first RTL | 126.04 | 116.75, C1 compare into `c2_missing` |
| missing flags computed in C2 | 128.67 | 120.11, `blend` |
| and allocations apart from the lookup | 136.76 | 113.56, set hash into C1 |
| and the set as hash plus offset | 135.10 | 117.67, C2 `enter` into the stage enables (seed 2: 121.23, `project`) |
| missing flags registered from C1 again | 128.35 | 116.14, `blend` (seeds 2, 3: 121.64, 108.78, C1 compare) |
| final: no frame-start clear on the missing flags | 127.55 | 123.85, `blend` (seeds 2, 3: 122.16, 119.39, C1 compare) |

The final cache's worst path is still the C1 compare, mostly routing
between the 192 tag blocks of a lane. On lane 2, seed 1:

    Info:   clk-to-q  0.40  0.40 Source cache.c1_block...Q
    Info:    routing  0.99  1.38 Net cache.c1_block[1] (81,35) -> (82,36)
    Info:      logic  0.18  1.56 Source cache.class_table[2].way[3].part[3].tags.0.1$DPRAM_COMB3.F
    ...
    Info:    routing  0.72  8.27 Net cache.c2_missing_q (73,31) -> (68,31)
    Info:      setup  0.00  8.27 Source cache.c2_missing_q.M
    Info: 1.86 ns logic, 6.41 ns routing

Lane 0 seed 1 ends in `blend` instead, from the interpolation adder into
the vertical product's multiplier, with no register between them:

    Info:   clk-to-q  0.40  0.40 Source blender.lerp_c[3]...Q
    Info:      logic  0.33  2.16 Source blender.lerp_c[3]...F
    Info:      logic  3.07  6.78 Source blender.lerp_c[3]...MULT18X18D...P10
    Info:      setup  0.00  8.07 Source blender.vertical_product[0].M
    Info: 4.37 ns logic, 3.71 ns routing

`tile_server`'s worst path runs from the queue's read pointer through the
head entry's lane and that lane's full flag into the output enable, 5.41 ns
on seed 1:

    Info:   clk-to-q  0.40  0.40 Source queue_rd...Q
    Info:      logic  0.18  1.31 Source queue.0.5$DPRAM_COMB1.F
    ...
    Info:      logic  0.19  3.68 Source out_write...OFX
    Info: 1.49 ns logic, 3.92 ns routing

## Unmet and not run

Whole lane 0 misses its aim on seed 3 by 0.61 MHz (119.39 MHz), on the C1
compare. Whole lane 2 misses it on seed 2 (119.50 MHz, `project`, from its
camera delay line into the `v_mul` multiplier) and on seed 3 (118.88 MHz,
the C1 compare into `c2_missing_q`). On the second RTL lane 2 gave 130.55
MHz on seed 1. The cache alone meets 120 MHz on every seed, but with
less margin than release 2.2 (127.55 MHz at worst against 137.17), and the
whole lanes, which release 2.2 ran on seed 1 only, move by up to 10 MHz
between seeds and between forms of the cache that differ in a few
registers. One more form, with the quarter of each class's set decoded
into a registered one-hot select on the way into C1, gave 119.75 MHz on
lane 0 (C2's allocation into `pend_id`) and 112.30 MHz on lane 2 (the C1
compare) on seed 1, and was not kept.

The intermediate forms were run on seed 1 only, with the lane's seeds 2 and
3 added for the last two. Lanes 1 and 3 were not run, since they are built
as lanes 0 and 2. Nothing here was placed in the whole design.

## Lanes 0 and 2 after the `project` delay fix

The whole lanes were run again on the working tree of 4303f2b, whose lane
files are those of the final RTL above, so the first row of the table below
repeats its figures. Each form was synthesized once per lane with the
commands of `front-lane-ooc`, and seeds 1, 2 and 3 were placed and routed
side by side from that netlist with `--threads 1`. The figures are MHz.

`project` kept the 13-stage `xc_delay` line of `xc` and `yc` in distributed
RAM up to its last stage, so one read address register drove all of its RAM
columns straight into `xd_mul` and `yd_mul`. The `xm` line already ends in a
flip-flop stage for the same reason. The `xc` line now holds 12 stages in
RAM and its last stage in flip-flops (`xc_delay_29`), on the same enable.
The delay is still 13 enables, so the unit's latency and every output bit
are unchanged. Synthesized lane 0 has 40 flip-flops more and 44 LUT4 fewer
than at 4303f2b (8,084 and 5,421).

| Form | Lane 0, seeds 1, 2, 3 | Lane 2, seeds 1, 2, 3 |
|---|---|---|
| 4303f2b | 123.85, 122.16, 119.39 | 120.93, 119.50, 118.88 |
| `xc` line ends in flip-flops, camera constants in read registers, `blend`'s vertical step registered | 127.26, 110.16, 124.25 | 124.81, 120.53, 124.08 |
| as above with the `blend` of 4303f2b | 118.62, 130.65, 122.09 | not run |
| final: only the `xc` line ends in flip-flops | 122.14, 124.41, 127.11 | 120.90, 121.54, 124.50 |

Two more changes were tried and taken out again.

`blend` took the vertical step `bottom - top` in the stage of the
horizontal lerps, so that the vertical multiplier started from a register.
That removed the path from `lerp_c` into `vertical_product`, and `make
back-test` and `make match-test` passed with it, but seed 2 of lane 0 then
ended at 110.16 MHz in the cache, from the registered fill word through
`allocate` into the enable of `miss_slot`. That path has 1.60 ns of logic
and 7.48 ns of routing across the lane:

    Info:   clk-to-q  0.40  0.40 Source cache.fill_word_TRELLIS_FF_Q_39.Q
    Info:      logic  0.18  5.52 Source cache.allocate_LUT4_Z.F
    Info:    routing  1.71  7.23 Net req_full_LUT4_C_Z_LUT4_Z_A_LUT4_A_Z[4] (48,27) -> (34,16)
    Info:    routing  1.67  9.08 Net cache.miss_slot_TRELLIS_FF_Q_7_CE (34,16) -> (51,28)
    Info: 1.60 ns logic, 7.48 ns routing

The same netlist with the `blend` of 4303f2b gave 130.65 MHz on that seed,
so the `blend` change was not kept.

The camera constants FX, FY and K3 were read into registers with a bypass
for a write to the entry being read, so that `u_mul`, `v_mul` and the K3
product would start from flip-flops. Yosys takes such a register as a
transparent synchronous read port, and since distributed RAM reads
asynchronously it moves the register onto the RAM address, where it merged
with `cam_32`. The path stayed as it was (lane 0 seed 1, 118.62 MHz), so
the change was taken out. A read register without the bypass stays behind
the RAM, but it would give the old constant for one cycle after a write to
that camera's entry.

## Worst paths of the final form

The final form meets 120 MHz on all six runs, with 0.90 MHz to spare at
worst (lane 2, seed 1). None of the worst paths is the `xc` line any more.
Three kinds remain, each the worst on two runs:

| Worst path | Runs |
|---|---|
| `blend`, `lerp_c` through the vertical step into `vertical_product` | lane 0 seed 1 (8.19 ns), lane 2 seed 1 (8.27 ns) |
| `tile_cache`, C1 tag read and compare into `c2_missing_q` | lane 0 seed 2 (8.04 ns), lane 2 seed 3 (8.03 ns) |
| `project`, `cam_32` through the FX or FY table into `u_mul` or `v_mul` | lane 0 seed 3 (7.87 ns), lane 2 seed 2 (8.23 ns) |

    Info:   clk-to-q  0.40  0.40 Source projection.cam_delay_32.g_regs.stage[0]_TRELLIS_FF_Q_1.Q
    Info:      logic  0.18  1.50 Source projection.g_intrinsic[1].table_cam.0.0$DPRAM_COMB3.F
    Info:    routing  1.86  3.36 Net projection.intrinsic[99] (28,15) -> (27,34)
    Info:      setup  0.00  8.23 Source projection.v_mul.g_high_dsp.high_1_TRELLIS_FF_Q_18.M
    Info: 3.64 ns logic, 4.59 ns routing

The C1 compare of `tile_cache` was left as it is, since it is not the
worst path on more runs than the other two and every run meets the aim.

## Tests and what was not run

On the final form `make front-test front-lane-test back-test match-test
lint` passed. `make tb` passed all 51 short cases and all 11 slow cases on
the first form of the table, which also held the `blend` and constant
register changes that were taken out. It was not run on the final form.

Lanes 1 and 3 and the whole design were not placed. The lane 2 runs of the
third form were stopped before they finished, once the constant registers
were found to have no effect.
