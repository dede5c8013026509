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

FPGA figures
------------

.. io-budget: run

The FPGA figures come from the routed run 511349f seed 1. ``make io-budget RUN=<run folder>`` reads its ``pads.txt`` and ``timing.sdf`` with ``scripts/io_budget.py``, adds the speed-8 pad cells of the Trellis database, and writes the tables marked as generated.

.. io-budget: end

The FPGA figures of each bank come from its own pads and its own clock
routes in that run. ``scripts/io_budget.py`` adds the routed delay from the
PLL output to each pad register, the wire between the pad register and the
pad, and the speed-8 pad cells of the Trellis database, with their fastest and
slowest values. Every figure counts from the ``sram_clk`` edge at the PLL
output. The SRAM clock pin counts from the ``sram_clk_ph`` edge, which the PLL
places 4.0 ns later (its CLKOS trails CLKOP by 4 - 2 + 4/8 VCO cycles of
1.6 ns). How the script finds these figures, and what nextpnr leaves out of
them, is described in the interface timing budgets, section "FPGA figures".

nextpnr models the clock network after the DCC with zero delay, so the two
banks get the same figures although SRAM A sits on the top banks and SRAM B on
the right ones. The skew between the clock pin and the data pins of one SRAM
is part of the uncertainty U below.

The figures of the SRAM and the board are assumed, because no part and no
board is chosen.

.. io-budget: assumed_sram

The figures below are assumed. They stand for a 2M x 36 pipelined NoBL synchronous SRAM at 3.3 V, rated for 125 MHz or more, and for the board between it and the FPGA.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - SRAM clock to output, tCO
     - 3.0 ns
   * - SRAM setup of address, control and data, tS
     - 1.4 ns
   * - SRAM hold of address, control and data, tH
     - 0.4 ns
   * - SRAM output hold after its clock, tDOH
     - 1.5 ns
   * - SRAM clock to low impedance, tCLZ (taken as tDOH)
     - 1.5 ns
   * - SRAM clock to high impedance, tCHZ (taken as tCO)
     - 3.0 ns
   * - board trace tb, each way, clock and data of equal length
     - 0.5 ns
   * - uncertainty U: PLL jitter, phase error between the two PLL outputs, clock network skew between pads, trace mismatch
     - 0.5 ns

.. io-budget: end

Address, control and write data
-------------------------------

Take time 0 at the ``sram_clk`` edge that launches an address. The SRAM
clock edge that takes it leaves the FPGA at P + (SRAM clock to pin), with
P = 4.0 ns, and the address at (address to pin). Both cross the same length
of trace, which cancels.

* setup margin = P + clock min - address max - tS - U
* hold margin = T + address min - P - clock max - tH - U

Write data leaves through an ODDRX1F two cycles after its address, and the
SRAM takes it on its second edge after the address. The same formulas apply
with the write data figures. The tables of the two banks give the numbers,
together with the read and turnaround checks of the next sections.

SRAM A:

.. io-budget: sram_a

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (ns)
   * - address and control, clock to pin
     - 3.09 to 3.46
   * - SRAM clock, clock to pin (``sram_clk_ph``)
     - 2.81 to 3.19
   * - write data, clock to pin
     - 2.81 to 3.19
   * - data output enable, clock to pin
     - 3.08 to 3.50
   * - data input setup at the pin
     - 1.18
   * - data input hold at the pin
     - -0.62
   * - read word at the pin, latest arrival
     - 3.19
   * - read word at the pin, earliest change
     - 9.31
   * - IDDRX1F output used in this run
     - Q0 (RXDATA0)

.. list-table::
   :header-rows: 1

   * - Check
     - Terms
     - Arithmetic (ns)
     - Margin (ns)
     - Result
   * - address setup
     - P + clock min - address max - tS - U
     - 4.00 + 2.81 - 3.46 - 1.40 - 0.50
     - 1.45
     - closes
   * - address hold
     - T + address min - P - clock max - tH - U
     - 8.00 + 3.09 - 4.00 - 3.19 - 0.40 - 0.50
     - 3.00
     - closes
   * - write data setup
     - P + clock min - data max - tS - U
     - 4.00 + 2.81 - 3.19 - 1.40 - 0.50
     - 1.72
     - closes
   * - write data hold
     - T + data min - P - clock max - tH - U
     - 8.00 + 2.81 - 4.00 - 3.19 - 0.40 - 0.50
     - 2.72
     - closes
   * - read Q0 setup
     - edge - FPGA setup - arrival max - U
     - 8.00 - 1.18 - 3.19 - 0.50
     - 3.14
     - closes
   * - read Q0 hold
     - change min - edge - FPGA hold - U
     - 9.31 - 8.00 - (-0.62) - 0.50
     - 1.43
     - closes
   * - read Q1 setup
     - edge - FPGA setup - arrival max - U
     - 4.00 - 1.18 - 3.19 - 0.50
     - -0.86
     - not used in this run
   * - read Q1 hold
     - change min - edge - FPGA hold - U
     - 9.31 - 4.00 - (-0.62) - 0.50
     - 5.43
     - not used in this run
   * - write, idle cycle, read
     - idle T + P + clock min + tCLZ - T - enable max - U
     - 8.00 + 4.00 + 2.81 + 1.50 - 8.00 - 3.50 - 0.50
     - 4.30
     - closes
   * - write, then read at once
     - P + clock min + tCLZ - T - enable max - U
     - 4.00 + 2.81 + 1.50 - 8.00 - 3.50 - 0.50
     - -3.70
     - never issued
   * - read, then write at once
     - T + enable min - P - clock max - tCHZ - U
     - 8.00 + 3.08 - 4.00 - 3.19 - 3.00 - 0.50
     - 0.39
     - never issued

