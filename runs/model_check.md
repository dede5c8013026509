# Murphi models of the tile cache

Both models are in `formal/murphi/` and run with `make model` (rumur
v2025.02.02, checker compiled with `cc -O2 -mcx16`, deadlock detection off
and a liveness property in each). The fill model also states covers, and a
cover that is never reached fails the run. The target plants the faults
listed below into copies of the models and fails unless every one gives a
counterexample. The figures here are from `make model MODEL_THREADS=3` on
the working tree of abb46dd, which took 12 min 5 s with every planted fault
and the compiles.

## Results

| Run | Size | States | Rules fired | Time | Verdict |
|---|---|---|---|---|---|
| `fill_protocol` | 2 lanes (lane 0 with 2 miss slots and 2 tiles, lane 1 with 1 and 1), fill of a header and 2 pairs, queue of 2 words, request and fill FIFOs of 1, 2 epoch steps a lane, 1 swap | 3,998,576 | 14,874,504 | 195 s | no error, liveness proved, 6 of 6 covers reached |
| `lookup_pipeline` | 2 classes by 2 ways, class 0 with one set and tiles 0 to 2, class 1 with tile 3, 2 miss slots, FIFO of 2 | 945,376 | 8,981,072 | 125 s | no error, liveness proved |
| `lookup_pipeline+SECOND_SET=1` | as above, with tile 4 in set 1 of class 1 under the tag of tile 3, and without the lone tile 1 | 613,824 | 5,831,328 | 65 s | no error, liveness proved |

## Fill protocol for release 2.3

The fill model of release 2.2 served one lane, sent a header and then the
data words, and could not show the new server. We rewrote it around the
server of this release. The server takes a request, issues one read a step
into a queue whose entries carry the lane and, for word 0, the header
fields. It takes the next request as soon as the last read has issued, so
the queue can hold the tail of one tile and the head of the next. At the
queue head, word 0 writes the header and waits as the even word, an odd word
writes its pair, and word 2 waits. Words carry their tile, place and frame,
so the lane checks each pair as it arrives.

The first version kept the release 2.2 lane (latency FIFO, cache slots apart
from miss slots, FIFOs of 2) in both lanes. Even with one miss slot and one
cache slot a lane it passed 30 million states in 5 minutes without
finishing. We then checked the data of a tile as each pair is written
instead of when a sample leaves, gave each miss slot its own cache slot,
gave lane 1 one miss slot and one tile, and cut both crossing FIFOs to one
entry. Writing the liveness
property as `drain -> ...` instead of `drain & ...` left the states before
the drain proved at once and took the run from 342 s to 206 s (3 threads).

The covers show that each collision of the overlap is reached at this size.
Each one needs the tail of one tile and the head of the next in the queue
while an even word is held.

| Cover | Hits |
|---|---|
| two tiles of one lane in the queue | 133,178 |
| tiles of two lanes in the queue | 63,408 |
| `warp_clk` reset of the lane in the overlap | 7,248 |
| frame start of the lane with the next tile's word 0 of the old epoch queued | 69,936 |
| `sram_clk` reset possible in the overlap | 23,810 |
| restart word waiting in a fill FIFO in the overlap | 48,258 |

Each size is the smallest that still shows a collision. Two miss slots in
lane 0 let two tiles of one lane overlap, and lane 1 gives the overlap of
two lanes. Two pairs a fill give all three cases of the queue head (word 0
with its header, an odd word with its pair, and word 2 held), and more
pairs only repeat them. Two epoch steps a lane allow a reset followed by the
frame start that restarts the lane, or two resets. Lane 0 has as many tiles
as miss slots, so a slot is reused only after an epoch step. Within one
epoch a miss slot's request is never sent twice, so reuse within an epoch
adds nothing, which the `TILES` 3 run below confirms.

We also ran the model at other sizes, each a copy with the named constants
changed and run with `rumur --deadlock-detection off --threads 1
--pack-state off` and `cc -O2 -mcx16`, on the same tree. None of these is
part of `make model`.

| Change | States | Rules fired | Time | Verdict |
|---|---|---|---|---|
| `PAIRS` 4 (fills of 4 pairs) | 7,224,052 | 27,024,686 | 1,028 s | no error, liveness proved, 6 covers |
| `TILES` 3, `MAX_EPOCH` 1 (lane 0 evicts ready slots) | 1,349,658 | 4,766,529 | 99 s | no error, liveness proved, 6 covers |
| `OTHER_EVENTS` 1, `MAX_EPOCH` 1 (lane 1 resets and starts frames too) | 818,740 | 2,779,757 | 49 s | no error, liveness proved, 6 covers |
| `QUEUE_DEPTH` 1 (3 threads, state packing on) | 2,234,176 | 7,909,128 | 20 s | fails, none of the 6 covers reached |

The last row is the covers seen failing. It also shows that a queue of 2 is
the smallest at which the overlap happens.

