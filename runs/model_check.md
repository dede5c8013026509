# Murphi models of the tile cache

Both models are in `formal/murphi/` and run with `make model` (rumur
v2025.02.02, checker compiled with `cc -O2 -mcx16`, 15 threads). The target
also plants one fault per switch listed below into a copy of each model and
fails unless every planted fault gives a counterexample.

## Results

| Model | Size | States | Rules fired | Time | Verdict |
|---|---|---|---|---|---|
| `fill_protocol.m` | 3 tiles, 2 slots, 2 miss slots, 2-word tiles, FIFOs of 2, 4 epochs, 3 frames | 3,197,860 | 9,794,763 | 85 s | no error, liveness proved |
| `lookup_pipeline.m` | 2 sets x 2 ways, 4 tiles, 2 banks, 2 miss slots, FIFO of 2 | 6,026,280 | 102,446,760 | 97 s | no error |

The whole `make model` run took 3 min 34 s.

The fill model checks that a sample only leaves with its own tile, that the
tile holds words of that tile and of the frame being rendered (except between
a swap and the next frame start), that no tile sits in two slots, and that
every state can drain once new work and the environment stop. A header or
data word that the parser does not expect is an error.

The pipeline model runs one rule per clock. It checks that a victim is never
a tile that a parked sample refers to or that is still filling, that a sample
is parked only on a way holding its tile, that the head reads only valid ways
holding its tile, that samples leave in order, that a tile never sits in both
ways, and that every parked sample is pinned. Deadlock shows up as a
stuttering state once new samples stop.

## Planted faults

| Switch | Fault | Counterexample | Rules fired |
|---|---|---|---|
| `fill_protocol` BUG 1 | frame start keeps the epoch | old fill for a miss slot freed at the frame start ("fill for a free miss slot") | 1,750 |
| `fill_protocol` BUG 2 | restart keeps the epoch | request sent before the restart is served twice ("fill for a free miss slot") | 42,809 |
| `fill_protocol` BUG 3 | restart re-issues nothing | liveness "everything drains" violated | 5,653,497 |
| `lookup_pipeline` BUG 1 | C1 ignores the allocation bypass | "one way a tile" | 7,570 |
| `lookup_pipeline` BUG 2 | C2 ignores the allocation bypass | "one way a tile" | 1,510 |
| `lookup_pipeline` BUG 3 | pin generations turn over only while the current one holds samples | deadlock | 722 |

`make model` runs BUG 1 of the fill model and BUGs 1 and 3 of the pipeline
model. BUGs 2 of both models were run by hand in the same way.

## Counterexamples during development

No counterexample against the intended design came from either model. The
first runs failed on modelling errors (the default stuttering deadlock check
in a model that drains to a stop, and shifting undefined FIFO entries), which
were fixed in the models.

The unit testbench then found one fault that the fill model cannot show,
because it fires an allocation and a restart word as separate atomic rules.
In the RTL a miss allocated in the same cycle as the restart word left with
the old epoch, while the restart copied the busy mask before that miss was
added, so its fill was dropped and the lane hung. Allocation is now held off
in the cycle of a restart word. The case "access right after resets" covers
it, and removing the hold-off makes the testbench fail.

Every counterexample above maps to a testbench case:

| Counterexample | Testbench case |
|---|---|
| old fill after a frame start | frame start with fills in flight |
| restart keeps the epoch, restart re-issues nothing | across sram reset |
| missing allocation bypass | two misses on one tile, one set with many tags |
| pin generations stuck | one set with many tags, scattered |
| allocation in the cycle of a restart | access right after resets |

## What the models leave out

The epoch does not wrap in the fill model, because epoch steps are bounded.
In the RTL the epoch has 4 bits, and an old fill would be accepted only if 16
epoch steps happen while the tile server holds it. The server holds a tile
only while a fill FIFO is blocked, which lasts one lane reset.

The fill model serves one lane and delivers a tile as a header and two words.
The pipeline model abstracts a fill to a miss slot completing in any cycle,
never has a full request FIFO, flushes its stages at a frame start (the RTL
lets held samples out without taps, and such samples read no table), and
models two of the four banks. A loop that only flips the pin generation with
a sample stuck in C2 would not be seen as a deadlock.
