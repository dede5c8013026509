# Gate-level smoke test of the synthesized netlist

The netlist is the one that `make synth` writes for place and route, written
back as Verilog (`write_verilog -noattr`) and run in the top-level testbench
with the short frames of `make tb`. Its cells are simulated with the yosys
ECP5 library, except DP16KD and MULT18X18D, which yosys 0.69 has only as
black boxes and which we model in `tb/gate`. Every run below was made on the
tree of commit 0b8b339 with the gate-level files of this change, on the
shared host, with at most three cores.

| Step | Command | Result |
|---|---|---|
| Synthesis | `make synth` | LUT4 25,899, TRELLIS_FF 46,676, CCU2C 8,069, TRELLIS_DPR16X4 1,969, DP16KD 189, MULT18X18D 128; 570 s |
| Netlist as Verilog | `make build/gate/svm_top_gate.v` | 57.8 MB, 12 s |
| Probe macros and nets | `tb/gate/probe_nets.py`, in the build | every macro defined, 178 of 178 probed nets present and driven |
| Cell modes | `tb/gate/cell_modes.py`, in the build | 11 distinct modes, 11 of 11 covered by `gate-unit` |
| Models against RTL | `make gate-unit` | PASS, 49,984 steps, netlist equal to RTL, both planted model faults caught; 56 s |
| Probe stand-ins on RTL | `make gate-probe-check` | 33 passed, 0 failed; 1,760,895 pix_clk cycles, 19 handshakes, 16 reset synchronizers, 0 mismatches |
| Gate-level build | `make build/gate/obj/tb_gate GATE_JOBS=3` | 954 s (Verilator 343 s, C++ 553 s), host load 9 to 10 |
| Whole release step | `make gate-smoke`, the gate-level testbench already built | passed; 1,335 s |
| within it: probe check | `make gate-probe-check` | as above |
| within it: smoke run | `make gate-smoke-run` | 14 passed, 0 failed; 11 frames bit for bit; 344 s |
| within it: random data on collisions | `make gate-smoke-collisions` | 14 passed, 0 failed; 350 s |
| within it: planted stuck bit | `make gate-smoke-plant` | 11 passed, 3 failed, as required; 351 s |

The planted model faults of `gate-unit` failed it as they must:

    planted dp16kd fault caught: FAIL gate_unit: 35203 of 49984 steps differ
    planted mult18x18d fault caught: FAIL gate_unit: 42594 of 49984 steps differ

## Probes after the testbench changes

The top-level testbench had gained probe macros for the PLL locks, the
tile cache's fill port, the reg_clk frame event and the 19 `cdc_handshake`
instances of its message check, and at 422b6ce the gate-level build stopped
on 42 errors for the missing macros. Every macro of `tb/top/tb_probes.svh` now has
a gate-level definition, and `probe_nets.py` fails the build when one is
missing, before Verilator starts.

| Probe | At gate level |
|---|---|
| PLL locks, `event_reg_valid` | the named nets of the netlist |
| handshake source side, level and last-seen flops | the named nets of each instance |
| handshake valid and data | the named nets where the netlist keeps them driven (the four `need_crossing`, `go`, `swap_done`, `status`, `event_to_regbank`, and the data of `event_to_pingpong`), rebuilt on the same edges from level, last-seen and hold elsewhere |
| reg_clk resets, camera domain resets | the last synchronizer stage, rebuilt from the first, which the netlist keeps |
| receiving resets of the reg_clk crossings | the rebuilt reg_clk resets, because the netlist has no name for them |
| overflow message hold register | the constant 1 that synthesis folded it into |
| tile cache fill port (`TB_OLD_FILL`, `TB_FILL_DROPPING`, `TB_FILL_SLOT_BUSY`) | tied off, see below |

The stand-ins live in `tb/gate/probe_standins.sv`, so that `probe_check.sv`
runs the same flops beside every `cdc_handshake` and `reset_sync` of the RTL
and compares them with the real ones. The first probe check reported two
mismatches, both in the first cycles of the run, before the power-up reset
had reached the flops:

    [0] probe_check: tb_top.dut.event_to_pingpong.standin_check: dst_data is 5b, its stand-in bf
    [40000] probe_check: reg_clk receiver resets and overflow hold is 1111, its stand-in 0111

