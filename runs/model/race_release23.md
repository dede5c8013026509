# Race model for release 2.3: reads back to back and tiles of 8 words

At release 2.2 the race at the bar lost lane-strips on seven test views
besides `overview`. The model showed two causes. `tile_server` spent 18
`sram_clk` cycles on a 16-word tile, 2 of them outside the reads, and 16-word
tiles fetched words that no tap uses where the source is minified. Release
2.3 reads back to back with the header beside the first word (8 cycles for
8 words), pairs the fill port of every lane, and caches tiles of 2 words by
4 lines in 4 classes of 64 sets by 4 ways.

The race model now takes this as its default. The server's cycles beside
the reads are a parameter of the cache shape (`--server-extra`: 2 for
release 2.2, 1 with the header as its own queue entry, 0 now), and the race
reads at `sram_hz` times words / (words + extra). The bar's `tile_server`
clock is 75% of 125 MHz, 93.75 MHz. `--release22` gives release 2.2's
organisation, and `--read-mwords` still fixes the word rate directly. A
strip sought to after a drop can be made urgent at once with
`--seek-urgent` (review finding V4). The lane term of the range now costs a
tile max(5, 6.75) lane cycles in every lane: the paired port takes a header
and four pairs, and 8 words at the range's 80 Mword/s take 6.75 cycles at
67.5 MHz.

Runs, all on the working tree of abb46dd with these model changes, full
size, 8-line strips:

    make model-race          # records race.txt (bar, 65.6, nominal)
    make model-race-steps    # records race_steps.txt (four organisations, three rates, both urgency rules)
    svm_race --strip-lines 8 [--misses 16 | --parked 256] [--read-mwords 65.6] CASES
    svm_race --strip-lines 8 --drop-seek 1 [--lane-mhz 90 --sram-mhz 125] CASES
    svm_race --strip-lines 8 --no-hold-report CASES
    svm_race --strip-lines 8 bev_rear.txt with BEV_SCALE 0.010 to 0.030
    make model-test

From `race_steps.txt`:

    ## release22 bar n+1: svm_race --strip-lines 8 --release22
    cache: tiles of 4 words by 4 lines, 4 classes of 32 sets by 4 ways, ... fill words a cycle 2 2 1 1; lane 67.5 MHz, reads 83.3 Mword/s (18 cycles a tile at 93.75 MHz)
    late strips with 8-line strips: 129, 0 of them on views inside the range
    ## release23 bar n+1: svm_race --strip-lines 8
    cache: tiles of 2 words by 4 lines, 4 classes of 64 sets by 4 ways, ... fill words a cycle 2 2 2 2; lane 67.5 MHz, reads 93.8 Mword/s (8 cycles a tile at 93.75 MHz)
    late strips with 8-line strips: 80, 0 of them on views inside the range

## Before and after

Late lane-strips of 540 a frame. The bar is lanes at 67.5 MHz and
`tile_server` at 93.75 MHz. The 65.6 column reads at 65.6 Mword/s whatever
the server's cycles, so it is the same for both 16-word rows. Nominal is
lanes at 90 MHz and `tile_server` at 125 MHz. Views not listed
(`lost_camera`, `sweep` 2 to 7 at the bar, `event_lead`, `side_lead`,
`corner_fold`) lose none at any rate in any row, except `sweep` 2 and 3 at
65.6 with 16-word tiles (10 and 3).

