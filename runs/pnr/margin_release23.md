# Clock margin on every seed, release 2.3

Release 2.2 keeps 11.8% on warp_clk on the committed seed and 10.8% on seed
3, but only 3.0% and 2.6% on seeds 2 and 4. We traced the worst warp_clk and
sram_clk path of each of the four seeds of its release run (`make release`
at 57592de) from the critical path reports in nextpnr's logs, and listed the
paths behind them with `scripts/sta.py` on each seed's SDF with the clocks
tightened to 105 MHz (warp_clk) and 145 MHz (sram_clk), so that every path
below those figures is printed. The aim is 10% on both clocks, 99 MHz and
137.5 MHz.

## Before

| Seed | warp_clk (MHz) | Logic, routing (ns) | sram_clk (MHz) | Logic, routing (ns) |
|---|---|---|---|---|
| 1 | 100.59 | 2.91, 7.03 | 155.28 | 1.67, 4.77 |
| 2 | 92.73 | 2.97, 7.81 | 144.38 | 1.67, 5.26 |
| 3 | 99.68 | 2.97, 7.06 | 149.54 | 1.67, 5.02 |
| 4 | 92.38 | 2.97, 7.85 | 144.70 | 1.67, 5.24 |

The worst warp_clk path is the same on every seed and ends on the write
enable of `match_update`'s pair table. On seed 4:

    Info:   clk-to-q  0.40  0.40 Source go_to_frame_setup.dst_valid_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_Q.Q
    Info:    routing  2.02  2.42 Net go_to_frame_setup.dst_valid_LUT4_C_Z_TRELLIS_FF_DI_Q[2] (52,71) -> (33,62)
    ...
    Info:    routing  1.88  9.24 Net match_update.table_we_LUT4_Z_D[2] (32,61) -> (55,69)
    Info:      logic  0.18  9.43 Source match_update.table_we_LUT4_Z.F
    Info:    routing  1.13 10.56 Net match_update.table_we (55,69) -> (57,80)
    Info:      setup  0.27 10.82 Source match_update.pair_table.0.16$DPRAM_COMB3.WRE
    Info: 2.97 ns logic, 7.85 ns routing

The name of the first flop is misleading. yosys named it after the net of
`go_valid` that feeds its D input, but its source attribute in the routed
netlist is `rtl/match_update.sv:151` on all four seeds, the event intake
(`event1_full` and `event1_waited`). The path runs from those flags through
the serve select, the mux of the served event, the add of lane 1's column
base and the four 13-bit subtractions of the footprint test into
`add_enable` and `table_we`, which drives the 40 RAM columns of the two
copies of the pair table. The carry chains are placed at X30 to X40 and
both ends at X52 to X59, so three of its nets cross 15 to 23 columns. `go`
is not on the path, and a register on `go` would not have shortened it.

The paths behind it, from `scripts/sta.py` at 105 MHz, in MHz:

| Seed | `match_update` table write | `tile_cache` tag compare into `c2_missing` | frame_setup ROM into the page address |
|---|---|---|---|
| 1 | 100.59 | 101.01 (lane 0) | 101.06 |
| 2 | 92.73 | 98.83 (lane 1) | 99.14 |
| 3 | 99.68 | 104.42 (lane 1) | 103.40 |
| 4 | 92.38 | 97.19 (lane 1) | 101.46 |

The third path runs from frame_setup's program ROM, an EBR without an output
register (4.10 ns to its data), through the ROM's output mux into the
address of the register bank's active page, seated by the SPI pins at
X118/Y82, with 3.7 to 3.9 ns of routing.

The worst sram_clk path is also the same on every seed. It runs in
`tile_server` from the queue read address through the queue RAM, the head
entry's lane and lane 2's fill FIFO full flag into `out_write` and the queue
push. It keeps 15.5% to 24.2% on all four seeds, above the aim, and was not
changed here (`tile_server` is rewritten for reads back to back in this
release).

## Fixes

Footprint test at the event intake (`rtl/match_update.sv`). The footprint
box and lane 1's column base are written before the lane start and hold
through the measurement, as the white levels of the partner test do. The
test is therefore made on each lane's event as it is taken, beside the
partner test, and kept as one flag per intake register. The served event
only selects its flag, so no carry chain is left between the intake flags
and `table_we`. The base add and the four subtractions are now made once
for each lane instead of once for the served event. A Verilator assertion in `match_update` compares the
flag of every served event with the box at the time it is served. On
70b211d with the change, every run of `make match-test` passes and `make
match-faults` catches 53 of 53. The two faults whose lines moved
(`update_footprint_right_edge`, `update_base_on_both_lanes`) follow them in
`tb/unit/match/plant.py` and are caught by their checks, and by the new
assertion as well.

No register on `go`. The go message already arrives in frame_setup through
a register kept in one copy per group of loads, and `match_update`'s worst
path does not contain `go`. frame_setup is unchanged, so the count from
`go` to the lane start stays at 4,557 cycles.

