# Model runs

The figures below come from `make model-full` (records `quality.txt` and
`race.txt` beside this file) and from the experiments named in each
paragraph. Full size means 1280x800 cameras and a 1920x1080 output.

## Black bands in the camera frames

The first full-size run of `bev_rear` gave 45.33 dB, and the bird's-eye half
showed dark streaks running out from the machine corners. The scene generator
inverted the lens only up to the first slope change of r·poly(r), which for
k1 = -0.30, k2 = 0.05, k3 = -0.003 is at r = 1.505, not at the fold at
r = 2.511. Every camera pixel beyond 457 px from the centre was black, and
the cone (r2max 5.0) still accepted those samples. We now invert on the rising
envelope up to the highest peak and image the innermost ray.

| Run | PSNR | Bird's-eye half | Perspective half |
|---|---|---|---|
| before | 45.33 dB | 44.19 dB | 46.87 dB |
| after | 51.72 dB | 52.62 dB | 50.97 dB |

The polynomial dips between r = 1.505 (56.4 degrees, rd 0.8159) and
r = 1.826 (61.3 degrees, rd 0.8114), so with any r2max above 2.27 three rays
share a ring 2.5 px wide at fx = 560. Both renderers read the same frames,
so PSNR does not see it, but the picture shows a narrow smeared band there.
The cone now ends at that first maximum (see "Cone at the first lens
maximum" below).

## Horner precision at the edge of the cone

`corner_fold` (r2max 6.30) misses the bar at 42.10 dB. The error map sits in
regions sampled at r above 2. We measured the radial error of `u` against
the double formula with the same register values:

| r | 1.0 | 1.5 | 2.0 | 2.25 | 2.5 |
|---|---|---|---|---|---|
| mean radial error | -0.001 px | -0.071 px | -0.095 px | -0.166 px | -0.796 px |

The three floors of the Horner chain at 16 fraction bits each lose half a
step on average, and r^4 to r^6 carry that into `p`. We rebuilt the model
with three variants of the polynomial stage alone:

| Variant | corner_fold | overview |
|---|---|---|
| specification, floors at 16 bits | 42.10 dB | 49.45 dB |
| same widths, each stage rounded | 45.85 dB | 51.95 dB |
| h2 and h1 with 20 fraction bits, p rounded once to 16 | 56.57 dB | 53.44 dB |
| p in double, rounded to 16 bits | 58.84 dB | 53.68 dB |

The third variant is `h2 = ((K3*r2h) >> 11) + (K2 << 4)`,
`h1 = ((h2*r2h) >> 13) + (K1 << 6)`, `p = ((((h1*r2h) >> 13) + 8) >> 4) + 2**16`.
The specification has since adopted it, and the model follows.

## Outline slope

The outline is the largest error in the rotated frames of `sweep`. Its
slope has 8 fraction bits, so an edge of N lines drifts by up to N/512
columns and its boundary columns flip along the way. With the stand-in
frame_setup, starting the edge so that the drift is zero at its middle line
moved `sweep` frame 5 from 41.14 dB to 43.59 dB. The real frame_setup starts
each edge at its upper end. Without the outline pixels every `sweep` frame
is at 48.9 dB or better with either frame_setup. The specification now gives
`x0` and `dx` 16 fraction bits, and the model takes them so.

## Lane and display race

The first race put every lane request at the lane's own time even when that
lane had jumped ahead to a free ring slot, so the SRAM queue served future
requests first. Short `bev_rear` showed 14 late strips with a busy time of
32,114 lane cycles for a strip of 512 pixels. A lane that waits now only
moves its clock and yields, and the same run has no late strip and 149%
margin.

Tile shapes, ways and misses outstanding on three views, 8-line strips, lanes
at 67.5 MHz and reads at 65.6 Mword/s (late is lane-strips dropped or late,
of 540). This sweep ran on the first `overview` rig, described below:

| Tile (pixels) | Ways | Misses | bev_rear demand, late | overview demand, late | corner_fold demand, late |
|---|---|---|---|---|---|
| 16x8 | 4 | 4 | 2.43 M, 142 | 4.07 M, 247 | 0.79 M, 4 |
| 16x8 | 8 | 4 | 2.30 M, 134 | 4.01 M, 235 | 0.76 M, 7 |
| 8x8 | 4 | 4 | 1.77 M, 80 | 3.28 M, 223 | 0.76 M, 0 |
| 8x8 | 8 | 4 | 1.72 M, 79 | 3.19 M, 215 | 0.69 M, 0 |
| 8x4 | 4 | 4 | 1.67 M, 59 | 2.79 M, 208 | 0.65 M, 0 |
| 8x4 | 4 | 8 | 1.67 M, 58 | 2.79 M, 211 | 0.65 M, 0 |
| 8x4 | 8 | 4 | 1.59 M, 58 | 2.78 M, 199 | 0.61 M, 0 |
| 4x4 | 4 | 4 | 1.54 M, 27 | 2.42 M, 200 | 0.68 M, 0 |
| 4x4 | 8 | 4 | 1.41 M, 25 | 2.37 M, 189 | 0.63 M, 0 |

We proposed 8x4-pixel tiles (4 words by 4 lines, 16 words a fill), 4 ways and
4 misses outstanding. The RTL was built with 16x8-pixel tiles in 2 ways
instead, and the race modelled that next (below). Smaller tiles save about 8% of the words but double
the requests and the tag checks per sample. More ways or misses change
little, because the limit is the read rate. With 8x4 tiles and 8 misses,
`bev_rear` has 7 late lane-strips at 87 Mword/s (no margin) and none at
160 Mword/s, while the first `overview` still had 62 at 160 Mword/s.

## Three-camera overlap

A count of in-range samples per pixel showed that the first `overview`, with
the side cameras looking straight out, never had three cameras on one
pixel. We moved cameras 2 and 3 to the front corners, turned them 50 degrees
forward and pitched cameras 0, 2 and 3 at 20 degrees in that case only.

| overview | Pixels with 3 cameras | PSNR | Demand a frame | Late 8-line |
|---|---|---|---|---|
| before | 0 | 49.55 dB | 2.79 M words | 208 |
| after | 91,715 | 47.85 dB | 2.46 M words | 167 |

With the fold lenses (r2max 6.30) on top, the same view fell to 39.21 dB
through the Horner error above, so it keeps the standard lenses.

## Arithmetic changes A to C

The specification took over three fixes for the misses above: the Horner stages
with 20 fraction bits and one rounding, the outline with 16 fraction bits,
and a 16-bit weight `2**26 / max(rq, 2048)` that chooses the heaviest sample,
with `w >> 4` in the sums. The unit tests were reworked with values computed
outside the model from the specification's formulas. Each change, undone
alone in a copy of the model, fails them: the Horner stages 8 checks, the
weight scale 15, the sums on `w` instead of `w >> 4` 1, the heaviest choice
on `w >> 4` 1 and the outline at 8 fraction bits 5. We ran the full cases once with the old cone (R2MAX 5.0) to
separate these changes from the new cone, and once with the 12-bit weight
put back.

| Case | Before | A to C, r2max 5.0 | A to C, r2max 2.263 | same, 12-bit weight |
|---|---|---|---|---|
| bev_rear | 51.70 dB | 56.65 dB | 54.71 dB | |
| overview | 47.85 dB | | 54.12 dB | |
| corner_fold | 42.09 dB (r2max 6.30) | 56.75 dB (r2max 6.30) | 54.79 dB | |
| lost_camera | 41.41 dB | 52.07 dB | 53.24 dB | 44.88 dB |
| sweep, worst frame | 39.69 dB | 55.19 dB | 54.38 dB | |

The hatch edge of `lost_camera` was the weight: with 12 bits the heaviest
camera changed in steps of about 1% near r = 1, and the boundary moved by a
few pixels against the reference. The outline now differs from the
reference in 2 to 14 pixels a `sweep` frame, from the Q8 ends of the real
`frame_setup`. With the cone at the first maximum, fewer pixels are covered
and more lie on coverage edges, which costs up to 2 dB against r2max 5.0 but
leaves every view 8 dB above the bar.

## Cone at the first lens maximum

Every test lens now has R2MAX 9270 (r2 = 2.263, r = 1.504), just inside the
first maximum of r·p(r) at 9279. `lens_fold.txt` (r2max 6.30) is gone, and
`corner_fold` uses the standard lens. The view reaches past the first
maximum of cameras 1, 2 and 3, and the cone rejects 411,997 samples that pass
the pre-select and land in the image. `svm_case` prints that count, and
`make model-test` fails when `corner_fold` has fewer than 1,000 at its short
size (7,323 there).

What r2max 6.30 would show, from a case with the four R2MAX lines added and
a count of the samples used per pixel (`corner_fold`, full size):

| Figure | r2max 2.263 | r2max 6.30 |
|---|---|---|
| PSNR | 54.79 dB | 56.75 dB |
| pixels covered by some camera | 1,717,146 | 1,968,926 |
| pixels with a sample past r = 1.505 | 0 | 821,985 |
| pixels with a sample in the dip, r = 1.505 to 1.999 | 0 | 464,566 |
| the same, where that sample is the heaviest | 0 | 192,357 |

A sample in the dip reads the camera pixel of a ray nearer the axis, so
those pixels show the wrong ground. PSNR does not see it because both
renderers read the same frames. The price of the smaller cone is uncovered
wedges at the machine corners (8.8% of the bird's-eye half of `bev_rear`
and 14.3% of `corner_fold` with the machine footprint). The three-camera
overlap of `overview` shrank from 66,401 and 25,314 pixels to 27,438 and
8,192.

## Race with the 8x8-word cache

The race then modelled the first cache of `rtl/tile_cache.sv`: 64-word tiles of 8
lines, 64 sets of 2 ways split by camera, replacement of the way allocated
less recently and only when filled and unpinned, one allocation a cycle,
4 misses, 128 parked samples. It also drops a late strip the way the lane
does (only when the display has moved past it), takes the deadline at
column 0 of the strip's first line, and lets a lane write one fill word a
cycle. It adds the floor, the tap words that a
strip needs for the first time in the frame, which no cache fetches in fewer
words.

```
case         frame lines   passes    demand demand_max floor_max strip_bdgt   fetched busy_cycles margin_us  margin  late
bev_rear         0     8  2208467   2654016      35584     14255      15556   1888320       32418    -246.0   -104%   233
overview         0     8  2158333   3504384      92928     36108      15556   1769664       38474    -249.3   -105%   236
corner_fold      0     8  2166247   1373952      19264      7628      15556   1361728       24775    -238.0   -100%    17
```

Every view misses at 65.6 Mword/s. `tile_server` spends 66 cycles on a
64-word tile, so it reaches 121.2 Mword/s and 90.9 Mword/s with the margin.
We ran other organisations at the rate that `tile_server` would reach with
their tile size (`svm_race --tile --sets --ways --read-mwords`), late
lane-strips over the 12 frames:

| Organisation | Reads | bev_rear | overview | corner_fold | lost_camera | sweep 0 to 7 | Total |
|---|---|---|---|---|---|---|---|
| 8x8 words, 2 ways (RTL) | 65.6 | 233 | 236 | 17 | 83 | 233 to 314 | 2,807 |
| 8x8 words, 2 ways (RTL) | 90.9 | 116 | 181 | 0 | 12 | 76 to 125 | 1,120 |
| 8x8 words, 2 ways, 128 sets (16,384 words) | 90.9 | 56 | 170 | 0 | 0 | 20 to 59 | 555 |
| 8x4 words, 4 ways, 64 sets | 88.2 | 68 | 162 | 0 | 0 | 55 to 75 | 748 |
| 4x4 words, 4 ways, 128 sets | 83.3 | 34 | 157 | 0 | 0 | 0 to 34 | 288 |
| 4x4 words, 4 ways, 128 sets, 8 misses | 83.3 | 33 | 156 | 0 | 0 | 0 to 33 | 282 |
| 4x2 words, 4 ways, 256 sets | 75.0 | 49 | 142 | 0 | 0 | 3 to 49 | 371 |
| 4x4 words, 4 ways, 256 sets (16,384 words) | 83.3 | 31 | 137 | 0 | 0 | 0 to 31 | 229 |
| 8x8 words, 2 ways (RTL), no margin | 121.2 | 25 | 131 | 0 | 0 | 0 to 29 | 268 |
| 4x4 words, 4 ways, 128 sets, no margin | 111.1 | 0 | 109 | 0 | 0 | 0 | 109 |

The floor explains the rest. `overview` needs 36,108 fresh words in one
strip, more than the SRAM gives at 125 MHz (29,630), because its bird's-eye
lanes step over 3.2 words of the front camera per sample and its perspective
lanes over 1.4 to 1.6. `bev_rear` needs 14,255, 92% of the derated budget,
since the side cameras see the ground beside the machine at about 0.5 cm a
pixel. No lane-strip issues more than 8,657 samples, so lane cycles are not
the limit.

## Race with the 4x4-word cache

The tile cache was rebuilt with 4 by 4-word tiles, 512 tiles in 4 classes
of 32 sets by 4 ways, 8 miss slots and round-robin victims, and the race
now copies it. The class is the tile row and column parity, the set is
`(tx/2 + 3*(ty/2) + 11*cam) % 32`, and the victim is the lowest invalid
way, else the first unpinned way from the class's counter, which steps on
every allocation in the class. Pins follow the FIFO generations with 4-bit
stamps that alias after 16 turns. A sample with k misses stays k + 3
cycles in C2, and a fetching sample waits for every fill allocated before
it, because the RTL counts completed fills. The lanes start after the
frame setup's 3,983 cycles plus their increment tables (204 or 425 cycles).

```
cache: tiles of 4 words by 4 lines, 4 classes of 32 sets by 4 ways, 8 miss slots, 128 parked; lane 67.5 MHz, reads 65.6 Mword/s
case         frame lines   passes    demand demand_max floor_max strip_bdgt   fetched busy_cycles margin_us  margin pin_stall slot_stall  late
bev_rear         0     8  2208467   1580496      23520     14255      15556   1491664       28470    -238.4   -101%      1145    1482665    52
overview         0     8  2158333   2249776      60192     36108      15556   1271024       33936    -241.7   -102%      2185    2363006   164
corner_fold      0     8  2166247    612048       9712      7628      15556    614528       11628     238.9    101%       475     218799     0
```

Late lane-strips of 8-line strips, 540 a frame:

| Cache | Reads (Mword/s) | bev_rear | overview | corner_fold | lost_camera | sweep 0 to 7 | Total |
|---|---|---|---|---|---|---|---|
| 8x8 words, 2 ways | 65.6 | 233 | 236 | 17 | 83 | 233 to 314 | 2,807 |
| 4x4 words, 4 ways | 65.6 | 52 | 164 | 0 | 0 | 0 to 52 | 381 |
| 4x4 words, 4 ways | 83.3 | 25 | 144 | 0 | 0 | 0 to 25 | 194 |
| 8x8 words, 2 ways | 90.9 | 116 | 181 | 0 | 12 | 76 to 125 | 1,120 |
| 4x4 words, 4 ways | 90.9 | 0 | 136 | 0 | 0 | 0 | 136 |
| 4x4 words, 4 ways | 111.1 | 0 | 92 | 0 | 0 | 0 | 92 |

The worst strip of `bev_rear` fell from 35,584 to 23,520 words against a
floor of 14,255, and the frame's demand from 2.65 M to 1.58 M words.
`tile_server` now spends 18 cycles on a 16-word tile, so its own rate is
111.1 Mword/s and 83.3 Mword/s with the margin. The 90.9 Mword/s row keeps
the rate of the 64-word tiles for comparison. The last row has no margin
and ran once from the command line, outside `make model-full`.

At the bar rates, `bev_rear` still drops strips 56 to 81 of lanes 0 and 1,
where the side cameras see the ground beside the machine at about 0.5 cm a
pixel. Twenty-six strips in a row need more than the 15,556 words of a
strip time. `sweep` frame 7 needs 15,664 to 17,584 words on each of strips
56 to 69, and its drops fall on lane 3. `sweep` frame 4 meets the bar by
0.3 us. `overview` cannot be met by any cache, since its floor (36,108
words a strip) is above the full SRAM rate (29,630).

Samples mostly wait for miss slots, that is for the read queue. Pinned
ways stall 475 to 2,644 lane cycles a frame. With the stamps kept from
aliasing, `bev_rear` at 83.3 Mword/s stalls on no pin, fetches 0.3% fewer
words and loses 24 lane-strips instead of 25, so the aliasing costs little.

Two-line strips fetch 3% to 18% more words with this cache and lose 0 to
685 lane-strips of 2,160, against 1,111 to 1,937 with the old one.

## Output latency

`svm_race` now prints the worst latency from the registers: 2,220.9 lines,
65.80 ms against 66.67 ms, a margin of 29.1 lines. `EVENT_LEAD` 45 would
still meet the limit by 3.7 us. The swap is taken at the frame event, which
overstates the latency by the few microseconds of the crossing and the FIFO
drain.

## Not met, not run

* The race bar on every test view. In the last run `bev_rear`, `bev_far`,
  `overview` and `sweep` frames 0 to 3 miss it, and of these frames 2 and 3
  are inside the range (see the last section and `race.txt`). At 83.3 Mword/s
  only `bev_rear` (and `sweep` frame 0, the same view), `bev_far` and
  `overview` miss. `overview` cannot meet it with any cache.
* The request and fill crossings are fixed
  latencies counted from the stages, the front end is taken to issue a
  sample whenever the cache takes one, and a strip drop acts between two
  samples. Epochs, restarts, resets and the sweep are not modelled.
* The frame_setup time (3,983 cycles), the table times and the fill
  latencies are taken from the specification and the RTL's stages, not
  measured.
* The 45 dB bar and the pre-select check pass on every test view at full
  size (`quality.txt`), with the real `frame_setup`. The quality figures did
  not change in this run.
* No comparison with the RTL was run here; that is the top-level testbench.

## Read order, set rotation and the drop rule

After the camera pairs of `ray_gen`, `sweep` frames 3, 4 and 7, inside the
supported range, missed the bar by 25, 6 and 13 lane-strips. A model of
`project`'s 4-sample output queue and a sweep of its depth showed that the
two-cycle pixel pace was not the cause. A depth of 64 or a pace of one cycle
changed frame 3 by no more than 3 lane-strips. The per-strip words of
frame 3 showed lanes 2 and 3 at their two strips of run ahead with 1,000 to
1,400 words a strip, while lane 1 needed 8,400 to 9,300 words a strip on
strips 64 to 75 and fell behind. We then changed three things.

* The class rotation became a rotation per set. It cut the frame's words by
  3% to 14% and the worst strip of frame 2 from 19,360 to 18,432 words.
* The read queue became a lazy model that chooses a tile only once no lane
  can still send a request that arrives before it. In arrival order it gives
  the eager model's figures within a few lane-strips (365 against 368 late
  over all views). `tile_server` then takes urgent requests first.
