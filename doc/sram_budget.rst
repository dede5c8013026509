SRAM interface timing budget
============================

Each SRAM is a pipelined NoBL part (2M x 36) on a forwarded clock. Address,
control and write data leave the FPGA from pad registers on ``sram_clk``. The
SRAM clock pin is driven through an ODDRX1F from ``sram_clk_ph``, the PLL copy
of ``sram_clk`` shifted by 180 degrees, so the SRAM samples in the middle of
each address and data cycle. Read data comes back into an IDDRX1F clocked by
``sram_clk``. We use its rising-edge sample (Q0), which the IDDRX1F hands to
the fabric one rising edge later. The falling-edge sample (Q1) would be taken
at the instant the SRAM clock leaves the PLL, which is too early for the round
trip through the SRAM (see "Read data" below). The input cannot sit on
``sram_clk_ph`` itself, because a pad takes one clock for its input, output
and tristate registers (pin plan, section "Pad registers"). ADV/LD# is low for
every access, and OE#, BW#, ZZ and MODE are strapped on the board.

Cycle timeline
--------------

Cycle c is the ``sram_clk`` cycle in which ``sram_ctrl`` sees a request. The
SRAM edge K that takes the address falls in the middle of cycle c+2.

====== ================================================================
Cycle  Event
====== ================================================================
c      ``req_valid``, ``req_write``, ``req_addr``, ``req_wdata``
c+1    ``pad_addr``, ``pad_ce_n``, ``pad_we_n`` from the controller
c+2    address on the pins, taken by the SRAM at edge K in mid-cycle
c+3    ``pad_dq_o`` and ``pad_dq_oe`` from the controller (write). The
       SRAM drives read data after edge K+1 in mid-cycle
c+4    write data on the pins, taken at K+2. Read data at the FPGA pins,
       sampled by the IDDRX1F on the rising edge that ends the cycle
c+5    the sample inside the IDDRX1F, presented on Q0 at the end of c+5
c+6    the sample on ``pad_dq_i``, loaded into the read register
c+7    parity check
c+8    ``rsp_valid``, ``rsp_data``, ``rsp_perr``
====== ================================================================

The read latency is therefore 8 cycles. ``sram_ctrl`` has ``READ_LATENCY`` 6
by default, which fits an input register on ``sram_clk_ph``, and ``svm_top``
sets it to 8. The controller loads ``pad_dq_i`` ``READ_LATENCY`` - 2 cycles
after the request, so only the parameter changes with the capture edge. The
write data follows the address by two cycles at the controller, because the
SRAM takes it on its second edge after the address.

Figures
-------

The FPGA figures come from ``make pad-timing``, run again on the pad logic
with the rising-edge capture, which gave the same figures as the falling-edge
one. It places and routes the pad modules, both PLL
settings and the committed pins, and adds nextpnr's routed clock delay to
the speed-8 pad buffer and pad register figures of the Trellis database
(``scripts/crossings.py``). These lines are from its report
(``build/signoff/pads/pads.txt``)::

    port                   clock          register         clock ns  setup ns   hold ns
    sram_a_clk             sram_clk_ph    DDR output           0.15                       clock to pad 3.09 ns
    sram_a_addr[0]         sram_clk       output register      0.15                       clock to pad 3.36 ns
    sram_a_dq_pads.bits[0].buffer$IOL sram_clk       DDR input            0.15      1.12     -0.57
    sram_a_dq_pads.bits[0].buffer$IOL sram_clk       DDR output           0.15                       clock to pad 3.09 ns
    sram_a_dq_pads.bits[0].buffer$IOL sram_clk       enable register      0.15                       clock to pad 3.46 ns

Every pad of one kind has the same figures. The report gives the slowest
output buffer. The lower end of each range below uses the fastest buffer
figure of the same database. All FPGA figures count from the clock edge at
the PLL output, so they include the 0.15 ns of the global clock network. The
pad run holds the SRAM A pads only. SRAM B uses the same cells and clock
network on banks 2 and 3, and we take its figures as equal.

None of the SRAM and board figures is measured. They are typical data-sheet
values for a 2M x 36 pipelined NoBL part at this speed.

=================================== ============== ========================
Figure                              Value          Source
=================================== ============== ========================
Period ``T``                        8.0 ns         125 MHz
``sram_clk_ph`` after ``sram_clk``  4.0 ns         PLL setting
Address and control, clock to pin   2.99 to 3.36   pad run
SRAM clock and write data           2.71 to 3.09   pad run
(ODDRX1F), clock to pin
Data output enable, clock to pin    3.03 to 3.46   pad run
Data input (IDDRX1F), setup at pin  1.12 ns        pad run
Data input, hold at pin             -0.57 ns       pad run
SRAM clock to output ``tCO``        3.0 ns         assumed
SRAM setup ``tS``                   1.4 ns         assumed
SRAM hold ``tH``                    0.4 ns         assumed
SRAM output hold ``tDOH``           1.5 ns         assumed
SRAM clock to low impedance         1.5 ns         assumed, as tDOH
``tCLZ``
SRAM clock to high impedance        3.0 ns         assumed, as tCO
``tCHZ``
Board trace, each way, ``tb``       0.5 ns         assumed, clock and data
                                                   traces of equal length
