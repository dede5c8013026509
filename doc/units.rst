Unit sizes
==========

The processor is built from the units that the requirements' unit table
names, although several rows are split or merged differently in the RTL. The
table below counts the logic, flip-flops, block RAMs (EBR) and multipliers of
each unit and sets them beside that table, so that the size of the design can
be followed unit by unit.

Counting
--------

The counts come from a synthesis that keeps the hierarchy (``read_slang
--keep-hierarchy`` and ``synth_ecp5 -noflatten``), in which every instance
becomes its own module named after its instance path. ``scripts/unit_table.py``
reads yosys's statistic of that synthesis and gives each module to a row of
the requirements' table by its instance path. The requirements' figures are
typed into the script.

The LUT4 column is the count that nextpnr prints as "Total LUT4s" before it
packs the design, and that the status of the project quotes as logic cells. A
LUT4 counts one, a CCU2C carry cell two, and a 16 by 4 distributed RAM six
(four read LUTs and two write LUTs). The flip-flop column counts TRELLIS_FF
cells, including the 223 pad registers that nextpnr moves into the pads. EBR
counts DP16KD and multipliers count MULT18X18D.

Without the hierarchy yosys optimizes across unit boundaries, by merging equal
flip-flops and propagating constants, so the flattened design is smaller than
the sum of its units. The row "Total, flattened" gives the count of the
flattened synthesis of the same sources, which is the netlist that ``make
pack`` and place and route use. The unit figures are therefore a little high,
by about 6% in LUT4 and 5% in flip-flops over the whole design. The block RAMs
and multipliers are the same in both.

Table
-----

The table is written by ``make unit-table``, which was run on a clean clone
of f0a6707, the RTL of release 2.2.

.. unit-table: begin

.. list-table::
   :header-rows: 1

   * - Requirements' unit
     - Built as
     - Count
     - LUTs required
     - LUT4 built
     - FF built
     - RAMs required
     - EBR built
     - Mult. required
     - Mult. built
   * - Capture, frame sync, write packing
     - ``capture`` and camera pads
     - 4
     - 2,800
     - 1,296
     - 1,448
     - 16
     - 4
     - 0
     - 0
   * - SRAM controller, ping-pong arbiter, parity
     - ``sram_ctrl`` x2, ``pingpong``, ``tile_server``, SRAM pads
     - 2
     - 3,000
     - 1,270
     - 1,940
     - 4
     - 0
     - 0
     - 0
   * - View direction, sine/cosine, camera select
     - ``ray_gen`` x4, ``frame_setup``
     - 4
     - 10,400
     - 13,785
     - 11,169
     - 8
     - 24
     - 36
     - 24
   * - Projection: division and distortion polynomial
     - ``project`` x4
     - 4
     - 12,800
     - 13,448
     - 12,916
     - 4
     - 0
     - 48
     - 68
   * - Tile cache and bilinear bank crossbar
     - ``tile_cache`` x4, lane FIFOs x8
     - 4
     - 11,200
     - 13,640
     - 8,144
     - 72
     - 90
     - 0
     - 0
   * - Bilinear and inverse-distance blend
     - ``blend`` x4, ``match_update``
     - 4
     - 6,000
     - 8,434
     - 7,611
     - 0
     - 0
     - 24
     - 36
   * - Reorder, overlay, video out
     - ``video_out``, video and trigger pads
     - 1
     - 2,400
     - 2,745
     - 1,959
     - 10
     - 72
     - 0
     - 0
   * - Register bus, calibration, health monitor
     - ``regbank``
     - 1
     - 1,400
     - 1,601
     - 750
     - 4
     - 2
     - 0
     - 0
   * - (none)
     - lane control and ring write in ``lane`` x4
     -
     - 0
     - 1,549
     - 1,182
     - 0
     - 0
     - 0
     - 0
   * - (none)
     - PLLs, reset synchronizers, crossings, top level
     -
     - 0
     - 149
     - 4,402
     - 0
     - 0
     - 0
     - 0
   * - Total
     -
     -
     - 50,000
     - 57,917
     - 51,521
     - 118
     - 192
     - 108
     - 128
   * - Total, flattened
     -
     -
     -
     - 54,278
     - 48,213
     -
     - 192
     -
     - 128
   * - Share of the device
     -
     -
     -
     - 65%
     - 58%
     -
     - 92%
     -
     - 82%

.. unit-table: end

The device holds 83,640 LUT4, 83,640 flip-flops, 208 EBRs and 156
multipliers, and the last row gives the flattened design's share of each.

