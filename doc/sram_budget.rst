SRAM interface timing budget
============================

Each SRAM is a pipelined NoBL part (2M x 36) on a forwarded clock. The
address, control and write data leave the FPGA from output pad flops on
``sram_clk``. The SRAM clock pin is driven through an ODDRX1F from
``sram_clk_ph``, a PLL copy of ``sram_clk`` shifted by 180 degrees, and the
read data is caught in input pad flops on ``sram_clk_ph``. ADV/LD# is low for
every access, and OE#, BW#, ZZ and MODE are strapped on the board.

Cycle timeline
--------------

Cycle c is the ``sram_clk`` cycle in which ``sram_ctrl`` sees a request. The
SRAM edge that samples the address falls in the middle of cycle c+2, because
the request passes the controller's register and the pad flop and the SRAM
clock runs half a period behind.

====== ================================================================
Cycle  Event
====== ================================================================
c      ``req_valid``, ``req_write``, ``req_addr``, ``req_wdata``
c+1    ``pad_addr``, ``pad_ce_n``, ``pad_we_n`` from the controller
c+2    address on the pins, sampled by the SRAM at mid-cycle (edge K)
c+3    ``pad_dq_o`` and ``pad_dq_oe`` from the controller (write)
c+4    write data on the pins, sampled at K+2. Read data, driven from
       K+1 plus the clock-to-output time, is caught at K+2 in the input
       pad flop and taken into ``sram_clk`` at the end of the cycle
c+5    parity check
c+6    ``rsp_valid``, ``rsp_data``, ``rsp_perr``
====== ================================================================

So the read latency is 6 cycles (``READ_LATENCY``), and the write data
follows the address by two cycles at the controller, as the SRAM takes it on
its second edge after the address.

Assumed figures
---------------

None of these figures is measured. The SRAM figures are typical data-sheet
values for a 2M x 36 pipelined NoBL part at this speed. The FPGA pad figures
are placeholders that must be replaced by the routed pad delays from
nextpnr's report of the full design.

=================================== ======== ==============
Figure                              Value    Source
=================================== ======== ==============
Period ``T``                        8.0 ns   125 MHz
SRAM clock to output ``tCO``        3.0 ns   assumed
SRAM setup ``tS``                   1.4 ns   assumed
SRAM hold ``tH``                    0.4 ns   assumed
SRAM output hold ``tDOH``           1.5 ns   assumed
SRAM output turn-off ``tCHZ``       3.0 ns   assumed, as tCO
Board trace, each way ``tb``        0.5 ns   assumed
FPGA output, flop or ODDR to pin    2.0 ns   assumed
FPGA input, pin to pad flop         1.0 ns   assumed
FPGA pad flop setup                 0.3 ns   assumed
Uncertainty ``U``                   0.5 ns   PLL jitter, phase error, pad skew
=================================== ======== ==============

The clock pin and the address pins are both driven from pad registers on the
global clock network, so their output delays are taken as equal and cancel
in the write budget.

Write and address budget
------------------------

With the SRAM edge a fraction ``p`` of a period after the launch edge, the
SRAM sees data launched on an edge after ``p * T`` and the next change after
``(1 - p) * T``:

* setup slack ``= p*T - tS - U``
* hold slack ``= (1 - p)*T - tH - U``

At 0 degrees the SRAM edge coincides with the launch, so the SRAM samples
the previous cycle's value and the new one changes right at its edge.

======= ============= ============ ===============================
Phase   Setup slack   Hold slack   Result
======= ============= ============ ===============================
0       6.1 ns        -0.9 ns      fails hold
90      0.1 ns        5.1 ns       no margin for pad skew
180     2.1 ns        3.1 ns       closes
======= ============= ============ ===============================

At 90 degrees the 0.1 ns is less than the spread we expect between the
assumed and the routed pad delays, so we do not count it as closed.

Read budget
-----------

The input flops run on the same clock that drives the SRAM, so the read path
does not depend on the phase. Data launched at edge K+1 must reach the input
flop before the internal copy of edge K+2, which is ahead of the SRAM pin by
the clock's output delay and trace:

* setup slack ``= T - 2.0 - 2*tb - tCO - 1.0 - 0.3 - U = 0.2 ns``
* hold slack ``= tDOH + 2.0 + 2*tb + 1.0 - U = 5.0 ns``

The flop output then crosses from ``sram_clk_ph`` to ``sram_clk`` in half a
period (4.0 ns), which is an ordinary path inside the FPGA.

The read setup is the tightest figure of the interface. If the routed pad
delays leave it negative, the input flops can move to ``sram_clk``, half a
period later, which gives a setup slack of 4.2 ns and a hold slack of 1.0 ns
on the same figures.

Bus turnaround
--------------

The FPGA drives DQ for the whole cycle of its pad flop, from half a period
before the SRAM edge that takes the write data to half a period after it.
The SRAM starts to drive read data after the next edge plus its output hold.

* A read right after a write would overlap the FPGA's drive by up to
  ``T/2 + 2.0 - tDOH``, so at least one idle cycle must separate a write from
  a following read on the same SRAM.
* A write right after a read is safe. The SRAM releases the bus ``tCHZ``
  after its edge, and the FPGA starts to drive ``T/2`` after that edge, which
  leaves 1.0 ns.

``sram_ctrl`` accepts any mix, so the gap is kept by ``pingpong``. A bank
only turns from writes to reads at a swap, and the swap waits three idle
cycles after the last camera word. The testbench's SRAM model reports any
overlap of the two drivers as a contention error.

What was not run
----------------

The budget uses assumed FPGA pad delays. It has not been checked against a
routed report of the full design, because the top level with its pads is not
yet placed and routed.