Uncertainty ``U``                   0.5 ns         assumed: PLL jitter, phase
                                                   error between the two PLL
                                                   outputs, trace mismatch
=================================== ============== ========================

Address, control and write data
-------------------------------

Take time 0 at the ``sram_clk`` edge that launches an address. The SRAM
clock edge that takes it reaches the SRAM at 4.0 + (2.71 to 3.09) + tb, and
the address at (2.99 to 3.36) + tb. The trace delay is on both sides and
cancels.

* setup margin ``= 4.0 + 2.71 - 3.36 - tS - U = 1.45 ns``
* hold margin ``= 8.0 + 2.99 - (4.0 + 3.09) - tH - U = 3.00 ns``

Write data leaves through an ODDRX1F, like the clock, two cycles later:

* setup margin ``= 4.0 + 2.71 - 3.09 - tS - U = 1.72 ns``
* hold margin ``= 8.0 + 2.71 - (4.0 + 3.09) - tH - U = 2.72 ns``

The phase of ``sram_clk_ph`` sets these margins. For the address:

======= ============= ============ =================================
Phase   Setup margin  Hold margin  Result
======= ============= ============ =================================
0       5.45 ns       -1.00 ns     fails hold, the SRAM edge meets
                                   the launch edge
90      -0.55 ns      5.00 ns      fails setup
180     1.45 ns       3.00 ns      closes
======= ============= ============ =================================

Read data
---------

A read issued in cycle c is driven by the SRAM after edge K+1, which leaves
the PLL 4.0 ns before the start of cycle c+4. Counted from the start of cycle
c+4, the word is at the FPGA pin from

* ``-4.0 + 3.09 + tb + tCO + tb = 3.09 ns`` at the latest, and stays until
* ``4.0 + 2.71 + tb + tDOH + tb = 9.21 ns`` at the earliest, when the next
  word starts after K+2.

The IDDRX1F takes Q0 on the rising edge at 8.0 ns:

* setup margin ``= 8.0 - 1.12 - 3.09 - U = 3.29 ns``
* hold margin ``= 9.21 - (8.0 - 0.57) - U = 1.28 ns``

The hold margin is the smaller one. It needs a tDOH of at least 0.22 ns, and
the setup margin allows a tCO of up to 6.29 ns, so the capture does not
depend on a particular SRAM speed grade.

The falling-edge sample Q1 at 4.0 ns, which the design used before, gives

* setup margin ``= 4.0 - 1.12 - 3.09 - U = -0.71 ns``
* hold margin ``= 9.21 - (4.0 - 0.57) - U = 5.28 ns``

Q1 misses setup because it is taken at the instant the SRAM clock leaves the
PLL, so the whole round trip has to fit in one period. That is 3.09 ns to the
clock pin, 1.0 ns of trace, 3.0 ns of tCO and 1.12 ns of input setup, or
8.21 ns against 8.0 ns. Keeping Q1 would need an SRAM with a tCO of at most
2.29 ns, or shorter traces (each 0.1 ns less trace gains 0.2 ns).

======== ========= ============= ============ ==================
Sample   Latency   Setup margin  Hold margin  Result
======== ========= ============= ============ ==================
Q1       7         -0.71 ns      5.28 ns      fails setup
Q0       8         3.29 ns       1.28 ns      closes, in use
======== ========= ============= ============ ==================

Read capture in simulation
--------------------------

The ECP5 cell models have no delay, so the NoBL model of the top-level
testbench (``tb/models/nobl_sram.sv``) carries the figures of this budget as
parameters, with the same values and the same marking as assumed. It sees the
clock, address and data at the instant the PLL edge launches them and adds
the pad and trace spread itself. Setup and hold at the SRAM are checked in
windows of ``tS + U`` and ``tH + U`` widened by that spread, so the address
needs 2.55 ns before the SRAM clock edge at the model's pins and 1.00 ns after
it, and the write data 2.28 ns and 1.28 ns.

Read data is driven as the IDDRX1F sees it. The pin window above is moved by
the input setup and hold and narrowed by ``U`` on each side, so the word of
SRAM edge K+1 is valid at the input register from 8.71 ns after K+1 until
5.28 ns after K+2. In between the bus is undefined, which is X in a
four-state simulator and a fresh random word in Verilator. A sample taken on
the wrong edge or at the wrong latency then reads a random or a neighbouring
word, and the testbench's pixel comparison and parity counts fail.