Differences from the requirements
---------------------------------

The design has 18% more LUT4 than the requirements' 50,000, 73 more EBRs
and 21 more multipliers. Almost all of it is in the four lanes and the reorder
ring. The causes below come from the specification, sections "Block RAMs and
multipliers" and "Logic cells", and from the out-of-context run records of
each unit.

Capture, frame sync and write packing
  Below its share in every column. Each camera needs one 512 by 36 bit FIFO
  (one EBR) and not four, because the write bank serves only the captures, so
  a camera waits at most three ``sram_clk`` cycles for its word to be
  written.

SRAM controller, ping-pong arbiter and parity
  Below its share, and without EBRs. ``sram_ctrl`` is a short pipeline of
  about 34 LUT4 per bank, and ``pingpong`` and ``tile_server`` keep their
  queues in flip-flops and distributed RAM.

View direction, sine/cosine and camera select
  35% over its share of LUT4 and four times its EBRs. ``ray_gen`` steps X,
  Y and Z of every camera exactly. The two cameras of a pair share one adder
  per coordinate and plane, and the steps sit in a distributed RAM per pair,
  so the perspective lanes, which step two planes, cost about a third more
  than the bird's-eye lanes. ``frame_setup`` computes sine
  and cosine once a frame for every lane instead of in each lane, so the row
  uses 24 multipliers instead of 36, but it takes 23 EBRs for its program
  (16 for 4,608 words), register file (4) and table (3). Each ``ray_gen`` keeps its lane constants in 2
  EBRs.

Projection
  5% over its share of LUT4 and 20 multipliers over. The high parts of
  Xm*R, Ym*R and h2*r2h sit on second multipliers, 17 a lane against 12,
  which took each of those products from about 300 to about 50 LUT4. The
  normalization windows, the reciprocal and the weight division take about
  1,800 LUT4 a lane. Restoring dividers replace the reciprocal seed tables, so
  the row needs no EBR.

