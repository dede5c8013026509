Interface timing budgets
========================

Every camera input, video output and trigger is registered in its pad, so
its timing at the pins depends only on the pad cells and on the clock that
reaches them. The SPI pins are the exception. They are sampled by
synchronizers in the fabric, and their budget counts ``reg_clk`` cycles. This
document budgets the cameras, the video output, the triggers and the SPI port.
The two SRAMs have their own document, the SRAM interface timing budget, which
uses the same FPGA figures.

The tables between ``io-budget`` markers are written by
``scripts/io_budget.py`` and must not be edited by hand. Each check lists its
terms and the arithmetic, and a negative margin fails.

FPGA figures
------------

.. io-budget: run

The FPGA figures come from the routed run 511349f seed 1. ``make io-budget RUN=<run folder>`` reads its ``pads.txt`` and ``timing.sdf`` with ``scripts/io_budget.py``, adds the speed-8 pad cells of the Trellis database, and writes the tables marked as generated.

.. io-budget: end

The script takes four kinds of figures:

* the routed delays of the run (``timing.sdf``): the clock from the PLL output
  or clock pin to its global buffer, the global buffer to each pad register,
  the wire from the pad to its input register (PADDI), from the output
  register to the pad (IOLDO and IOLTO), and the fabric routes of the SPI pins
* the pad buffer and pad register figures of the Trellis database for speed
  grade 8, with their fastest and slowest values
* the list of pad registers (``pads.txt``), which ``scripts/crossings.py
  --pads`` writes from the same run
* the I/O standard and frequency of each port from the pin constraints.

Setup and hold at an input pin are relative to the clock edge at its pin (a
camera) or at the PLL output (the SRAM data). Setup takes the slowest data
path against the fastest clock path, and hold the other way round. An output
figure runs from the clock edge at the PLL output to the pin.

.. io-budget: clocks

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Source to pad register (ns)
   * - ``cam_pclk[0]``
     - pin and input buffer
     - 1.40 to 1.49
   * - ``cam_pclk[1]``
     - pin and input buffer
     - 1.40 to 1.49
   * - ``cam_pclk[2]``
     - pin and input buffer
     - 1.40 to 1.49
   * - ``cam_pclk[3]``
     - pin and input buffer
     - 1.40 to 1.49
   * - ``pix_clk``
     - ``pix_pll`` CLKOP
     - 0.15
   * - ``sram_clk``
     - ``sram_pll`` CLKOP
     - 0.15
   * - ``sram_clk_ph``
     - ``sram_pll`` CLKOS
     - 0.15

.. io-budget: end

.. io-budget: fpga

.. list-table::
   :header-rows: 1

   * - Pads
     - Clock
     - Register
     - Count
     - At the pin (ns)
     - pads.txt (ns)
   * - camera data and syncs
     - ``cam_pclk``
     - input register
     - 72
     - setup 0.21, hold 0.55
     - 0.07, 0.60
   * - ``cam_trigger``
     - ``pix_clk``
     - output register
     - 4
     - clock to pad 2.71 to 3.00
     - 2.90
   * - video data, DE, syncs
     - ``pix_clk``
     - output register
     - 27
     - clock to pad 3.09 to 3.46
     - 3.36
   * - ``vid_clk``
     - ``pix_clk``
     - DDR output
     - 1
     - clock to pad 2.81 to 3.19
     - 3.09
   * - SRAM A address, control
     - ``sram_clk``
     - output register
     - 24
     - clock to pad 3.09 to 3.46
     - 3.36
   * - SRAM A clock
     - ``sram_clk_ph``
     - DDR output
     - 1
     - clock to pad 2.81 to 3.19
     - 3.09
   * - SRAM A data out
     - ``sram_clk``
     - DDR output
     - 36
     - clock to pad 2.81 to 3.19
     - 3.09
   * - SRAM A data enable
     - ``sram_clk``
     - enable register
     - 36
     - clock to pad 3.08 to 3.50
     - 3.46
   * - SRAM A data in
     - ``sram_clk``
     - DDR input
     - 36
     - setup 1.18, hold -0.62
     - 1.12, -0.57
   * - SRAM B address, control
     - ``sram_clk``
     - output register
     - 24
     - clock to pad 3.09 to 3.46
     - 3.36
   * - SRAM B clock
     - ``sram_clk_ph``
     - DDR output
     - 1
     - clock to pad 2.81 to 3.19
     - 3.09
   * - SRAM B data out
     - ``sram_clk``
     - DDR output
     - 36
     - clock to pad 2.81 to 3.19
     - 3.09
   * - SRAM B data enable
     - ``sram_clk``
     - enable register
     - 36
     - clock to pad 3.08 to 3.50
     - 3.46
   * - SRAM B data in
     - ``sram_clk``
     - DDR input
     - 36
     - setup 1.18, hold -0.62
     - 1.12, -0.57

