# Strip 0 drop at line 0 or at line 8 (design review W27)

A lane drops the strip on display when the need message for it arrives,
except strip 0. Its message (n = 0) comes at the frame event, before strip 0
is on display, so a lane still on strip 0 at line 0 keeps rendering it until
need 1 arrives at line 8 and then seeks to strip 3. The display chose fill
for strip 0 at line 0, so those reads are spent on a strip that is never
shown.

The other rule is a second message at line 0 that marks strip 0 as on
display. A lane still on strip 0 then drops it there and seeks as for any
other drop, to strip 2. The race model has it as `svm_race
--drop-strip0-line0`, and we ran it against the rule as built on every test
view at the three rates of `make model-race`, and on a lane held on strip 0
with `--stall`.

Runs, full size, 8-line strips, working tree of abb46dd with this option in
the race model:

    svm_race --strip-lines 8 [--drop-strip0-line0] [--read-mwords 65.6 | --lane-mhz 90 --sram-mhz 125] --csv FILE CASES
    svm_race --strip-lines 8 --stall 0 0 CYCLES [--drop-strip0-line0] --csv FILE tests/cases/bev_rear.txt

CASES are the test views of `make model-race` with `corner_fold`. A
lane-strip is late where the CSV has `fill` or `stale` set. The totals agree
with the summary lines:

    late strips with 8-line strips: 80, 0 of them on views inside the range    (bar, both rules)
    late strips with 8-line strips: 168, 0 of them on views inside the range   (65.6, as built)
    late strips with 8-line strips: 169, 0 of them on views inside the range   (65.6, line 0)
    late strips with 8-line strips: 39, 0 of them on views inside the range    (nominal, both rules)

## Test views

Late lane-strips of 540 a frame, with those on strip 0 and strip 1 in
brackets. The bar is lanes at 67.5 MHz and `tile_server` at 93.75 MHz, and
nominal is lanes at 90 MHz and `tile_server` at 125 MHz. Views not listed
lose no lane-strip at any rate with either rule. No strip is stale.

| View | Bar, as built | Bar, line 0 | 65.6, as built | 65.6, line 0 | Nominal, as built | Nominal, line 0 |
|---|---|---|---|---|---|---|
| `overview` | 80 (0, 0) | 80 (0, 0) | 122 (0, 0) | 122 (0, 0) | 39 (0, 0) | 39 (0, 0) |
| `bev_rear`, `sweep` 0 | 0 | 0 | 12 (0, 0) | 12 (0, 0) | 0 | 0 |
| `sweep` 1 | 0 | 0 | 6 (0, 0) | 6 (0, 0) | 0 | 0 |
| `bev_far` | 0 | 0 | 8 (0, 0) | 8 (0, 0) | 0 | 0 |
| `three_overlap` | 0 | 0 | 4 (0, 0) | 4 (0, 0) | 0 | 0 |
| `due_pair` | 0 | 0 | 2 (0, 0) | 2 (0, 0) | 0 | 0 |
| `shared_start` | 0 | 0 | 1 (1, 0) | 2 (1, 1) | 0 | 0 |
| `side_lead_short` | 0 | 0 | 1 (1, 0) | 1 (1, 0) | 0 | 0 |
| All 25 frames | 80 | 80 | 168 | 169 | 39 | 39 |

Strip 0 is late only at 65.6 Mword/s, in two views, and both are outside
the supported range. In `shared_start` lane 3 ends strip 0 at 413.6 us
after the frame event, 88 us after its deadline, and still ends strip 1 at
551.7 us against 562.8 us. With the drop at line 0 it drops strip 0 at
326.7 us and seeks to strip 2, so strip 1 is lost as well. In
`side_lead_short` lane 2 ends strip 0 at 296.9 us, 0.8 us after its
deadline, but its last sample had entered the cache before the line-0
message arrived, so neither rule drops it.

## Lane held on strip 0

`--stall 0 0 CYCLES` holds lane 0 of `bev_rear` for that many lane cycles
before it starts strip 0. At the bar line 0 is 474.1 us after the frame
event and line 8 is 711.1 us, and lane 0 needs about 115 us for each of
strips 0 to 2. We stepped the stall from 0 to 52,000 cycles by 2,000. No
other lane changed in any run.

| Stall (cycles) | Strip 0 starts (us) | Strip 0 ends, as built (us) | Late, as built | Late, line 0 |
|---|---|---|---|---|
| 0 to 18,000 | 82.7 to 349.4 | 198.2 to 464.8 | none | none |
| 20,000 to 26,000 | 379.0 to 467.9 | 494.4 to 583.3 | strip 0 | strips 0, 1 |
| 28,000 to 34,000 | 497.5 to 586.4 | 612.9 to 701.8 | strips 0, 1, 2 | strips 0, 1 |
| 36,000 to 42,000 | 616.0 to 704.9 | dropped at 711.3 | strips 0, 1, 2 | strips 0, 1 |
| 44,000 to 52,000 | 734.5 to 853.1 | dropped at the start | strips 0, 1, 2 | strips 0, 1, 2 |

The rule as built loses strip 1 as well only when the lane cannot end
strips 0 and 1 by line 8, and then need 1 makes it drop strip 1 (or strip
0) and seek to strip 3. The drop at line 0 always gives up strip 1, so it
saves strip 2 in that band and loses strip 1 in the band before it, where
the lane ends strip 0 late but strip 1 in time. Past line 8 both rules see
need 1 first and act the same.

## Decision

The rule stays as built. The drop at line 0 saves no lane-strip on any test
view at any of the three rates, it loses one in `shared_start` at 65.6
Mword/s, and on the held lane it saves one lane-strip in some runs and loses
one in others. The top-level case `seek_drop_strip0` holds every lane past
line 0 to the decision of strip 1 and requires the drop at need 1 with
strips 0 to 2 shown as fill, which is the rule as built. It was read for
this record and not run again.

## Not checked

The stall was tried on lane 0 of `bev_rear` at the bar only. The model
drops a strip between two samples, while the RTL acts two cycles after the
message, and a seek from line 0 to strip 1 (which would keep strip 1 in the
second band) was not modelled as a rule of its own.