| View | 2.2 bar | 65.6 | nominal | 16/17 bar | nominal | 8/9 bar | 65.6 | nominal | 2.3 bar | 65.6 | nominal |
|---|---|---|---|---|---|---|---|---|---|---|---|
| Read rate (Mword/s) | 83.3 | 65.6 | 111.1 | 88.2 | 117.6 | 83.3 | 65.6 | 111.1 | 93.75 | 65.6 | 125.0 |
| `bev_rear`, `sweep` 0 | 6 | 22 | 0 | 2 | 0 | 0 | 14 | 0 | 0 | 12 | 0 |
| `sweep` 1 | 0 | 16 | 0 | 0 | 0 | 0 | 6 | 0 | 0 | 6 | 0 |
| `bev_far` | 8 | 14 | 0 | 8 | 0 | 0 | 8 | 0 | 0 | 8 | 0 |
| `lane_heavy` | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| `one_lane` | 0 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| `one_lane_s0` | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| `side_heavy` | 2 | 2 | 0 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| `lane_late` | 3 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| `shared_start` | 1 | 3 | 0 | 1 | 0 | 1 | 1 | 0 | 0 | 1 | 0 |
| `event_lead_short` | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| `side_lead_short` | 3 | 3 | 0 | 3 | 0 | 1 | 1 | 0 | 0 | 1 | 0 |
| `due_pair` | 2 | 6 | 0 | 2 | 0 | 0 | 2 | 0 | 0 | 2 | 0 |
| `three_overlap` | 0 | 7 | 0 | 0 | 0 | 0 | 4 | 0 | 0 | 4 | 0 |
| `overview` | 98 | 131 | 57 | 98 | 53 | 94 | 124 | 52 | 80 | 122 | 39 |
| All 25 frames | 129 | 254 | 57 | 118 | 53 | 96 | 174 | 52 | 80 | 168 | 39 |

The rows are `--release22` (16-word tiles, 18 cycles), `--release22
--server-extra 1` (16/17, change 1 with the header as its own entry),
`--tile 2 4 --sets 64 --server-extra 1 --fill-words 2 2 1 1` (8/9, 8-word
tiles with the header as its own entry) and the defaults (2.3). Release
2.2's row repeats the figures of `make model-full` at 57592de. The
architecture's table gives `overview` 94 for the 16/17 row and 92 to 94
for the 8/9 row, and has no `side_lead_short` in the 16/17 row. The model
gives 98, 94 and 3. Release 2.3 loses no lane-strip at the bar on any
test view but `overview`, which is the target.

## Supported range

The rule keeps its form: at most 18,963 tile words a strip over the four
lanes (320 MB/s), no lane term over 16,000 lane cycles, and `EVENT_LEAD` of
at least 11 lines. `svm_race` now prints which limit a view is beyond
(`over`). From `race.txt` at the bar:

| View | Worst strip (words) | Lane term (cycles) | Inside | Beyond | Late at the bar |
|---|---|---|---|---|---|
| `corner_fold` | 9,288 | 11,850 | yes | | 0 |
| `event_lead` | 8,688 | 12,442 | yes | | 0 |
| `side_lead` | 11,136 | 12,424 | yes | | 0 |
| `one_lane_s0` | 9,624 | 13,030 | yes | | 0 |
| `side_heavy` | 13,184 | 14,281 | yes | | 0 |
| `lane_late` | 11,432 | 14,326 | yes | | 0 |
| `sweep` 3 to 7 | 12,408 to 15,536 | 14,400 to 15,758 | yes | | 0 |
| `one_lane` | 12,856 | 15,683 | yes | | 0 |
| `lane_heavy` | 13,808 | 16,351 | no | lane term | 0 |
| `sweep` 2 | 15,888 | 16,980 | no | lane term | 0 |
| `three_overlap` | 18,080 | 17,288 | no | lane term | 0 |
| `lost_camera` | 15,496 | 17,729 | no | lane term | 0 |
| `sweep` 1 | 17,840 | 18,486 | no | lane term | 0 |
| `bev_far` | 18,016 | 18,857 | no | lane term | 0 |
| `due_pair` | 15,624 | 19,381 | no | lane term | 0 |
| `shared_start` | 14,568 | 19,505 | no | lane term | 0 |
| `bev_rear`, `sweep` 0 | 19,176 | 19,626 | no | words and lane term | 0 |
| `event_lead_short`, `side_lead_short` | 8,688, 11,136 | 12,442, 12,424 | no | `EVENT_LEAD` 10 | 0 |
| `overview` | 53,536 | 47,708 | no | words and lane term | 80 |

The architecture expected `lane_heavy`, `three_overlap`, `lost_camera` and
`sweep` frame 2 inside, and a lane term of 17,498 for `bev_rear`. The model
gives 19,626 for `bev_rear` (lane 1, strip 65), 8,937 of them waits, and
keeps those four views out by the lane term. We could not find the
calculation behind the architecture's figure.