Active page with frame_setup (`scripts/floorplan.py`). The register bank's
active page is now seated in frame_setup's box, by the ROM, to shorten the
third path above. Only the page copy on `reg_clk` writes it. The page takes
an EBR site from the lane bands, and with the paired fill FIFOs of this
release (194 EBRs) lane 2 then needs 43 of the 45 sites of its band (95.6%).
The planner refused that at the old limit (`floorplan: lane 2 needs 43
DP16KD, its band X60-X94 holds 45, more than 95% of it`), so
`FLOORPLAN_FILL` is now 0.96. The four seeds below ran before this change.
Seed 1 was then run once more with it, on the same netlist (below).

Weight ride line in `blend` (whole lane 2 out of context, below).

## After

The four seeds ran on a copy of the working tree of abb46dd taken at 03:31
UTC, with the footprint change and the weight line, `rtl/regbank.sv` as
committed at abb46dd, and the tile cache, tile server and paired fill FIFO changes of
this release as they stood in the tree then, not finished. The netlist has
194 EBRs. `make pnr-seeds PNR_SEEDS="1 2 3 4" PNR_THREADS=4` took 4,162 to
5,484 s side by side on a loaded host, and every seed met every clock.
`make crossings`, `make sta` and `make pad-timing` then ran on seed 1.

| Seed | warp_clk before, after (MHz) | Table write path after (MHz) | sram_clk before, after (MHz) | Worst warp_clk path after | Logic, routing (ns) |
|---|---|---|---|---|---|
| 1 | 100.59, 96.61 | 126.0 | 155.28, 160.75 | frame_setup ROM into the page address | 4.58, 5.77 |
| 2 | 92.73, 98.78 | 135.2 | 144.38, 146.39 | lane 2 `tile_cache` tag read into `c2_missing` | 2.19, 7.93 |
| 3 | 99.68, 95.09 | 136.6 | 149.54, 152.51 | lane 0 `tile_cache` tag read into `c2_missing` | 2.41, 8.10 |
| 4 | 92.38, 98.56 | 134.6 | 144.70, 156.64 | lane 2 `tile_cache` tag read into `c2_missing` | 2.40, 7.74 |

The table write path, at 92.38 to 100.59 MHz before, now runs at 126.0 to
136.6 MHz (`scripts/sta.py` with warp_clk at 140 MHz) and is no longer near
the top of any seed. sram_clk keeps 17.1% to 28.6%. warp_clk does not reach the aim
on any seed, because two other paths now lead:

* The lookup's stage C1 in `tile_cache`. With 64 sets a tag memory is four
  16-deep distributed RAMs and a 4-to-1 read mux, and the compare into the
  miss decision is 11 to 12 LUT levels with 7.7 to 8.1 ns of routing. It
  limits seeds 2 to 4 (95.09 to 98.78 MHz) and follows seed 1's worst path
  at 98.4 MHz (lane 3). It belongs to the tile cache change of this release,
  which was not finished when this run was made.
* The page address, on seed 1 at 96.61 MHz and at 98.9 to 99.7 MHz on the
  other seeds:

      Info:   clk-to-q  4.10  4.10 Source frame_setup.rom_data_PFUMX_Z_30_BLUT_LUT4_Z_C_DP16KD_DOA4.DOA6
      Info:    routing  1.62  5.72 Net frame_setup.rom_data_PFUMX_Z_30_BLUT_LUT4_Z_C_DP16KD_DOA2_DOA4[1] (71,70) -> (71,48)
      Info:      logic  0.31  6.03 Source frame_setup.rom_data_PFUMX_Z_32_BLUT_LUT4_Z.OFX
      Info:    routing  4.15 10.18 Net page_addr[2] (71,48) -> (118,82)
      Info:      setup  0.17 10.35 Source regbank.active.0.0.ADB6
      Info: 4.58 ns logic, 5.77 ns routing

  With the active page in frame_setup's box and `FLOORPLAN_FILL` at 0.96,
  seed 1 of the same netlist placed and routed in 4,928 s and met every
  clock, with warp_clk at 97.87 MHz (from 96.61) and sram_clk at 151.86
  MHz. The page address no longer shows below 105 MHz, and the worst path
  is lane 1's C1 lookup, 10.22 ns. Seeds 2 to 4 were not run with the page
  moved.

Seed 1 of this run, the other checks:

| Check | Result |
|---|---|
| `sta` | warp_clk setup slack 0.760 ns, sram_clk 1.779 ns, pix_clk 3.590 ns, worst hold 0.217 ns after the 0.10 ns margin, Fmax equal to nextpnr's on every clock |
| `crossings` | 2,393 pins in 65 groups, 53 asynchronous input pins, 0 failed |
| `pad-timing` | 39 checks on "working tree of abb46dd seed 1", 0 fail, and both budget documents written from the run |
| Size | 64,692 logic cells (77%), 48,342 flip-flops, 194 EBRs, 128 multipliers, 1,129 control sets |

The committed budget documents, which name release 2.2's run, differ from
this run in the SPI figures again. `make io-budget-check` on this run fails
on them (`these documents name another run than working tree of abb46dd
seed 1 ... these generated blocks differ from the run: spi`), and passes on
the documents that `pad-timing` wrote.