.. io-budget: end

SRAM B:

.. io-budget: sram_b

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (ns)
   * - address and control, clock to pin
     - 3.09 to 3.46
   * - SRAM clock, clock to pin (``sram_clk_ph``)
     - 2.81 to 3.19
   * - write data, clock to pin
     - 2.81 to 3.19
   * - data output enable, clock to pin
     - 3.08 to 3.50
   * - data input setup at the pin
     - 1.18
   * - data input hold at the pin
     - -0.62
   * - read word at the pin, latest arrival
     - 3.19
   * - read word at the pin, earliest change
     - 9.31
   * - IDDRX1F output used in this run
     - Q0 (RXDATA0)

.. list-table::
   :header-rows: 1

   * - Check
     - Terms
     - Arithmetic (ns)
     - Margin (ns)
     - Result
   * - address setup
     - P + clock min - address max - tS - U
     - 4.00 + 2.81 - 3.46 - 1.40 - 0.50
     - 1.45
     - closes
   * - address hold
     - T + address min - P - clock max - tH - U
     - 8.00 + 3.09 - 4.00 - 3.19 - 0.40 - 0.50
     - 3.00
     - closes
   * - write data setup
     - P + clock min - data max - tS - U
     - 4.00 + 2.81 - 3.19 - 1.40 - 0.50
     - 1.72
     - closes
   * - write data hold
     - T + data min - P - clock max - tH - U
     - 8.00 + 2.81 - 4.00 - 3.19 - 0.40 - 0.50
     - 2.72
     - closes
   * - read Q0 setup
     - edge - FPGA setup - arrival max - U
     - 8.00 - 1.18 - 3.19 - 0.50
     - 3.14
     - closes
   * - read Q0 hold
     - change min - edge - FPGA hold - U
     - 9.31 - 8.00 - (-0.62) - 0.50
     - 1.43
     - closes
   * - read Q1 setup
     - edge - FPGA setup - arrival max - U
     - 4.00 - 1.18 - 3.19 - 0.50
     - -0.86
     - not used in this run
   * - read Q1 hold
     - change min - edge - FPGA hold - U
     - 9.31 - 4.00 - (-0.62) - 0.50
     - 5.43
     - not used in this run
   * - write, idle cycle, read
     - idle T + P + clock min + tCLZ - T - enable max - U
     - 8.00 + 4.00 + 2.81 + 1.50 - 8.00 - 3.50 - 0.50
     - 4.30
     - closes
   * - write, then read at once
     - P + clock min + tCLZ - T - enable max - U
     - 4.00 + 2.81 + 1.50 - 8.00 - 3.50 - 0.50
     - -3.70
     - never issued
   * - read, then write at once
     - T + enable min - P - clock max - tCHZ - U
     - 8.00 + 3.08 - 4.00 - 3.19 - 3.00 - 0.50
     - 0.39
     - never issued

.. io-budget: end

The phase of ``sram_clk_ph`` sets the address margins. At 0 degrees the SRAM
takes the address on the edge that launches the next one, and hold fails. At
90 degrees setup fails. Both 180 and 270 degrees close, and 180 degrees gives
the larger of the two smaller margins (1.45 ns against 1.00 ns), which is why
the PLL is set there.

SRAM A:

.. io-budget: sram_a_phase

.. list-table::
   :header-rows: 1

   * - Phase (degrees)
     - Address setup (ns)
     - Address hold (ns)
     - Result
   * - 0
     - 5.45
     - -1.00
     - fails
   * - 90
     - -0.55
     - 5.00
     - fails
   * - 180
     - 1.45
     - 3.00
     - closes
   * - 270
     - 3.45
     - 1.00
     - closes

.. io-budget: end

SRAM B:

.. io-budget: sram_b_phase

.. list-table::
   :header-rows: 1

   * - Phase (degrees)
     - Address setup (ns)
     - Address hold (ns)
     - Result
   * - 0
     - 5.45
     - -1.00
     - fails
   * - 90
     - -0.55
     - 5.00
     - fails
   * - 180
     - 1.45
     - 3.00
     - closes
   * - 270
     - 3.45
     - 1.00
     - closes