The checks are now armed one edge after the power-up reset is seen, and the
check passes as listed above. With a planted copy of the stand-ins (the data
flop loading whenever the level is high, and the reset stage without its
asynchronous clear) the check fails:

    make gate-probe-check TB_JOBS=1 GATE_PROBE_CHECK=build/gate/probe_plant \
        GATE_STANDINS=build/gate/probe_plant/probe_standins.sv
    probe_check: 1760895 pix_clk cycles, 19 handshakes, 16 reset synchronizers, 3903 mismatches
    [147200] probe_check: tb_top.dut.sram_reset.por_sync.standin_check: rst_n is 0, its stand-in 1
    [913258350] probe_check: tb_top.dut.lanes[0].done_crossing.standin_check: dst_data is 000, its stand-in 001

The planted copy is made in the build folder, and the stand-ins in the tree are unchanged.

`probe_nets.py` failed as it must on a gate header without `TB_EVENT_REG`
("TB_EVENT_REG of tb/top/tb_probes.svh has no definition") and on stand-ins
that named the valid flops of the done crossings, which the netlist has lost
("lanes[0].done_crossing.dst_valid is not in the netlist", four times).

## Results

Before the whole step, one smoke run alone (`make gate-smoke-run
GATE_RUN_DIR=build/gate/early`, 322 s) gave the same results. From the smoke
run of `make gate-smoke`:

    PASS view_change: flip pending 1 then 0, frames 2:ok/f 3:ok/f 4:ok/f 5:ok/f 6:ok/f
    PASS triggers_one_frame_each: cameras f with one trigger and one frame each, frames 7:ok/f 8:ok/f 9:ok/f 10:ok/f
    PASS sram_bus: model errors 0 and 0, contention 0 and 0, parity counts 0 and 0, 29488 and 29056 reads
    PASS handshake_messages: 0 errors, 429 messages delivered, 0 dropped in a receiver reset
    PASS all_frames: 11 frames shown
    69 DP16KD blocks with read-write collisions, 62355 in all
    14 passed, 0 failed

Frame 0 is the hatch frame that follows RUN, and frames 1 to 10 show all four
cameras, through a view change at frame 4. The SRAM models saw as many reads
(29,488 and 29,056) as the RTL run of the same set, and the message check
counted the same 429 messages. The smoke set alone takes about 45 s on the
RTL against 322 to 351 s here.

The smoke set now has 14 checks, against 13 at 5346b1f, because the message
check (`handshake_messages`) was added to the final checks since then.

| Figure | 5346b1f | 0b8b339 with this change |
|---|---|---|
| checks of the smoke set | 13 passed | 14 passed |
| frames compared bit for bit | 11 | 11 |
| DP16KD blocks with collisions | 77 | 69 |
| collisions | 62,467 | 62,355 |
| gate-level build | 1,385 s on two jobs | 954 s on three jobs |
| one smoke run | 362 s | 322 to 351 s |

With `+plant_stuck`, bit 12 of lane 1's blue sum held at 0, every frame from
1 on failed in lane 1's columns:

    frame 1: pixel (17, 0) is 695f45, expected 695f55 (cam_valid f)
    FAIL all_frames: 11 frames shown

## Read-write collisions

The DP16KD model counts a read of a word that the other port writes on the
same edge, which the device leaves undefined. The smoke run has 62,355 of
them, all between the two ports of one clock. To see which of them reach
anything, we bound a one-off checker (not committed, because it reads tile
cache internals that are being reworked) into the RTL testbench of `make tb`
and counted, for each memory, the same-edge collisions and those whose read
data the next stage takes. It ran with the options of `make tb` on the same
tree, once with `+tests=smoke` (45 s) and once with the whole CI set (288 s,
33 passed). The RTL counts match the netlist counts exactly, with every bank
word counted in its four 9-bit blocks and every register in its two blocks.

| Memory | Blocks | Netlist collisions | RTL, smoke set | RTL, CI set |
|---|---|---|---|---|
| frame_setup register files (`regs_a`, `regs_b`) | 4 | 30,602 | 0 same-edge; 7,447 and 7,854 reads of the word written on the edge before | 0 same-edge |
| tile cache data banks | 64 | 31,752 | 7,938 bank words, none taken | 67,625, none taken |
| regbank shadow page | 1 | 1 | 1, not taken | 1, not taken |
| ray store | 8 | 0 | 0 | 0 |