## Whole lane 2 out of context

Lane 2 alone met its out-of-context aim of 120 MHz with no margin at release
2.2 (`runs/ooc/units_release22.md`). We ran its target again on abb46dd,
whose lane RTL is that of b202a96, and got the same 120.00 MHz and the same
worst path, from the read address of `blend`'s ride line into the weighting
multiplier:

    Info:   clk-to-q  0.40  0.40 Source blender.ride_line.g_ram.read_addr_TRELLIS_FF_Q_1.Q
    Info:    routing  2.71  3.11 Net blender.ride_line.g_ram.read_addr[1] (65,11) -> (10,11)
    Info:      logic  0.18  3.29 Source blender.ride_line.g_ram.buffer.0.1$DPRAM_COMB1.F
    Info:    routing  1.06  4.35 Net blender.gained_ride[5] (10,11) -> (14,10)
    Info:      logic  3.07  7.42 Source blender.weighted[0]_TRELLIS_FF_Q_DI_MULT18X18D_P9.P0
    Info: 3.64 ns logic, 4.69 ns routing

The ride line is a `front_delay` of 53 bits in distributed RAM, and one read
address register drives all of its RAM columns. Its 12-bit weight feeds the
three weighting multipliers, while the 41 bits of flags, column and line go
on to the accumulation, so the columns are pulled apart and the address
register sits with neither. The weight now rides in a line of its own with
its own address registers (`ride_line.weight` beside `ride_line.info`). The
delay is the same, so the output is unchanged: `make back-test` (three
`tb_blend` seeds against the model) and the blend runs of `make match-test`
pass bit for bit. The lane grows by 5 flip-flops and 13 logic cells.

| Lane 2, seed 1 (`front-lane-ooc`, lane 2 only) | Fmax | Worst path |
|---|---|---|
| abb46dd | 120.00 MHz | ride line read address into the weighting multiplier, 3.64 ns logic, 4.69 ns routing |
| abb46dd with the weight line | 123.20 MHz | `project`'s `xc_delay` read address into the `xd` multiplier, 3.64 ns logic, 4.48 ns routing |

The new worst path has the same form in `project`: a `front_delay` read
address that drives the RAM columns in front of a multiplier. It was left
as it is. Lane 0 was not run again.

## Pad timing in the release

Release 2.2's `pad-timing` step compared the committed budget documents with
the release's own run, so it failed when the SPI pads had moved by up to
0.54 ns although every budget closed. The step now judges every budget on
the release's routed pad and clock delays and writes both documents from
that run, with its name. It fails only when a budget in use does not close
or a figure cannot be read. The comparison of the committed documents with
the run that they name is its own target, `make io-budget-check`, outside
the release, and it now also compares the name of the run. A run of a tree
whose place-and-route inputs differ from HEAD is named "working tree of"
HEAD.

On release 2.2's routed seed 1 with the documents of 57592de (those of the
failed release step):

| Target | Documents | Result |
|---|---|---|
| `pad-timing` before | 57592de's | failed, `these generated blocks differ from the run: spi (doc/io_budget.rst)` |
| `pad-timing` now | 57592de's | passed, 39 checks, 0 fail, documents rewritten and naming the run |
| `io-budget-check`, run named "57592de seed 1" | as just written | passed |
| `io-budget-check`, run named "57592de seed 1" | committed (naming "cc3c97b seed 1") | failed, `these documents name another run than 57592de seed 1` |
| `io-budget-check`, run named "cc3c97b seed 1" | 57592de's | failed on the name and on the SPI block |

`make io-budget-selftest` has a new case, the same documents checked under
another run's name, and it fails with the comparison of the name taken out
of `scripts/io_budget.py`.

## Not run

The top-level testbench, `tb-full` and the gate-level smoke test were not
run with these changes. The four seeds were not run again once the tile
changes were finished, so the `tile_cache` figures above are of an
unfinished form. Lane 0 out of context was not run again.

## Seeds on the finished tile path

`make pnr-seeds PNR_SEEDS="1 2 3 4" PNR_THREADS=3` on a clean clone of
7cd6f87 (the finished tile RTL, the footprint change and the active page by
the ROM, without `project`'s delay fix of 56a1f35), on a loaded host. Seeds 1,
2 and 4 finished and meet every clock. Seed 3 was still routing after 4,100
s of routing and is not reported. Seed 1 places 64,609 logic cells (77%),
48,463 flip-flops and 194 EBRs. The paths behind these figures were not
traced, and `sta`, `crossings` and `pad-timing` were not run on them.

| Seed | warp_clk (MHz) | sram_clk (MHz) | pix_clk (MHz) | Worst warp_clk path, logic and routing (ns) |
|---|---|---|---|---|
| 1 | 94.08 | 137.19 | 114.13 | 2.10, 8.53 |
| 2 | 100.59 | 155.88 | 108.61 | 2.21, 7.73 |
| 4 | 96.41 | 140.65 | 108.70 | 2.19, 8.18 |

Only seed 2 keeps 10% on warp_clk, and seed 1 is 0.3 MHz short of it on
sram_clk.