.. io-budget: end

Read data
---------

A read issued in cycle c is driven by the SRAM after edge K+1, which leaves
the PLL at P - T = -4.0 ns, counted from the start of cycle c+4. From that
start, the word is at the FPGA pin

* from P - T + clock max + 2 tb + tCO at the latest (3.19 ns), and stays
* until P + clock min + 2 tb + tDOH at the earliest (9.31 ns), when the word
  of edge K+2 starts to arrive.

The IDDRX1F takes Q0 on the rising edge at T = 8.0 ns and Q1 on the falling
edge at T/2 = 4.0 ns, with the input setup and hold of the tables:

* setup margin = edge - FPGA setup - latest arrival - U
* hold margin = earliest change - edge - FPGA hold - U

Q0 closes with 3.14 ns of setup and 1.43 ns of hold on both banks. The hold
margin is the smaller one. It needs a tDOH of at least 0.07 ns, and the setup
margin allows a tCO of up to 6.14 ns, so the capture does not depend on a
particular SRAM speed grade. Q1 misses setup by 0.86 ns, because it is taken
at the instant the SRAM clock leaves the PLL. The whole round trip of 3.19 ns
to the clock pin, 1.0 ns of trace, 3.0 ns of tCO and 1.18 ns of input setup
must then fit in one period, and 8.37 ns do not fit in 8.0 ns. Keeping Q1 would
need an SRAM with a tCO of at most 2.14 ns.

Read capture in simulation
--------------------------

The ECP5 cell models have no delay, so the NoBL model of the top-level
testbench (``tb/models/nobl_sram.sv``) carries the assumed figures of this
budget as parameters, with the same values and the same marking. Its pad
figures come from an earlier run of the pad logic alone (2.71 to 3.09 ns for
the ODDRX1F outputs, 2.99 to 3.36 ns for the address, 1.12 ns and -0.57 ns at
the data input). It sees the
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

The routed figures above are 0.10 ns later on every output and 0.06 ns and
0.05 ns wider at the input, because the earlier run left out the pad wires.
The address and write data windows do not change, since the output wires
cancel. The read window becomes 8.87 ns after K+1 until 5.43 ns after K+2, so
the model lets the word become valid 0.16 ns early. The Q0 capture has 3.14 ns
of setup margin and is not near that edge, but the model's pad parameters
should follow the routed figures (2.81 to 3.19 ns, 3.09 to 3.46 ns, 1.18 ns and
-0.62 ns).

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

The FPGA drives DQ during cycle c+4 of a write, from the enable figure after
the start of that cycle until the same time after its end. We compare the two
drivers at the SRAM pins, where the trace delay of the FPGA's release and of
the SRAM's edge cancel.

Write then read. A read issued in the cycle after a write makes the SRAM drive
from P + clock min + tb + tCLZ after the start of the write's cycle c+4, while
the FPGA's drive reaches the SRAM until T + enable max + tb. The two drivers
would overlap by 3.70 ns, so a read must never follow a write on the same SRAM
in the next cycle. One idle cycle between them leaves 4.30 ns. ``sram_ctrl``
accepts any mix, so the gap is kept by ``pingpong``. A bank turns from writes
to reads only at a swap, and the swap waits three cycles after the last
camera word, which leaves two idle cycles (specification, section "Bank
swap").

Read then write. The SRAM releases DQ at P + clock max + tb + tCHZ after the
start of the read's cycle c+4. A write issued in the next cycle drives from
T + enable min, which reaches the SRAM tb later and leaves 0.39 ns. The
sequence closes on these figures, but it has no margin for a slower tCHZ, and
``pingpong`` never issues it. A bank turns from reads to writes only at a
swap, and the swap closes every open camera frame, so the first write to the
new write bank waits for a frame-start marker, a line-start marker and a pixel
word to be taken after the swap.

The ``pingpong`` testbench reports any overlap of the FPGA and SRAM drivers
on DQ as a contention error, in whole cycles. It does not check the
nanosecond figures above.

What was run and what was not
-----------------------------

The tables come from ``make io-budget`` on the run named at the top of
this document, pnr-p11 seed 1: the routed committed seed of the netlist of
13f7fd0 (the partner test), placed and routed from the working tree of that
commit before it was made, with 39 checks and none failing. The release
run's ``make pad-timing`` compares them with its own routed run, which must
be the same; in ``make release`` at 46fb36b (release 2.1) it did, with 39
checks and none failing. That netlist samples Q0, and its read capture
closes on both banks. The tables before came from run pnr-83ad844-s1 of
release 2.0, and before that from run pnr-1e6b00a-s1 of release 1.2.

The figures of the SRAM and the board are assumed, because no part or board
is chosen. nextpnr's model gives both banks the same pad and clock figures,
and the skew between them is covered only by U. Nothing in this budget was
measured on hardware. The testbench model checks whole-cycle contention on DQ
and the read and write windows, but not the nanosecond turnaround figures.