The target's own checks were seen failing on bad input, each with
`make cache-model` and the lists given on the command line: a constant that
the model does not have (`CACHE_MODELS=lookup_pipeline+NOPE=1` stops with
"constant NOPE=1 not set"), unreached covers (`fill_protocol+QUEUE_DEPTH=1`
fails with the six covers not hit), and a fault that the model cannot see
(`CACHE_FAULTS=lookup_pipeline:6` without the second set stops with "was
not caught").

## Lookup pipeline with 64 sets

Nothing in the pipeline changes with 64 sets and 8-word tiles. Sets are
separate tables, a sample reads one set of each class, and the fills still
complete in request order. The model of release 2.2 had one set per class,
so it could not see the set in the bypass compare, although the RTL
compares `pend_set` with the set of the sample in C1. Class 1 now has a
second set, and with `SECOND_SET` 1 its tile 4 shares the tag of tile 3.
The new fault BUG 6 drops the set from the bypass compare. With one set it
is not found (945,376 states, no error, 200 s on 1 thread), and with the
second set it is.

## Planted faults

| Switch | Fault | Counterexample | States, rules fired |
|---|---|---|---|
| `fill_protocol` BUG 1 | frame start keeps the epoch | "fill for a free miss slot" | 460, 829 |
| `fill_protocol` BUG 2 | restart keeps the epoch | "fill for a free miss slot" | 235,404, 828,248 |
| `fill_protocol` BUG 3 | restart re-issues nothing | liveness "everything drains" violated | 2,159,392, 7,073,073 (161 s) |
| `fill_protocol` BUG 4 | next tile's header queued as an entry of its own ahead of the last read (design review V1) | "header inside a tile" | 37,836, 98,999 |
| `fill_protocol` BUG 5 | `sram_clk` reset leaves `pair_held` set | "fill into another tile's slot" | 26,772, 67,538 |
| `lookup_pipeline` BUG 1 | allocation in the second cycle in C2 | "victim still needed by a parked sample" | 7,957, 46,390 |
| `lookup_pipeline` BUG 2 | head ignores the fill count | "read a tile still filling" | 100, 430 |
| `lookup_pipeline` BUG 3 | generations turn over only while the FIFO holds samples | none at this size, not run | |
| `lookup_pipeline` BUG 4 | enter stamp ignores a turnover in the same cycle | invariant "parked samples are pinned" | 101, 471 |
| `lookup_pipeline` BUG 5 | C1 misses the pending tag write | "victim still needed by a parked sample" | 139, 603 |
| `lookup_pipeline` BUG 6, `SECOND_SET` 1 | bypass ignores the set | "parked on an invalid way" | 7,141, 32,075 |

`make model` now runs every fill fault. Fill BUGs 2 and 3 were left out of
the target before, and BUG 3 is caught by its liveness property, whose
message the target now reads.

The traces of the multi-threaded runs carry some unrelated steps, so we
describe the shortest ones, from runs on one thread. In BUG 4 (15 rules)
lane 0 misses tiles 0 and 1, and the server issues words 0 to 2 of tile 0,
then takes tile 1 and queues its header ahead of word 3. Lane 0 reads the
header of tile 0, pair 0, and then the header of tile 1 inside tile 0.
Design review V1 gives the form with release 2.2's toggling parity flag,
where the other lane receives a pair of two tiles. The server of this
release pairs a word by its place in the tile, so a header queued for
another lane does no harm there, and the fault shows only with two tiles of
one lane.

In BUG 5 (15 rules) word 0 of tile 0 leaves the queue and is held, an
`sram_clk` reset follows, and lane 0 then misses tile 1. Because
`pair_held` is still set, `pair_low` does not load word 0 of tile 1, and
pair 0 of tile 1 carries word 0 of tile 0.

In BUG 6 (9 cycles) a sample of tiles 2 and 3 allocates tile 3 in way 0 of
set 0 of class 1. A sample of tiles 2 and 4 compares in C1 while that write
is pending, takes way 0 of set 1 as holding its tag, and parks on a way
that is invalid. The trace of `make model` has the two tiles the other way
round.

## Counterexamples on the intended design

No model gave a counterexample on the intended protocol in this release.
The counterexamples of BUG 5 and BUG 6 are not yet cases of the unit
testbenches. BUG 4 is the planted fault of `server-test` named in design
review V1.

## What the models leave out

The epoch does not wrap in the fill model, because epoch steps are bounded.
In the RTL the epoch has 4 bits, and an old fill would be accepted only if
16 epoch steps happen while the tile server holds it. The server holds a
tile only while a fill FIFO is blocked, which lasts one lane reset.

The fill model has no latency FIFO. A slot is checked as its pairs arrive,
and a ready slot is never written again. The server takes any lane with a
waiting request whose restart word has been written. That covers every
order of the round robin and the urgent level, but not their fairness,
which `server-test` measures. A `warp_clk` reset takes every lane at once,
but in `make model` only lane 0 resets and starts frames. Lane 0 can hold
either tile of an overlap, and the `OTHER_EVENTS` run above gives lane 1
both at one epoch step. Read responses arrive at any time after their
read, and the registered full flags of the fill FIFOs are not modelled.

The pipeline model takes it as given that fills complete in the order of
their allocations, one in any cycle, and it has no restart, so the wait for
re-sent requests at the head is covered only by the testbench. It never has
a full request FIFO, clears everything at a frame start in one step (the
RTL sweeps the tags for 64 cycles and lets held samples out without taps),
has one or two sets a class instead of 64 and two ways instead of 4, and
models the stamps as ages, so the aliasing of
the RTL's 4-bit stamps after 16 generations, which only pins a way longer,
is not in it. Pipeline BUG 3 needs two samples to park after the same
turnover and leave together, which a FIFO of 2 cannot hold. A run with a
FIFO of 3 did not finish its liveness proof within 5 minutes at release
2.2, so that fault is still not shown.

## Earlier runs

At release 2.2 (57592de) the fill model served one lane with a header and
two data words, and the pipeline model had one set per class. The record of
those runs, including the counterexample of the missing pending-write
bypass and the testbench case for each counterexample, is in the history of
this file. No counterexample against the intended design came from either
model then.