* A lane drops a strip once it is on display rather than a strip later.

Review row W25 then showed that a flag fixed in each request lets a lane
whose requests were sent ahead of the display wait behind the others once
it falls due, so the lane's urgency also goes to the tile server as a
level. Row W22's counts (start 21V + 11, seek 2t + 13, strip change 4
cycles) replaced the model's older ones.

The table in the specification ("Lane and display race") has each step at
65.6 Mword/s. The result is 329 late lane-strips over the 13 frames at 65.6
Mword/s (413 before), 197 at 83.3 and 145 at 90.9. `sweep` frames 4 and 7
meet the bar and frame 3 loses 3 lane-strips (25 before). Frame 2 now needs
18,432 words on its worst strip, which is inside the range, and loses 29.

The race prints a ring load, the worst ratio over runs of strips of their
tile words to the reads between strip a - 2 on display and the deadline of
strip b. No read order meets the bar above 1, and every view at or below
0.925 meets it, while frame 3 at 0.976 loses 3 lane-strips, and a few
more or fewer under small changes of the model. Frame 2 has 1.091 over
strips 55 to 73, so it cannot meet
the bar with this cache, whatever the read order. With no evictions at all
(`--sets 8192 --ways 16`) its words would fit, so only a larger cache, a
fourth ring strip or a higher read rate would bring it in.

