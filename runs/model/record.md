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
It was not adopted, because the arithmetic is shared with `project` and the
change belongs to the specification.

## Outline slope

The outline is the largest error in the rotated frames of `sweep`. Its
slope has 8 fraction bits, so an edge of N lines drifts by up to N/512
columns and its boundary columns flip along the way. With the stand-in
frame_setup, starting the edge so that the drift is zero at its middle line
moved `sweep` frame 5 from 41.14 dB to 43.59 dB. The real frame_setup starts
each edge at its upper end. Without the outline pixels every `sweep` frame
is at 48.9 dB or better with either frame_setup.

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

We took 8x4-pixel tiles (4 words by 4 lines, 16 words a fill), 4 ways and
4 misses outstanding. Smaller tiles save about 8% of the words but double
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

## Not met, not run

* 45 dB on `corner_fold` (Horner precision), on `lost_camera` (hatch edges
  follow 12-bit weights, 41.4 dB) and on several `sweep` frames (outline
  slope). See `quality.txt`.
* Every strip before its deadline with 25% margin on `bev_rear`,
  `overview`, `lost_camera` and most `sweep` frames. The worst 8-line strip
  of `bev_rear` needs 22,512 tile words over the four lanes against 15,556
  that the derated reads give in one strip time. See `race.txt`.
* The cache model replaces the least recently used way even if a parked
  sample still needs it, and does not model bank conflicts or the request
  and fill FIFOs. The lanes start 2,000 warp cycles after the frame event,
  an assumed frame_setup time.
* No comparison with the RTL was run here; that is the top-level testbench.