.. io-budget: end

Every pad of one kind gets the same figures, and banks A and B of the SRAMs
agree to the picosecond. That is a property of nextpnr's model and not of the
device. nextpnr gives the primary clock network after the DCC zero delay, the
pad wires a fixed delay, and the pad buffers one figure per I/O standard that
does not depend on drive strength, slew rate or load. We therefore carry the
clock network as an assumed figure where it does not cancel, and put its skew
between pads into the uncertainty of each source-synchronous budget.

The last column repeats the figure in ``pads.txt``. It differs from the budget
figure for three reasons, and ``scripts/crossings.py --pads`` would need these
changes to agree:

* it looks up the pad wire on a pin called DI, which the routed IOLOGIC does
  not have, so the 0.05 ns PADDI wire is left out of the inputs
* it leaves out the 0.10 ns IOLDO and 0.05 ns IOLTO wires of the outputs
* it takes the slowest clock path for setup as well as for hold.

Together the first and the last make its camera setup 0.14 ns smaller than the
budget figure.

It also names an SRAM data pad by its buffer instance
(``sram_a_dq_pads.bits[0].buffer$IOL``) instead of its port, which the budget
script maps back to ``sram_a_dq[0]``.

Camera inputs
-------------

Each camera drives its data, HSYNC and VSYNC on the rising edge of its own
pixel clock, at most 40 MHz. The pixel clock comes in on its PCLK pin, goes
through a DCC onto the primary network, and clocks the input registers of its
18 pads. The deserializer's output timing is given as a window around PCLK at
its pins, so the budget needs no clock period.

* setup margin = valid before PCLK - board skew - FPGA setup
* hold margin = valid after PCLK - board skew - FPGA hold - clock network

The clock network delay moves the sampling edge later. It helps setup, so we
take it as zero there, and it costs hold, so we take its assumed maximum.

.. io-budget: assumed_camera

The figures below are assumed. They stand for a 1.8 V parallel-output video deserializer that launches its data on the rising edge of PCLK, and for the board between it and the FPGA.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - data and syncs valid before PCLK rises, at the deserializer pins
     - 6.0 ns
   * - data and syncs valid after PCLK rises, at the deserializer pins
     - 6.0 ns
   * - board skew, PCLK against data and syncs
     - 0.3 ns

.. io-budget: end

.. io-budget: assumed_fpga

The figures below are assumed. They stand for the primary clock network of the LFE5U-85F, which neither nextpnr nor the Trellis database times.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - primary clock network from the DCC to a pad register, at most (nextpnr counts it as zero)
     - 1.5 ns

.. io-budget: end

.. io-budget: camera

.. list-table::
   :header-rows: 1

   * - Check
     - Terms
     - Arithmetic (ns)
     - Margin (ns)
     - Result
   * - camera 0 setup
     - valid before - skew - FPGA setup
     - 6.00 - 0.30 - 0.21
     - 5.49
     - closes
   * - camera 0 hold
     - valid after - skew - FPGA hold - clock network
     - 6.00 - 0.30 - 0.55 - 1.50
     - 3.65
     - closes
   * - camera 1 setup
     - valid before - skew - FPGA setup
     - 6.00 - 0.30 - 0.21
     - 5.49
     - closes
   * - camera 1 hold
     - valid after - skew - FPGA hold - clock network
     - 6.00 - 0.30 - 0.55 - 1.50
     - 3.65
     - closes
   * - camera 2 setup
     - valid before - skew - FPGA setup
     - 6.00 - 0.30 - 0.21
     - 5.49
     - closes
   * - camera 2 hold
     - valid after - skew - FPGA hold - clock network
     - 6.00 - 0.30 - 0.55 - 1.50
     - 3.65
     - closes
   * - camera 3 setup
     - valid before - skew - FPGA setup
     - 6.00 - 0.30 - 0.21
     - 5.49
     - closes
   * - camera 3 hold
     - valid after - skew - FPGA hold - clock network
     - 6.00 - 0.30 - 0.55 - 1.50
     - 3.65
     - closes

.. io-budget: end

Every camera closes with more than 3.6 ns on each side. The FPGA needs a
window of 0.76 ns around the clock edge, plus up to 1.5 ns of clock network on
the hold side, so a deserializer with at least 1 ns of valid data before PCLK
and 2.6 ns after it would still close with the same board skew. Camera 3 has
its Y bus in bank 6 and its clock in bank 7. Both banks run at 1.8 V and the
clock reaches both through the primary network, so its figures are the same
as those of the other cameras.