The register files never meet a write in the RTL, because the generator
spaces every dependent pair, but an instruction often reads the register
that the one before it wrote on the previous edge, and the RTL returns the
new value. Synthesis writes the block one edge late from registered copies
of the address, data and enable (`const_addr`, `const_data` and a copy of
`wb_we`), which turns each of those reads into a same-edge collision, and
adds a registered compare of write and read address that selects the
registered write data in place of the block output. So the colliding read is
discarded in the netlist, and its 7,447 and 7,854 collisions are exactly the
RTL's reads after a write.

The tile cache reads every bank on every cycle from the head of its latency
FIFO, whether or not the head leaves. The read is taken only when the head
is popped with its fetch flag set and not void, and a head is popped only
after all of its tiles are filled, while a slot that a waiting sample needs
is pinned against refill. None of the colliding reads was popped.

The regbank shadow page reads at the copy address while the SPI port writes.
The copy engine is idle then, because a page write during a copy is
rejected, and no bus read falls on the same edge, so the word is not used.

With `+dp16kd_collision_random` every colliding read returns random bits,
and the smoke set still passes (below). No memory of this netlist was found
to use the data of a colliding read, though the RTL figures are one run of
one view set and the tile cache argument rests on its pinning, not on a
proof.

## Decision

`gate-smoke` stays in `make release`. It needs the synthesized netlist (about
10 min), then 16 min to build and 22 min for the probe check and the three
runs, so it stays out of CI. `gate-unit` runs in CI.

## Not checked

- Timing: the simulation has zero delay, with no SDF. Setup and hold are the
  job of `make sta`.
- Unknown values: Verilator has two states, and the four-state run covers
  the RTL only.
- Every test outside the smoke set. The one-domain reset, underflow, camera
  loss and full-size tests read lane activity, miss slots and the swap,
  which are gone from the netlist and tied idle. `frame_start_old_fill`
  reads the tile cache's fill port, which is gone too. Its tie-offs never
  show an old fill, so the test would fail, not pass. The lock-loss tests
  force `sram_lock`, `warp_lock` and `pix_lock`, but in this netlist each is
  an alias assigned from the PLL output net that the reset logic reads, so
  the force does not reach the logic and those tests would fail as well.
- The valid and data flops that the netlist does not name (the four
  `done_crossing`, `underflow`, `overlay`, the four camera overflows and the
  valid of `event_to_pingpong`) are rebuilt, so the message check shows that
  the netlist's source, level and last-seen flops behave, not that its
  receiving flops do. Their outputs are still checked through the frames
  and registers that depend on them.
- The DP16KD and MULT18X18D modes that the netlist does not use, and the
  placement of 4-bit words within a row, which no used mode makes visible.
- The models and yosys read the guides the same way, so `gate-unit` shows that
  the models agree with yosys's mapping, not with the silicon.

In `make release` at 71e3eb3 (release 1.2, the netlist of 1e6b00a) the
probe check passed 33, the smoke run 14 passed and 0 failed, the run with
random data on the 62,339 read-write collisions in 69 DP16KD blocks 14
passed, and the planted stuck bit gave 11 passed and 3 failed, as required
(2,758 s).

In `make release` at bb60101 (release 2.0, the netlist of 83ad844, with
the brightness matching) the probe check passed 43 with 0 stand-in
mismatches over 178 lane starts, the smoke run passed 16 and failed 0,
including the brightness case `match_smoke` (gains compared with the
model's), the run with random data on the 104,877 read-write collisions in
69 DP16KD blocks passed 16, and the planted stuck bit failed the smoke test,
as required (3,801 s).

In `make release` at 46fb36b (release 2.1, the netlist of 13f7fd0, with
the partner test) the probe check passed 43 with 0 mismatches over 178 lane
starts and 20 handshakes, the smoke run passed 16 and failed 0 with
`match_smoke`, the run with random data on the same 104,877 read-write
collisions in 69 DP16KD blocks passed 16, and the planted stuck bit gave 12
passed and 4 failed, as required (3,439 s).

In `make release` at 57592de (release 2.2) the probe check passed 51 with
0 mismatches over 222 lane starts and 20 handshakes, the smoke run passed
16 and failed 0 with `match_smoke`, the run with random data on the
112,077 read-write collisions in 77 DP16KD blocks passed 16, and the
planted stuck bit gave 12 passed and 4 failed, as required (6,415 s on a
loaded host). The seek cases and the new macros of the top-level probes
have stand-ins here (no ring-write nets), so those cases run at RTL only.