`svm_race` now fails only when a view inside the range misses the bar, and
`make model-test` checks that `bev_rear` at 3 Mword/s makes it fail.
`make model-full` therefore fails on `sweep` frames 2 and 3 (exit 3, 32
lane-strips).

## The bar's read rate

The bar's 25% margin on tile words was taken on the requirements' 70% SRAM
efficiency, 65.6 Mword/s or 15,550 words a strip, which is below the
range's 18,963 words, so no cache could meet it on every view inside the
range. `tile_server` reads a 16-word tile in 18 cycles, and `server-test`
now measures 18.00 cycles a tile over 2,000 tiles with every lane waiting
and fails above 18 (a planted pick one cycle late gives 19.00). The bar now
takes the margin on that rate, 83.3 Mword/s, as it takes the lane margin on
the lanes' 90 MHz. `make model-full` at 033bc30:

| Reads (Mword/s) | Late lane-strips, 13 frames | Inside the range | sweep 2 | sweep 3 |
|---|---|---|---|---|
| 83.3 (bar) | 195 | 0 | 0 | 0 |
| 65.6 | 332 | 33 | 28 | 5 |
| 111.1 | 117 | 0 | 0 | 0 |

The 65.6 Mword/s figures differ by a few lane-strips from the earlier
record (329, sweep 2 and 3 at 29 and 3) through the model changes since
b3e8f89. No design change was made for this, and the RTL, netlist and place
and route results are unchanged.