Video outputs
-------------

The pads launch R, G, B, DE, HSYNC and VSYNC on the rising edge of
``pix_clk`` (74.25 MHz, T = 13.47 ns). ``vid_clk`` comes from an ODDRX1F
that is fed 0 on the rising half and 1 on the falling half, so it rises at
the pin half a period after the data leaves. Both the data and the clock come
from the same PLL output and the same network, so the clock network delay
cancels, and its skew between pads is part of the uncertainty U. The
transmitter samples on the rising edge of ``vid_clk``.

* setup margin = T/2 + clock min - data max - skew - U - tSU
* hold margin = T/2 + data min - clock max - skew - U - tH

.. io-budget: assumed_video

The figures below are assumed. They stand for a 3.3 V parallel RGB display transmitter that latches its inputs on the rising edge of its clock, and for the board between it and the FPGA.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - transmitter setup tSU to its clock
     - 1.0 ns
   * - transmitter hold tH after its clock
     - 0.8 ns
   * - board skew, clock against data
     - 0.3 ns
   * - uncertainty U: pix_clk jitter and duty-cycle error, clock network skew between pads
     - 0.5 ns

.. io-budget: end

.. io-budget: video

.. list-table::
   :header-rows: 1

   * - Check
     - Terms
     - Arithmetic (ns)
     - Margin (ns)
     - Result
   * - setup
     - T/2 + clock min - data max - skew - U - tSU
     - 6.73 + 2.81 - 3.46 - 0.30 - 0.50 - 1.00
     - 4.28
     - closes
   * - hold
     - T/2 + data min - clock max - skew - U - tH
     - 6.73 + 3.09 - 3.19 - 0.30 - 0.50 - 0.80
     - 5.04
     - closes

.. io-budget: end

The clock edge sits within 0.5 ns of the middle of the data eye, as expected
for a clock forwarded at 180 degrees. A transmitter that samples on the
falling edge instead must have its clock polarity set to match, or one margin
loses half a period. The duty cycle of ``pix_clk`` sets where the falling half
starts, so a duty-cycle error beyond the 0.5 ns of U moves the edge and comes
off one of the two margins.

Camera triggers
---------------

The triggers leave their pads on ``pix_clk``. A deserializer takes its
trigger asynchronously, so only the pulse width counts. The width is
``TRIGGER_WIDTH`` pixel clocks, 64 at reset, and the output buffer and the
board may stretch or shorten it by the distortion below.

.. io-budget: assumed_trigger

The figures below are assumed. They stand for the trigger input of a camera deserializer and its board trace.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - shortest trigger pulse the deserializer takes
     - 100.0 ns
   * - pulse-width distortion of pad and board
     - 1.0 ns

.. io-budget: end

.. io-budget: trigger

.. list-table::
   :header-rows: 1

   * - Check
     - Terms
     - Arithmetic (ns)
     - Margin (ns)
     - Result
   * - pulse width
     - 64 T - distortion - minimum
     - 861.95 - 1.00 - 100.00
     - 760.95
     - closes

The shortest ``TRIGGER_WIDTH`` that closes is 8 pixel clocks.

.. io-budget: end

SPI port
--------

The SPI pins are not registered in the pads. SCK, CS# and MOSI pass through
two-flop synchronizers in ``reg_clk`` (25 MHz, 40 ns), and MISO comes from a
``reg_clk`` flop through the fabric. The master's rules are in the interface
description, section "SPI register port": SCK high and low for at least three
``reg_clk`` cycles each, and CS# at least three cycles ahead of the first SCK
rising edge and behind the last falling edge. The budget checks those rules
against the cycle counts of ``spi_slave`` and the routed delays.

Counted from the ``reg_clk`` edge t1 at which the first synchronizer flop
takes a new SCK level, the slave works as follows:

* the edge is detected in the cycle after t1 + 1, with MOSI as it was taken
  at t1, because both pins pass through the same two stages
* a shift changes MISO at t1 + 2 cycles
* the first bit of a read data word is loaded at t1 + 3 cycles, one cycle
  after the register read
* MISO is released at t1 + 2 cycles of a rising CS#.

The edge t1 falls between the SCK edge at the pin plus its route minus the
flop's window, and one cycle later plus its route and window. The flop's
window is its larger database figure, taken on both sides. The master is
assumed to change MOSI and CS# within 10 ns of its own SCK falling edge.

