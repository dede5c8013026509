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