## The lane term of the range and the event lead

A lane takes its fills at 16 words in 17 lane cycles, 15,059 words a strip
at the bar's 67.5 MHz, so the range now also bounds each lane's part of a
strip by that figure (`lane_max`). `bev_far` is an example: lane 0 fetches
566,160 of its words against 3,264 in lane 1, its worst lane part needs
22,640 words, and it loses 25 or 26 lane-strips, all in lane 0, at 65.6,
83.3 and 111.1 Mword/s alike. The race now takes `EVENT_LEAD` and
`H_TOTAL` from each frame's registers, and the specification derives a
lead of at least 11 lines. Four test views were added.

| View | Registers changed | Worst strip | Lane worst | Inside | Late at 83.3 |
|---|---|---|---|---|---|
| `lane_heavy` | `bev_far`, 6.8 cm a pixel | 18,112 | 15,808 | no (lane term) | 7 |
| `event_lead` | `bev_far`, ground beside the right camera on strip 0, 6.5 cm, lead 11 | 11,008 | 10,896 | yes | 0 |
| `one_lane` | `bev_far`, 6.7 cm | 16,704 | 14,400 | yes | 5 |
| `one_lane_s0` | `event_lead`, 6.6 cm | 12,912 | 12,816 | yes | 6 |

`event_lead` with a lead of 10 lines (`event_lead_short`) loses strip 0 in
lane 0. `make model-test` checks `lane_heavy` (outside by the lane term
alone, which a copy of `svm_race` without the term reports as 7 late
strips inside the range), `event_lead` and `event_lead_short`.