Tile cache and bank crossbar
  19% over in LUT4 and 16 EBRs over. Each lane has 16 EBRs of tile data and
  4 for the 128-sample latency FIFO that lets the cache keep several misses
  outstanding (design review, row R2). Each request FIFO takes one EBR, and
  each fill FIFO, whose entries are 72 bits wide in a paired lane, takes
  two. The tags, valid bits and pin stamps sit in distributed RAM, which
  counts six LUT4 per 16 by 4 block, and so do the replacement rotations of
  each set. Release 2.3 doubles all of them (section "Tile cache row at
  release 2.3").

Bilinear and inverse-distance blend
  40% over in LUT4 and 12 multipliers over. The red and blue colour products
  and the gain product of the brightness matching sit on multipliers, and
  the two non-restoring dividers, the six fabric interpolations and the delay
  lines take most of the rest. The row includes the update unit of the
  brightness matching, ``match_update``, with its pair table, partner test
  and load select. The requirements let the field upgrade grow the row by a
  tenth of release 1.2's 8,324 LUT4, 7,120 flip-flops and 36 multipliers,
  and every column is within that (section "Blend row at release 2.2").

Reorder, overlay and video out
  16% over its share of LUT4 and 62 EBRs over. Each lane has three 8-line
  strips of the ring (18 EBRs), where the requirements hold two 2-line strips
  of the whole width in 10. The third strip lets a late lane lose one strip
  without the next (design review, row R1), and 2-line strips would fetch 3%
  to 18% more tile words from the SRAM, which is the scarcer resource (design
  review, row R10). About 800 LUT4 pick each outline edge from the 1,296-bit
  overlay port.

Register bus, calibration and health monitor
  Above its share by 8% in LUT4. The shadow and active pages take one EBR
  each. The brightness matching added 175 LUT4 and 100 flip-flops here: its
  control and setup registers, the status RAM that the update unit's
  messages write and the receiving side of their crossing.

Lane control and ring write
  Not a row of the requirements, about 400 LUT4 a lane. Each ``lane`` holds
  the two-entry skid buffer between ``ray_gen`` and ``project`` in distributed
  RAM (about 260 LUT4), its strip exchange with the display, the constant
  loader and the two-stage ring write.

PLLs, reset synchronizers, crossings and top level
  Not a row of the requirements. It holds 4,080 flip-flops and little logic.
  The overlay handshake to ``pix_clk`` registers the 1,296-bit outline port on
  both sides (2,695 flip-flops), and the setup crossings to ``warp_clk`` and
  ``pix_clk`` hold about 440 each.

The requirements' figures are not met for LUT4, EBRs and multipliers. The
aim of the project, each of LUT4 and flip-flops at or below about 70% of the
device, is met by the flattened synthesis (65% and 57%). The program ROM of
4,608 words maps to 16 EBRs instead of 9. Release 2.2 uses 192 of the
device's 208 EBRs, and release 2.3 194.
Between release 1.2 and 83ad844 the rows of ``project``, ``tile_cache``,
``ray_gen`` with ``frame_setup`` and ``video_out`` moved by -59 to +72 LUT4
without a change to their RTL other than ``frame_setup``'s longer program.
The hierarchical synthesis maps the same sources a little differently when
other parts of the design change, so such moves are noise.

Blend row at release 2.2
------------------------

The blend row (four ``blend`` and ``match_update``) may have at most 9,156
LUT4, 7,832 flip-flops, 39 multipliers and no EBR, because the requirements
let the field upgrade grow it by a tenth of release 1.2. Release 2.1 had
10,081 LUT4, 7,770 flip-flops and 37 multipliers. We counted the new row
from a synthesis of each module on its own
(``read_slang`` and ``synth_ecp5`` of the module, LUT4 weighted as in the
table above), which gives the release 2.1 row within 3 LUT4 of ``make
unit-table``.

The update moves into ``frame_setup``'s program, so ``match_update`` loses
its sequencer, its divider and multiplier with their operand selection, the
offset table, the status RAM and the white-level multiplier. It gains a
registered load select for the program's LDM operation, the decode of the
constant writes 150 to 154, the table clear on ``LC_MATCH_CLEAR``, one
message register with the update count, and the outline bits of the page and
of the measured frame. The white levels become 32 flip-flops written by the
program. The unit falls from 1,416 to 653 LUT4. Of the 653, the load select
takes about 146 (101 measured by leaving out every field but the table's) and
the partner test 105 (measured by leaving it out). The select is then
registered ahead of the table read, because it comes straight from the ROM's
output mux, and the program gets its own read copy of the pair table, which
keeps an address select off both read paths. That brings the unit to 764
LUT4 and 263 flip-flops.

The unit at 653 LUT4 leaves the row at 9,321, 165 over. The plan's candidates
were measured on ``blend`` as follows.

* The green colour product back on a multiplier saves 37 LUT4 in a
  measuring lane and 35 in the others, for 7 flip-flops and one multiplier
  each. Three lanes give 109 LUT4, so the row would still be 56 over.
* ``blend`` with ``MEASURE`` cleared already has no measuring logic. It is
  36 LUT4 and 58 flip-flops smaller than a measuring lane, and nothing of the
  clip flag, the pairing or the event is left in it, so lanes 2 and 3 offer
  nothing more.
* ``match_update`` keeps no staging copy of the status. The program writes
  each message, and the unit holds only the one that waits for the
  handshake.

What closes the row is the blend's normalization division. Its two dividers
took 24 restoring steps a lane, each a 15-bit subtraction followed by a
13-bit select of the remainder. They become non-restoring steps, whose carry
cells are placed by hand with the add or subtract choice on each cell's C
input, as ``project``'s dividers already are. The quotient bits are those
of restoring division, so every output pixel is the same integer as before.
Each step loses its select, which saves 262 LUT4 in a measuring lane and 268
in the others, for 20 more flip-flops a lane (the partial remainder is two
bits wider).

.. list-table::
   :header-rows: 1

   * - Module
     - Release 2.1 LUT4
     - Release 2.1 FF
     - Release 2.2 LUT4
     - Release 2.2 FF
     - Release 2.2 MULT
   * - ``blend``, ``MEASURE`` set, x2
     - 4,370
     - 3,692
     - 3,846
     - 3,732
     - 18
   * - ``blend``, ``MEASURE`` clear, x2
     - 4,298
     - 3,576
     - 3,762
     - 3,616
     - 18
   * - ``match_update``
     - 1,416
     - 502
     - 764
     - 263
     - 0
   * - Row
     - 10,084
     - 7,770
     - 8,372
     - 7,611
     - 36

The row closes with 784 LUT4, 221 flip-flops and 3 multipliers to spare, so
the green product stays in fabric. These figures come from the working tree
after 0f08749 with the module synthesized alone (yosys 0.69). The
hierarchical synthesis of the whole design gave the row 8,412 LUT4 on that
tree, and 8,434 LUT4, 7,611 flip-flops, 36 multipliers and no EBR on the
RTL of release 2.2 (table above, f0a6707), which is 722 LUT4, 221
flip-flops and 3 multipliers within its limits.

Tile cache row at release 2.3
-----------------------------

Release 2.3 stores tiles of 2 words by 4 lines in 4 classes of 64 sets by 4
ways. The data banks keep 8,192 words a lane in the same 16 EBRs, but each
class now has twice as many sets to tag, stamp and rotate. We counted the row
before the RTL was written, from release 2.2's ``tile_cache`` synthesized
alone with its paired fill port (``read_slang`` and ``synth_ecp5`` of the
module, LUT4 weighted as in the table above). That gives 2,962 LUT4 a lane,
and its 142 distributed RAMs of 16 by 4 bits take 852 of them.

Distributed RAM in the ECP5 is 16 words deep, so every memory of the lookup
grows by whole blocks. Each way keeps its tags as four quarters of 16 sets
and compares every quarter before the quarter is chosen, as release 2.2 did
with two halves, because the compare sits on the lookup's critical path.

.. list-table::
   :header-rows: 1

   * - Memory of one lane
     - Width
     - 16 by 4 blocks, 32 sets
     - 16 by 4 blocks, 64 sets
     - LUT4 added
   * - Tags with valid bit, 16 ways
     - 12
     - 96
     - 192
     - 576
   * - Pin stamps, 16 ways
     - 4
     - 32
     - 64
     - 192
   * - Rotations, 4 classes
     - 2
     - 8
     - 16
     - 48
   * - Miss bases, 8 slots
     - 21
     - 6
     - 6
     - 0

Beside the memories, two more 12-bit compares a way add about 16 LUT4 (256
a lane), and the wider read selects and write enables of the stamps,
rotations and tags about 100. Lanes 2 and 3 lose their single-word fill port
(about 37 LUT4 each). The estimate is therefore about 1,170 LUT4 more a
lane. The row grows from 13,640 to about 18,250 LUT4, and from 8,144 to
about 8,400 flip-flops (the wider slot and set fields, and the upper words of
the fill port of lanes 2 and 3). The fill FIFOs of lanes 2 and 3 become 72
bits wide and take two EBRs each, so the row has 92 EBRs instead of 90.
``tile_server`` picks its next tile while reads are in flight and holds the
even word of a pair for every lane, about 30 LUT4 and 72 flip-flops more in
the SRAM row.

The flattened design would then hold about 58,900 LUT4, 70% of the device,
and 194 of its 208 EBRs, which leaves 14 free. The tags cannot move into
block RAM. A lookup reads all 16 ways of a lane at once, 192 bits, and an
EBR is at most 36 bits wide, so the tags would take 6 EBRs a lane with one
eighth of each used, 24 in all.

The RTL was then measured with the synthesis of ``make unit-table`` and
``make synth`` on the working tree of 70b211d with the release 2.3 cache and
server. The other rows of that tree were within 60 LUT4 of release 2.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Estimate
     - Measured
   * - Tile cache row, LUT4
     - 13,640
     - 18,250
     - 20,902
   * - Tile cache row, flip-flops
     - 8,144
     - 8,400
     - 8,548
   * - Tile cache row, EBR
     - 90
     - 92
     - 92
   * - ``tile_cache`` alone with a paired port, LUT4
     - 2,962
     - 4,130
     - 4,879
   * - SRAM row, LUT4
     - 1,270
     - 1,300
     - 1,302
   * - Flattened design, LUT4
     - 54,278 (65%)
     - 58,900 (70%)
     - 60,440 (72%)
   * - Flattened design, EBR
     - 192
     - 194
     - 194

The estimate was low by 650 to 750 LUT4 a lane. Its memories are exact (278
blocks of 16 by 4 a lane, 1,668 LUT4), so the difference lies in the
compares, selects and write enables around them, and in the registers that
keep the lookup's compare off the allocation path. The flattened design
uses 72% of the device's LUT4, above the project's aim of about 70%, and
58% of its flip-flops.

What was run and what was not
-----------------------------

The table was made by the yosys command of ``make unit-table`` and
``scripts/unit_table.py`` on the clone of f0a6707: yosys 0.69 with the hierarchy
kept (about seven minutes on one core), and the flattened ``make synth`` of
the same sources (about 15 minutes). Neither netlist was packed or
placed for this table. nextpnr's packed TRELLIS_COMB count is higher than its
LUT4 count before packing (71,557 against 67,030 on the routed run of
d3a456b), because packing adds cells that the statistic cannot see, and that
difference is not shared out among the units.