`model-test` now checks five views inside and on time, `bev_far` beyond the
lane term by its own tiles (17,277 cycles without waits), `shared_start`
beyond it by the waits of strip 0 (10,692 of 19,505), `due_pair` by the
waits of later strips (own term 13,251, inside the former term), and
`side_lead_short` beyond `EVENT_LEAD` alone. Each limit is also checked on
both sides with synthetic figures in `model_test` (18,960 and 18,968 words,
16,000 and 16,000.5 cycles, `EVENT_LEAD` 11 and 10). None of the views
beyond a limit is late at the bar now, so the test views no longer show
that each limit is needed, only that the rule keeps them out. `make
model-test` took 29 s.

Each check was seen failing once:

| Planted fault | Failing check |
|---|---|
| `MODEL_RACE_FLAGS=--read-mwords 20` | svm_race exit 3 on the range views |
| `MODEL_RANGE_WORDS=15000` | `bev_far` and `due_pair` not beyond the lane term alone |
| `MODEL_RANGE_CYCLES=20000` | CSV checks of `bev_far`, `shared_start`, `due_pair` |
| `MODEL_RANGE_CYCLES=9000` | CSV checks of `shared_start`, `due_pair` (own term over) |
| `MODEL_RACE_FLAGS=--range-share strip0` | `shared_start`, `due_pair` inside |
| `MODEL_RANGE_FORMER=--range-blocks pixels` | `due_pair` not inside the former term |
| `event_lead <= bound` in `range_excess` (copy) | `model_test`, 3 of 400 checks |
| words limit less one tile (copy) | `model_test`, 3 of 400 checks |
| `EVENT_LEAD + 1` into `range_excess` in `svm_race` (copy) | `side_lead_short` not beyond `EVENT_LEAD` |
| `EVENT_LEAD - 1` into `range_excess` in `svm_race` (copy) | four inside views reported outside |

## Urgency after a seek (V4)

Totals over the 25 frames, default rule (urgent once the strip is at most
n + 1) against `--seek-urgent`:

| Organisation | Bar | 65.6 | Nominal |
|---|---|---|---|
| release 2.2 | 129, 135 | 254, 267 | 57, 58 |
| 16/17 | 118, 119 | 254, 267 | 53, 52 |
| 8/9 | 96, 103 | 174, 179 | 52, 54 |
| release 2.3 | 80, 79 | 168, 172 | 39, 40 |

The other rule loses more in 10 of the 12 pairs. With release 2.3 it
differs only on `overview` (80 against 79 at the bar, 122 against 126 at
65.6, 39 against 40 at nominal), `sweep` 1 at 65.6 (6 against 8) and
`three_overlap` at 65.6 (4 against 2). The default stays.

## Miss slots and latency FIFO

A fill's round trip at the bar is 9 lane cycles of request, 8 server
cycles and 18 lane cycles of fill latency, 485 ns, so 8 slots carry 8 x 8
words / 485 ns = 132 Mword/s a lane, above the 93.75 Mword/s that the four
lanes share. With 16 slots the bar loses 79 (one fewer in `overview`) and
65.6 loses 173 against 168. With a 256-sample FIFO the bar loses 80 and
65.6 loses 171. At the bar no view but `overview` changes its count, and
the margins move by at most 3.1 us (`bev_far`, 207.6 to 210.7 us with 16
slots). At 65.6 the counts move by one or two either way (`bev_rear` and
`sweep` 0 from 12 to 14 with 16 slots and to 13 with the deeper FIFO,
`side_lead_short` from 1 to 0, `three_overlap` from 4 to 5). 8 slots and
128 samples stay.

## Seek, hold and view scale

With `--drop-seek 1` only `overview` loses strips: 110 at the bar (80 with
the seek to n + 2) and 70 at the nominal rates (39). Without the hold of
the done (`--no-hold-report`) no strip is stale at the bar, since only
`overview` drops strips and none of its skipped slots is shown. `bev_rear`
with its `BEV_SCALE` changed (case files in a scratch folder that include
`tests/cases/bev_rear.txt`) is inside the range up to 1.4 cm a pixel and
meets the bar up to 1.85 cm, and loses 13 lane-strips at 3.0 cm.

## Not run

`make model-full` was not run as a whole. Only its race part (`make
model-race`) ran. `quality.txt`, `quality_gains.txt` and `match.txt` do not
depend on the race model and were not regenerated. The RTL was not compared
with the model's server and port costs. `server-test` measures those.