`one_lane` and `one_lane_s0` are inside the range and miss the bar, so
`make model-full` fails. A lane that has the read queue to itself reads 47
to 54 Mword/s in the race, not the 63.5 of its port. On both views we
changed one thing at a time (`svm_race --strip-lines 8 OPTIONS`):

| Option | `one_lane` late | `one_lane_s0` late |
|---|---|---|
| none | 5 | 6 |
| `--misses 16` | 4 | 6 |
| `--misses 32` | 5 | 6 |
| `--front-queue 64` | 4 | 6 |
| `--parked 256` | 5 | 6 |
| `--read-mwords 111.1` | 5 | 6 |
| `--lane-mhz 90` | 0 | 0 |
| `--pixel-cycles 1` | 0 | 0 |
| `--misses 32 --front-queue 64` | 4 | 5 |
| `--ways 8` | 3 | 5 |
| `--sets 64` | 3 | 5 |
| `--misses 64 --front-queue 256 --parked 512` | 0 | 2 |

Alone, only the lane's own pace clears them. A far deeper decoupling of C2
from its fills (64 miss slots, 256 samples ahead of C2 and 512 parked)
comes close.

We then traced lane 0 in a copy of the race model at e4f08c3 with a counter
for every cycle (not committed; without its new options the copy gives the
same results as the model on every view).

| Lane 0 of `one_lane_s0` (lane cycles) | Strip 0 | Strip 1 |
|---|---|---|
| Samples without a miss, 1 cycle in C2 | 3,215 | 2,284 |
| Samples with misses, k + 3 cycles | 2,646 | 2,700 |
| Waits for a free miss slot, set by the fill port | 8,877 | 9,293 |
| The same, set by the read queue or latencies | 35 | 26 |
| C2 empty, waiting for the pixel pace | 2,777 | 1,867 |
| Strip change, tail | 30 | 4 |
| Total (strip 1 dropped) | 17,580 | 16,174 |

Columns 0 to 127 of strip 0 hold 705 of its 771 tiles and run at the fill
port's rate (11,897 cycles), and columns 128 to 479 run at the pixel pace
while the port is idle (5,652 cycles). The two add up. Overlapping them
would need about 330 tiles in flight, and in the copy it took 256 miss
slots, 4,096 samples ahead of C2 and 4,096 parked to clear both views. A
k + 1 allocation rule or zero latencies change nothing.

A fill port of two words a cycle (16 words in 9 cycles) is now an option
of the race model, `--fill-words W0 W1 W2 W3` for the four lanes. Late
lane-strips at the bar (`svm_race --strip-lines 8`, all test views):

| View | As built | `--fill-words 2 2 1 1` | `--fill-words 2 2 2 2` |
|---|---|---|---|
| `one_lane`, `one_lane_s0` | 5, 6 | 0, 0 | 0, 0 |
| `lane_heavy` | 7 | 0 | 0 |
| `event_lead_short` | 4 | 0 | 0 |
| `bev_rear`, `sweep` 0 | 21 | 21 | 22 |
| `bev_far` | 25 | 21 | 21 |
| `overview` | 128 | 128 | 126 |
| All but `event_lead_short` | 213 | 191 | 191 |

With the port in lanes 0 and 1 no view gets worse and none inside the range
is late. At 65.6 Mword/s it leaves 47 late lane-strips inside the range
(`sweep` 2 and 3 at 29 and 6, `one_lane` 6, `one_lane_s0` 5), and at 111.1
Mword/s none. We estimate it at 2 EBRs and about a hundred logic cells a
lane. It is not built, no synthesis was run for it, and the lane term and
the `EVENT_LEAD` bound would have to be derived again with it.

## Lane term with the two-word fill port

The fill port of lanes 0 and 1 now takes two data words a cycle, a tile in
9 lane cycles, and lanes 2 and 3 keep 17. The race model follows the RTL by
default (`--fill-words 2 2 1 1`). The lane term of the range counted a
lane's tile words against its port alone (15,059 words a strip). It missed
that the port's time on heavy columns and the two-cycle pixel pace on light
ones add up within a strip, so `one_lane` and `one_lane_s0` were inside it
and late. With the new port that term no longer limits lanes 0 and 1 at all,
and the checks of `make model-test` built on it failed: `lane_heavy` now
meets the bar, and lane 0 finishes strip 0 of `event_lead_short` in 13,729
cycles against the 15,696 that a lead of 10 lines leaves it.

The new term is in lane cycles. Each lane-strip is cut into blocks of 128
pixels, the depth of the latency FIFO, and each block costs the larger of
its tile misses times the cost of a tile and its pixel pace (max(2, n)
cycles for n samples). A tile costs the port's header and data cycles, but
at least 13.5 cycles, which is 16 words at the range's 80 Mword/s at 67.5
MHz. The limit is one strip time, 16,000 lane cycles. `svm_race` prints the
worst term as `lane_cycles` with `worst_lane` and `worst_strip`, and its CSV
has `lane_cycles` and `share_cycles` for every lane-strip.