* MOSI setup = low time - skew + SCK min - MOSI max - 2 windows
* MOSI hold = high time - 1 cycle - skew + MOSI min - SCK max - 2 windows
* CS# lead = 3 cycles - 2 cycles - skew + SCK min - CS# max - 2 windows
* CS# lag = 6 cycles - 2 cycles - skew + CS# min - SCK max - 2 windows
* MISO setup at the master = SCK period - 4 cycles - SCK max - window -
  MISO max - 2 traces - master setup
* MISO hold at the master = 2 cycles + SCK min - window + MISO min +
  2 traces - master hold

The CS# lead needs the start of a transfer to be seen one cycle before the
first SCK edge, and the CS# lag needs the last edge to be seen one cycle before
CS# high, which is stricter than the slave needs. The MISO setup check takes
the first bit of a read data word, which comes one cycle later than any other
bit.

.. io-budget: assumed_spi

The figures below are assumed. They stand for a microcontroller SPI master in mode 0 at no more than reg_clk/6, and for the board between it and the FPGA.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - master, MOSI and CS# change against its own SCK edges
     - 10.0 ns
   * - board skew, SCK against MOSI and CS#
     - 1.0 ns
   * - master setup on MISO
     - 10.0 ns
   * - master hold on MISO
     - 5.0 ns
   * - board trace, each way
     - 1.0 ns

.. io-budget: end

.. io-budget: spi

.. list-table::
   :header-rows: 1

   * - Check
     - Terms
     - Arithmetic (ns)
     - Margin (ns)
     - Result
   * - MOSI setup
     - low time - skew + SCK min - MOSI max - 2 window
     - 120.00 - 11.00 + 3.14 - 1.97 - 0.46
     - 109.71
     - closes
   * - MOSI hold
     - high time - cycle - skew + MOSI min - SCK max - 2 window
     - 120.00 - 40.00 - 11.00 + 1.79 - 3.40 - 0.46
     - 66.92
     - closes
   * - CS# falling to first SCK
     - CS# lead - 2 cycles - skew + SCK min - CS# max - 2 window
     - 120.00 - 80.00 - 11.00 + 3.14 - 3.12 - 0.46
     - 28.56
     - closes
   * - last SCK to CS# rising
     - CS# lag - 2 cycles - skew + CS# min - SCK max - 2 window
     - 240.00 - 80.00 - 11.00 + 2.88 - 3.40 - 0.46
     - 148.02
     - closes
   * - MISO setup at the master
     - SCK period - 4 cycles - SCK max - window - MISO max - 2 traces - master setup
     - 240.00 - 160.00 - 3.40 - 0.23 - 6.54 - 2.00 - 10.00
     - 57.83
     - closes
   * - MISO hold at the master
     - 2 cycles + SCK min - window + MISO min + 2 traces - master hold
     - 80.00 + 3.14 - 0.23 + 5.58 + 2.00 - 5.00
     - 85.49
     - closes

.. list-table::
   :header-rows: 1

   * - Routed path
     - Delay (ns)
   * - SCK pin to its synchronizer
     - 3.14 to 3.40
   * - MOSI pin to its synchronizer
     - 1.79 to 1.97
   * - CS# pin to its synchronizer
     - 2.88 to 3.12
   * - setup or hold window of a synchronizer flop
     - 0.23
   * - MISO flop clock to pin
     - 5.58 to 6.54
   * - MISO released after CS# rises at the pin, at most
     - 129.4

.. io-budget: end

Every SPI check closes, the tightest being the CS# lead at about 28 ns. The
MISO flop to pin figure uses the database figure of the 3.3 V buffer, which
does not model the slow slew rate that the pin constraints set on MISO. With
tens of nanoseconds of margin that does not matter.

Note that MISO is released up to about 129 ns after CS# rises, while the
interface description allows CS# to be high for only 120 ns between
transfers. With one slave on the bus this is harmless. A master that shares
MISO with another slave must keep CS# of this port high for at least 130 ns
before it selects the other one, or the two drivers overlap for a few
nanoseconds.

What was run and what was not
-----------------------------

The tables come from ``make io-budget`` on the run named at the top of
this document, pnr-p11 seed 1: the routed committed seed of the netlist of
13f7fd0 (the partner test), placed and routed from the working tree of that
commit before it was made. ``make pad-timing`` in the release fails when
these tables no longer match the release run. In ``make release`` at
46fb36b (release 2.1, ``runs/release_2.1.md``) it compared them with that
run's committed seed, "13f7fd0 seed 1", and passed with 39 checks and none
failing. The tables before came from run pnr-83ad844-s1 of release 2.0.

The primary clock network, the slew rate and the output load are not in
nextpnr's model and are covered only by the assumed figures above. Every
figure of the parts around the FPGA and of the board is assumed, because no
part and no board is chosen. Nothing in this document was measured on
hardware.