These runs were made with the model (``make tb`` at the short size, and the
pad-level test ``make sram-test``, which puts ``sram_ctrl``, the ``svm_top``
pads and the model together and checks every read word and its latency):

========== ========= ================================== ======================
Sample     Latency   ``make tb``                        ``make sram-test``
========== ========= ================================== ======================
Q0         8         25 passed, 0 failed                0 errors in 3,500 and
                                                        3,530 reads
Q1         7         8 passed, 17 failed, parity        3,500 of 3,500 reads
                     counts saturated at 65,535         wrong
Q0         7         9 passed, 16 failed, no parity     3,462 of 3,500 reads
                     error                              wrong
Q1         8         not run                            3,500 of 3,500 reads
                                                        wrong
========== ========= ================================== ======================

``make sram-test`` builds the three wrong captures as planted faults and
fails unless each of them fails. With the model's SRAM clock moved to 0
degrees it reports address hold errors, and at 90 degrees address setup
errors, as the phase table above predicts. These two runs were made by hand
and are not part of the target.

Note that the model checks the budget's arithmetic against the RTL's cycle
accounting. It takes the same assumed figures, so it cannot find an error in
them.

Read latency and the fill round trip
------------------------------------

A tile read now returns one ``sram_clk`` cycle later, 10 cycles from the tile
server's request to ``tile_rsp_valid`` instead of 9. This does not change
any buffer bound. Every word in flight still holds one of the tile server's
32 queue entries, and a round trip of about 12 cycles keeps one read a cycle
going. A lane's 8 fills of 17 words still fit its 512-word fill FIFO, because
that bound counts miss slots and not time. A miss slot is held 8 ns longer,
which is small against its round trip of several hundred nanoseconds.

The race model counts 14 lane cycles from the last word of a tile leaving the
SRAM queue to the pop that the fill allows. The extra 8 ns are 0.54 of its
derated lane cycles, so the figure should become 15. A copy of the race model
with 15 was run on the test views at 8-line strips:

============ ============= ========================= =========================
View         Read rate     Late strips, 14 cycles    Late strips, 15 cycles
============ ============= ========================= =========================
bev_rear     65.6 Mword/s  50                        52
bev_rear     83.3 Mword/s  25                        26
overview     83.3 Mword/s  144                       143
lost_camera  83.3 Mword/s  0                         0
sweep        83.3 Mword/s  0 in frames 1 to 7        0 in frames 1 to 7
============ ============= ========================= =========================

The change is within the scatter of one strip more or less, and the views
that missed before still miss.

Bus turnaround
--------------

The FPGA drives DQ during cycle c+4 of a write, from 3.03 to 3.46 ns after
the start of that cycle until the same time after its end.

Write then read. A read issued in the cycle after a write makes the SRAM
drive from ``4.0 + 2.71 + tb + tCLZ = 8.71 ns`` after the start of the
write's cycle c+4, while the FPGA drives until 11.46 ns. The two drivers
would overlap by up to 3.25 ns with the uncertainty, so a read must never
follow a write on the same SRAM in the next cycle. One idle cycle between
them leaves ``16.71 - 11.46 - U = 4.75 ns``. ``sram_ctrl`` accepts any mix, so
the gap is kept by ``pingpong``. A bank turns from writes to reads only at a
swap, and the swap waits three cycles after the last camera word, which
leaves two idle cycles (specification, section "Bank swap").

Read then write. The SRAM releases DQ ``tCHZ`` after edge K+2 of the read, at
``4.0 + 3.09 + tb + tCHZ = 10.59 ns`` after the start of the read's cycle c+4.
A write issued in the next cycle drives from ``8.0 + 3.03 = 11.03 ns``, which
leaves ``0.44 - U = -0.06 ns``. This is also negative, but ``pingpong`` never
issues that sequence. A bank turns from reads to writes only at a swap, and
the swap closes every open camera frame, so the first write to the new write
bank waits for a frame-start marker, a line-start marker and a pixel word to
be taken after the swap.

The ``pingpong`` testbench reports any overlap of the FPGA and SRAM drivers
on DQ as a contention error, in whole cycles. It does not check the
nanosecond figures above.

What was not run
----------------

The figures of the SRAM and the board are assumed, because no part or board
is chosen. The pad figures come from the pad logic alone, with the SRAM A
pads only, and not from a routed run of the whole design. Nothing in this
budget was measured on hardware. The testbench model checks whole-cycle
contention on DQ and the read and write windows above, but not the
nanosecond turnaround figures.