The first form of the term had no strip 0 share. We then ran `svm_race
--strip-lines 8` on register sets varied at random around the test views
(a script outside the repository), and it found six views inside and late,
all on strip 0 at `EVENT_LEAD` 11. In one of them lane 3 had a term of
11,268 cycles on strip 0 and took 19,031 in the race, because all four
lanes read at once and every request was urgent, so the tile server took
them round robin. Strip 0 now also counts 13.5 cycles for each tile of
every other lane's strip 0, up to the lane's own tiles. Over 950 further
register sets with the final term, 337 were inside and none was late.
`shared_start` keeps one such view as a test.

The `EVENT_LEAD` bound does not change. Lanes 2 and 3 start 4,563 cycles
after the event, and a strip 0 at the limit with the tail and the done
message ends 20,604 cycles or 10.3 lines after it, so 11 lines. Lanes 0 and
1 need 10.2. The bound is shown now in lane 2, where the term follows the
race closely, with the left camera alone (`side_lead` at 11 lines and
`side_lead_short` at 10). `event_lead_short` no longer shows it, because
lanes 0 and 1 now finish its strip 0 in 13,729 cycles. It stays in the
views of `make model-full`, and so does `side_lead_short`. `svm_race` now
counts an `EVENT_LEAD` below 11 lines as outside the range, so both are
printed outside, and `model-test` checks that `side_lead_short` is outside
(seen failing with the lower bound set to 10 in a scratch copy, "the race
gave exit 3, not 0").

```
case         frame lines   passes    demand demand_max lane_max lane_cycles worst_lane worst_strip ... late inside
one_lane_s0      0     8  2255828    439920      12912    12816       15609          0           2 ...    0    yes
side_lead        0     8   191132    181584      12736    12736       15794          2           0 ...    0    yes
side_heavy       0     8   338806    355712      14768    14768       18241          2          57 ...    2     no
shared_start     0     8  2037096    708048      17024     8224       18746          3           0 ...    1     no
late strips with 8-line strips: 196, 0 of them on views inside the range
```

`make model-test` now runs these at full size:

| Views | Check | Seen failing with |
|---|---|---|
| `event_lead`, `one_lane_s0`, `side_lead` | inside the range and no late lane-strip | `MODEL_RACE_FLAGS="--fill-words 1 1 1 1"`: `event_lead` and `one_lane_s0` outside; `--lane-mhz 60`: `side_lead` 7 late, `svm_race` exit 3 |
| `lane_late` (lane 0), `side_heavy` (lane 2) | at most 18,963 words, lane term over 16,000 in that lane pair, late | `--lane-mhz 90`: both on time; `--fill-words 2 2 2 2`: `side_heavy` inside at 15,382 |
| `shared_start` | at most 18,963 words, late on strip 0, and no lane term over 16,000 without the share | `--read-mwords 150`: on time; a build without the share: inside and late, `svm_race` exit 3, and the CSV check fails |
| `side_lead_short` | outside the range (by its lead), and strip 0 of lane 2 or 3 late | `--fill-words 2 2 2 2`: strip 0 in time; lower bound set to 10: exit 3 |

Late lane-strips at 83.3, 65.6 and 111.1 Mword/s. Before is the race model
at 1826ceb with one fill word a cycle and the word term (as in
`race.txt` of that commit, and the same model on the new views). After is
`make model-full` at 81bb81a with the two-word fill
port, and `side_lead_short` and `event_lead_short` run alone with the same
`svm_race`.

| View | Inside before | Late before | Inside after | Lane term after | Late after |
|---|---|---|---|---|---|
| `bev_rear`, `sweep` 0 | no | 21, 42, 0 | no | 12,033 | 21, 42, 0 |
| `overview` | no | 128, 151, 92 | no | 34,100 | 128, 151, 88 |
| `lost_camera` | yes | 0, 0, 0 | yes | 12,020 | 0, 0, 0 |
| `sweep` 1 | no | 0, 38, 0 | no | 11,251 | 0, 34, 0 |
| `sweep` 2 | yes | 0, 28, 0 | yes | 11,088 | 0, 29, 0 |
| `sweep` 3 | yes | 0, 5, 0 | yes | 10,981 | 0, 6, 0 |
| `sweep` 4 to 7 | yes | 0, 0, 0 | yes | 10,232 to 10,552 | 0, 0, 0 |
| `bev_far` | no | 25, 26, 25 | no | 22,657 | 21, 26, 3 |
| `lane_heavy` | no | 7, 9, 7 | no | 17,931 | 0, 8, 0 |
| `event_lead` | yes | 0, 0, 0 | yes | 14,083 | 0, 0, 0 |
| `one_lane` | yes | 5, 6, 5 | no | 16,851 | 0, 6, 0 |
| `one_lane_s0` | yes | 6, 6, 6 | yes | 15,609 | 0, 5, 0 |
| `corner_fold` | yes | 0, 0, 0 | yes | 12,236 | 0, 0, 0 |
| `side_lead` | yes | 0, 0, 0 | yes | 15,794 | 0, 0, 0 |
| `side_heavy` | yes | 2, 2, 2 | no | 18,241 | 2, 2, 2 |
| `lane_late` | no | 6, 6, 6 | no | 17,296 | 2, 6, 0 |
| `shared_start` | yes | 1, 2, 0 | no | 18,746 | 1, 2, 0 |
| `event_lead_short` | yes | 4, 4, 2 | no (lead 10) | 14,083 | 0, 1, 0 |
| `side_lead_short` | yes | 1, 1, 1 | no (lead 10) | 15,794 | 1, 1, 1 |

At the bar no view inside the range is late, against 11 lane-strips before
on the views of `MODEL_CASES` then and 14 with the new ones, so `make
model-full` passes. At 65.6 Mword/s 40
lane-strips are late inside the range (`sweep` 2 and 3, `one_lane_s0`),
which the record keeps and the target does not fail on. `one_lane` and
`lane_heavy` are now outside and meet the bar, since the term has no credit
for the two strips of run-ahead.

Not run or not checked here: the RTL of the two-word port against the race
(the model keeps the 18-cycle fill latency and the 9-cycle tile of the
port, counted from the stages), synthesis and place and route. The term is
not proven sufficient. It holds on every test view and on the search
above, whose script is not kept. Two-line strips are not part of the bar.
`side_lead_short` is inside the range by its tiles and late, because its
`EVENT_LEAD` of 10 is below the interface's lower bound of 11, which the
range now includes.

## Waits for other lanes on every strip

The lane term counted waits for the other lanes only on strip 0, and only
for their strip 0 tiles. The read order gives a due lane round robin with
every other due lane, and before line 8 strips 0 and 1 are both urgent, so
a lane still on strip 0 also waits for the others' strip 1 tiles. After line
0 the lanes on the same strip fall due together, and a pair that reads the
same columns shares the reads for as long as it stays in step. The term
also cut its blocks at 128 pixels, while the latency FIFO holds 128
samples.

We built register sets for these cases with `svm_race --strip-lines 8`.
`due_pair` (front camera alone, bird's-eye view turned by 180 degrees at
5.82 cm a pixel, `EVENT_LEAD` 11) loads lanes 0 and 1 with 449 to 637 tiles
each on strips 1 to 6. The former term put it inside at 15,890 cycles, and
it was late by 2 lane-strips at the bar. `three_overlap` puts up to three
cameras on a bird's-eye pixel of the `overview` rig and is on time. A lane
near the limit on strip 0 beside lanes that read only on strip 1, four lanes
heavy in the first blocks of strips 0 and 1, and pixels of three samples
with misses after hits were not found in the register space of the test
rig. The closest sets were on time by 38.6 and 37.7 us, and no strip of the
`overview` rig has more than 2.27 samples a pixel.

The fixed term cuts blocks at 128 samples and adds waits on every strip.
Lane j can hold up lane k at most min(T_j, T_k) times on a strip, with
strip 1 tiles added to T_j on strip 0. The waits are placed in the blocks
where they cost most: a block of t misses holds up to t waits for each other
reading lane, and each wait beyond the block's own slack costs 13.5 cycles.
The last block is counted pro rata, so the share is an upper bound of the
worst placement. `--range-share strip0 --range-blocks pixels` gives the
former term. The race now also charges the flip copy and the event and `go`
handshakes (10.6 us) before the lanes start. The `EVENT_LEAD` bound is still
11 lines (315.9 us in lanes 2 and 3, 10.7 lines), with 10.0 us to spare,
and `side_lead` is in time by 13.7 us at 11 lines.

```
case         frame lines ... demand_max lane_max lane_cycles worst_lane worst_strip ... margin_us ... late inside
due_pair         0     8 ...      18864    10192       22236          1           3 ...      -0.4 ...    2     no
shared_start     0     8 ...      17024     8224       21427          3           0 ...     -23.8 ...    1     no
three_overlap    0     8 ...      18240     9600       16883          1          45 ...     241.2 ...    0     no
late strips with 8-line strips: 201, 0 of them on views inside the range
```

Late lane-strips at 83.3, 65.6 and 111.1 Mword/s. Before is `make
model-full` at 274e8ec (and its `svm_race` on the two new views). After is
`make model-full` on ad74cee, which passes.

| View | Inside before | Late before | Inside after | Lane term after | Late after |
|---|---|---|---|---|---|
| `bev_rear`, `sweep` 0 | no | 21, 42, 0 | no | 23,211 | 21, 42, 0 |
| `overview` | no | 128, 151, 88 | no | 57,282 | 128, 152, 88 |
| `lost_camera` | yes | 0, 0, 0 | no | 17,512 | 0, 0, 0 |
| `sweep` 1 | no | 0, 34, 0 | no | 20,376 | 0, 37, 0 |
| `sweep` 2 | yes | 0, 29, 0 | no | 18,324 | 0, 29, 0 |
| `sweep` 3 | yes | 0, 6, 0 | no | 16,961 | 0, 5, 0 |
| `sweep` 4 | yes | 0, 0, 0 | no | 16,096 | 0, 0, 0 |
| `sweep` 5, 6 | yes | 0, 0, 0 | yes | 15,191, 14,948 | 0, 0, 0 |
| `sweep` 7 | yes | 0, 0, 0 | no | 16,599 | 0, 0, 0 |
| `bev_far` | no | 21, 26, 3 | no | 24,615 | 21, 26, 4 |
| `lane_heavy` | no | 0, 8, 0 | no | 19,875 | 0, 8, 0 |
| `event_lead` | yes | 0, 0, 0 | yes | 14,137 | 0, 0, 0 |
| `one_lane` | no | 0, 6, 0 | no | 18,795 | 0, 6, 0 |
| `one_lane_s0` | yes | 0, 5, 0 | yes | 15,690 | 0, 6, 0 |
| `corner_fold` | yes | 0, 0, 0 | yes | 13,249 | 0, 0, 0 |
| `side_lead` | yes | 0, 0, 0 | yes | 15,794 | 0, 0, 0 |
| `side_heavy` | no | 2, 2, 2 | no | 18,241 | 2, 2, 2 |
| `lane_late` | no | 2, 6, 0 | no | 17,377 | 3, 6, 0 |
| `shared_start` | no | 1, 2, 0 | no | 21,427 | 1, 2, 0 |
| `event_lead_short` | no (lead 10) | 0, 1, 0 | no (lead 10) | 14,137 | 0, 2, 0 |
| `side_lead_short` | no (lead 10) | 1, 1, 1 | no (lead 10) | 15,794 | 2, 2, 2 |
| `due_pair` | yes | 2, 10, 0 | no | 22,236 | 2, 11, 0 |
| `three_overlap` | yes | 0, 16, 0 | no | 16,883 | 0, 14, 0 |

Six test views move out of the range and meet the bar by at least 214 us:
`lost_camera`, `three_overlap` and `sweep` frames 2, 3, 4 and 7. Several of
their lanes read on the same strips, but their heavy columns do not meet
for long enough to cost a strip. At
65.6 Mword/s `one_lane_s0` is the only view inside that misses (6
lane-strips). The search over 550 register sets in five shapes (strip 0
heavy, strip 1 heavy, lane pairs on the same strips, perspective pairs and
the `overview` rig) gave 179 inside and none late with the former term, and
103 inside and none late with the current one. Its script is not kept.

With `--drop-seek 2` a lane seeks to n + 2 after a drop. At the bar
`overview` loses 98 lane-strips against 128, `bev_far` 8 against 21 and
`bev_rear` 6 against 21. `side_heavy`, `lane_late`, `lane_heavy`,
`due_pair` and `three_overlap` gain little or nothing (2, 2, 0, 2 and 0).
The RTL seeks to n + 1 and the default is unchanged.

`make model-test` adds `due_pair` to the range views. The checks and how
each was seen to fail:

| Check | Seen failing with |
|---|---|
| `due_pair` late, some lane-strip after strip 0 over 16,000, none over it without the waits | the CSV of a run with `--range-share strip0`: "lane term without them 14972.5, lane-strips over the limit after strip 0 0" |
| `due_pair` inside the former term and late (`svm_race` exit 3) | `MODEL_RANGE_FORMER=` (the current term): "due_pair is not inside the former lane term and late" |
| views inside meet the bar | `MODEL_RACE_FLAGS=--range-share strip0`: `due_pair` inside and late, "svm_race exited 3 on the range views" |

Not run or not checked here: the RTL, synthesis and place and route. The
`ray_gen` strip test does not cover a seek to n + 2, because the RTL does
not have it. The term is an upper bound only within the race model's
rules, and the race model is not proven against the RTL beyond the strip
counts that the `ray_gen` test compares. Three of the review's shapes have
no register set (above). Two-line strips are not part of the bar.

## Update in the frame-setup program

The brightness update moved from the sequencer of `match_update` into the
generated frame-setup program. The rule is that of release 2.1 integer for
integer, with two more holds (NO_OUTLINE and SPLIT). The first schedule of
the update gave 4,589 operations and 5,283 slots at a live limit of 56,
because the update was written last and starved under the register limit
while its chain of 17 messages, 40 slots apart, waited at the end. Writing
the update first, sharing the negated pair flags, forming the step as a
clamped magnitude with its sign put back, and stepping the message address
fields by adds brought it to 486 operations and no idle slot.

| Program | Operations | Words | Slots | Divisions | Go to lane start |
|---|---|---|---|---|---|
| release 2.1 | 4,058 | 4,058 | 4,058 | 121 | 4,071 cycles |
| with the update | 4,544 | 4,544 | 4,544 | 132 | 4,557 cycles |

The go-to-lane-start time is that of the RTL testbench of `frame_setup`
(the commands of `make fsetup-rtl-test` with `-j 3`, same tree): "62
register sets and 3 sequences, 0 failures, go to lane start at most 4557
cycles (swap_done already in), program 4544 slots". The other figures are
the generator's output (`make fsetup-gen` on the working tree over
5061fa5):

