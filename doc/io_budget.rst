Interface timing budgets
========================

Every camera input, video output and trigger is registered in its pad, so
its timing at the pins depends only on the pad cells and the global clock
that reaches them. This document budgets the camera inputs, the video
outputs, the triggers and the SPI port. The SRAM interface has its own
budget (doc/sram_budget.rst).

FPGA figures
------------

The FPGA figures below come from ``make pad-timing``. It places and routes
the pad logic of ``svm_top`` alone (its pad modules, both PLL settings and
the committed pin file) and runs ``scripts/crossings.py --pads`` on the
result. The script adds nextpnr's routed delay of the clock to each pad
register and the speed-8 figures of the Trellis timing database for the pad
buffer and the pad register. It writes one line per pad register to
``build/signoff/pads/pads.txt``. The same option on a routed run of the
whole design gives the same table for every pad, and the figures should be
taken from there once the whole design routes. We expect them to agree,
because the pad path and the global clock network do not depend on where the
logic is placed.

================ =========== ================= ============ ===================
Port             Clock       Pad register      Clock delay  Pin timing
================ =========== ================= ============ ===================
``cam_d``,       cam_pclk    input register    1.49 ns      setup 0.07 ns,
syncs                        (IFS1P3DX)                     hold 0.60 ns
``vid_r/g/b``,   pix_clk     output register   0.15 ns      clock to pad
``vid_de``,                  (OFS1P3DX)                     2.99 to 3.36 ns
syncs
``vid_clk``      pix_clk     DDR output        0.15 ns      clock to pad
                             (ODDRX1F)                      2.71 to 3.09 ns
``cam_trigger``  pix_clk     output register   0.15 ns      clock to pad
                             (OFS1P3DX)                     2.90 ns
================ =========== ================= ============ ===================

The clock delay of a camera includes its 1.8 V input buffer (1.24 ns).
The pixel clock comes from the PLL, and nextpnr counts only the global
network after it. Setup and hold are the requirements at the FPGA pin,
relative to the clock edge at the pin. The spread of a clock-to-pad figure
is the spread of the 3.3 V output buffer in the database.

Camera inputs
-------------

Each camera drives its data, HSYNC and VSYNC on its own pixel clock, at most
40 MHz (25 ns). The deserializer figures are assumed, because no part is
chosen yet.

================================== ======== ========
Figure                             Value    Source
================================== ======== ========
Data valid before PCLK rises       6.0 ns   assumed
Data valid after PCLK rises        6.0 ns   assumed
Board skew, PCLK against data      0.3 ns   assumed
FPGA setup at the pin              0.07 ns  pad timing
FPGA hold at the pin               0.60 ns  pad timing
================================== ======== ========

The setup margin is 6.0 - 0.3 - 0.07 = 5.6 ns and the hold margin
6.0 - 0.3 - 0.60 = 5.1 ns. The FPGA needs a window of 0.67 ns around the
clock edge, so any deserializer that guarantees more than about 1.3 ns on
each side, with the same board skew, is enough. The clock insertion delay
acts against hold, which is why the hold requirement is the larger one.

Video outputs
-------------

The pads launch R, G, B, DE, HSYNC and VSYNC on the rising edge of
``pix_clk`` (74.25 MHz, 13.47 ns). ``vid_clk`` is forwarded inverted through
an ODDRX1F, so it rises at the pin half a period later. With the earliest
clock against the latest data and the other way round:

* clock rises at the pin 6.73 + 2.71 = 9.44 ns to 6.73 + 3.09 = 9.82 ns
  after the launch edge
* data changes at 2.99 to 3.36 ns, and next at 16.46 to 16.83 ns
* setup at the transmitter ``9.44 - 3.36 - 0.3 = 5.78 ns``
* hold at the transmitter ``16.46 - 9.82 - 0.3 = 6.34 ns``

================================== ======== ===========
Figure                             Value    Source
================================== ======== ===========
Transmitter setup                  1.0 ns   assumed
Transmitter hold                   0.8 ns   assumed
Board skew, clock against data     0.3 ns   assumed
Setup margin                       4.78 ns
Hold margin                        5.54 ns
================================== ======== ===========

Both margins are near half a period, as expected for a clock forwarded at
180 degrees, so the budget holds for a transmitter that samples on either
clock edge as long as its polarity is set to match.

Camera triggers
---------------

The triggers leave the pads on ``pix_clk`` (2.90 ns clock to pad, 1.8 V).
A camera takes its trigger asynchronously, so only the pulse width counts.
The width is ``TRIGGER_WIDTH`` pixel clocks, 862 ns at the reset value of
64, against an assumed minimum trigger pulse of 100 ns at the deserializer.
Widths below 8 pixel clocks are not budgeted.

SPI port
--------

The SPI pins are not registered in the pads. SCK, CS# and MOSI pass through
two-flop synchronizers in ``reg_clk`` (25 MHz, 40 ns), and MISO comes from a
``reg_clk`` flop through the fabric. The rules for the master are in the pin
plan (doc/pins.rst). The fabric routes from the pins to the synchronizers and
from the MISO flop to its pin depend on placement and are assumed below,
because the whole design has not yet been routed.

================================== ======== ========
Figure                             Value    Source
================================== ======== ========
SCK period, minimum                240 ns   pin plan
Fabric route, pin to synchronizer  5.0 ns   assumed
Fabric route, MISO flop to pad     5.0 ns   assumed
MISO output buffer (3.3 V)         2.2 ns   database
Master output skew, SCK to MOSI    10 ns    assumed
Master setup on MISO               10 ns    assumed
Board delay, each way              1.0 ns   assumed
================================== ======== ========

MOSI input. The master changes MOSI on the falling edge of SCK, half a
period (at least 120 ns) before the rising edge on which the bank takes it.
Both pins are sampled by the same ``reg_clk`` edges, so the bank can see the
two edges up to one ``reg_clk`` cycle apart. The margin is
``120 - 40 - 10 - 5.0 = 65 ns``.

MISO output. The bank changes MISO three to four ``reg_clk`` cycles after it
sees SCK rise, which is at most 160 ns after the edge, and the master samples
it on the next rising edge, 240 ns after that edge. Adding the fabric route,
the output buffer and the board gives
``240 - 160 - 5.0 - 2.2 - 1.0 - 1.0 - 10 = 60.8 ns`` of setup margin. MISO
never changes before 120 ns after a rising edge, so hold at the master is
not a concern.

What was not run
----------------

The pad figures come from the pad logic alone and not from a routed run of
the whole design, which does not yet meet its clocks. No figure of this
document was measured on a board.