```
4544 operations, 4544 words, 4544 slots, 132 divisions, 256 registers, live limit 128
update: loads in slots 9 to 314, table clear at 490, gain write at 1917, messages from 1883 to 2527
```

`make model-full MODEL_RECORDS=<folder>
MODEL_MATCH_THREADS=3` on the same tree gave the first six matching checks
of `match.txt` and the whole of `quality.txt` and `quality_gains.txt` line
for line as release 2.1. There is no difference to explain: `match_mixes`
and the scenes that include it already carry the rig's outline
(`OUTLINE_COUNT` 6 from `rig_machine.txt`), so NO_OUTLINE is never set, and
no scene's used pairs fall into two groups. `match_sunlit` misses as
before (gain ratio 0.6565 against 0.64). `race.txt` of that run differs
from the committed one, from race model changes in the same working tree,
and is not judged here.

| Check | Seen failing with |
|---|---|
| program path against the C++ rule in `model_test` | the generator with SPLIT left out of HELD: 6 checks failed, 440 of 4,000 random cases differ; the ratio with 18 quotient bits: 69 random cases differ |
| `match_split`, `match_no_outline` in `svm_match` | the program of those generators: "the program and the C++ rule differ"; the scenes without the yaws or with the outline (`--cases` of a copy): "the used pairs are not (0, 2) and (1, 3) alone; SPLIT missing in 260 frames", "the scene has an outline; NO_OUTLINE missing in 260 frames" |
| `fsetup-fit-check` | `FSETUP_GENERATOR` set to a copy without the fit check: "a program of 4544 words was taken by a ROM of 4543" |
| `fs_test` slot bound of 4,652 | a copy of `fs_program.hpp` with 4,653 slots: "FAIL program takes 4653 slots" |
| `fs_test` update writes | corruptions planted in every run (clear after the gain write, messages 39 slots apart, a load before slot 8, a write to `LC_GAIN_MANUAL`, a manual gain) |

The planted copies were built in the build folder and are not in the
repository. Not run here: `match_update` against the program (`make
match-test` and the top-level cases), and the race model with the new
go-to-lane-start time.
