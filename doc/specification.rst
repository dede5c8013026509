Surround-view processor specification
======================================

The processor renders a 1920x1080 RGB composite at 30 frames/s from four
triggered fisheye cameras on an LFE5U-85F (speed grade 8, CABGA554). The left
half of the picture is a bird's-eye view of the ground around the machine, the
right half a perspective view that the operator steers. The cameras write
their frames into one of two external SRAMs while the other is read, and the
two swap at every display frame. Four warp lanes each render a fixed
480-column stripe of the output by projecting every pixel's viewing ray into
the cameras that see it and blending their samples. Every output pixel is
computed from the current calibration and view, so a change takes effect on
the next frame. The display timing is the master. It triggers the cameras,
starts the bank swap and paces the lanes. Ports and registers are specified
in the interface description.

Clocks and domains
------------------

=============== ============ ===============================================
Domain          Frequency    Source
=============== ============ ===============================================
``cam_pclk[c]`` up to 40 MHz camera c pixel clock on PCLKT6_0, PCLKT6_1,
                             PCLKT7_0, PCLKT7_1
``sram_clk``    125 MHz      PLL from ``clk25``
``warp_clk``    90 MHz       PLL from ``clk25``
``pix_clk``     74.25 MHz    PLL from ``clk27``
``reg_clk``     25 MHz       ``clk25`` on a global clock buffer
=============== ============ ===============================================

These are the eight domains, four camera clocks and four internal clocks.
The SRAM PLL also gives ``sram_clk_ph``, a copy of ``sram_clk`` 180 degrees
behind it, which clocks only the ODDRX1F cells of the two forwarded SRAM
clocks and holds no logic. The PLL settings and the resets are in the section
"Clock and reset plan".

Data formats
------------

SRAM word
~~~~~~~~~

A camera frame is stored as two pixels per 36-bit SRAM word. One even parity
bit covers each byte, so the number of ones in a byte and its parity bit is
even.

======= ===================================================
Bits    Content
======= ===================================================
35      parity of bits 31:24
34      parity of bits 23:16
33      parity of bits 15:8
32      parity of bits 7:0
31:24   Y of the even pixel (Y0)
23:16   U (Cb) of the pair
15:8    Y of the odd pixel (Y1)
7:0     V (Cr) of the pair
======= ===================================================

Camera c of a bank occupies words ``c * 2**19 + line * 640 + word``, where
``word`` is the pixel column divided by two. The row stride stays 640 words
when the camera size registers set shorter frames.

Camera bus
~~~~~~~~~~

Each camera drives a 16-bit bus sampled on the rising edge of its pixel clock.
``cam_d[15:8]`` carries Y and ``cam_d[7:0]`` carries the chroma sample, U on
even pixels and V on odd pixels of a line. ``cam_hsync`` is high while a
line's pixels are valid (a line-valid signal). Each high period is one line,
so a camera stalls only between lines, and the horizontal blanking it leaves
there may vary from line to line.
``cam_vsync`` is a high pulse before the first line of a frame. A camera
starts one frame on each active edge of its ``cam_trigger`` output.

Capture FIFO word
~~~~~~~~~~~~~~~~~

Each capture unit sends 36-bit words through its 512-word asynchronous FIFO
to ``sram_clk``.

=========== ========================= ===========================================
Bits 35:34  Kind                      Bits 31:0
=========== ========================= ===========================================
00          pixel pair                SRAM data word without parity (Y0 U Y1 V)
01          line start                bits 9:0 line index within the frame
10          frame start               zero; sent for a triggered frame only
11          frame end                 zero; sent after the last line of a frame
=========== ========================= ===========================================

Bits 33:32 are zero.

Geometry
--------

World coordinates are in metres, x to the east, y to the north and z up. The
ground is the plane z = 0 and the machine stands at the origin facing +y.

Angles are 16-bit unsigned registers in which 65,536 is one full turn. A
camera or view with yaw ``psi``, pitch ``theta`` and roll ``phi`` has these
axes (forward is the optical axis, right and down span the image):

* ``f0 = (-sin psi * cos theta, cos psi * cos theta, -sin theta)``
* ``r0 = (cos psi, sin psi, 0)``
* ``d0 = f0 x r0``
* ``right = cos phi * r0 + sin phi * d0``
* ``down = -sin phi * r0 + cos phi * d0``

So yaw 0 looks north, positive yaw turns left (counterclockwise seen from
above) and positive pitch looks down. The camera coordinates of a world point
P for a camera at T are ``X = right . (P - T)``, ``Y = down . (P - T)``,
``Z = f0 . (P - T)``.

Camera model
~~~~~~~~~~~~

The radial distortion model follows the reference theses (dense stereovision
thesis, section 2.6.3; Panoptic camera thesis, section 4.2.4): with
``xn = X/Z``, ``yn = Y/Z`` and ``r2 = xn**2 + yn**2``, the sample is used only
if ``Z > 0`` and ``r2 <= r2max``, and then

* ``p = 1 + k1*r2 + k2*r2**2 + k3*r2**3``
* ``u = fx * xn * p + cx``, ``v = fy * yn * p + cy``

``u`` is the column and ``v`` the line of the camera's Y samples, with pixel
(i, j) centred on (u, v) = (i, j). A sample is inside the image if
``0 <= u < W - 2`` and ``0 <= v < H - 1`` for a camera of W by H pixels, so
all four bilinear taps and both chroma words exist.

The weight of a camera at a pixel is ``1 / max(sqrt(r2), 1/16)``, the inverse
of its distance from the principal point in the normalized image plane, with
a floor (Panoptic camera thesis, section 4.2.5). The pixel is the weighted
mean of all contributing cameras, where a camera contributes if its sample is
inside its cone and its image.

Output views
~~~~~~~~~~~~

``L`` is the lane width (register ``LANE_WIDTH``, 480 at full size) and ``V``
the active line count (``V_ACTIVE``, 1080). Global output column ``xg`` runs
from 0 to 4L-1 and line ``y`` from 0 to V-1. Lane k renders columns kL to
kL+L-1. Columns below 2L show the bird's-eye view, the others the perspective
view.

Bird's-eye view. With scale S (metres per pixel), centre (bx, by) and
rotation rho, pixel (xg, y) shows the ground point

* ``a = (xg + 0.5 - L) * S``, ``b = (V/2 - y - 0.5) * S``
* ``gx = bx + a*cos rho - b*sin rho``, ``gy = by + a*sin rho + b*cos rho``

Perspective view. An eye at E with yaw, pitch (roll 0) and focal length F in
pixels casts through pixel (xg, y) the ray
``d = F*f0 + (xg + 0.5 - 3L)*right + (y + 0.5 - V/2)*down``. The ray ends on
the ground or on the backdrop, a vertical plane at distance D ahead of the
eye, with horizontal normal ``n = (-sin psi, cos psi, 0)``. The selector
``s = D*(-d.z) - E.z*(d.n)`` chooses the ground for ``s >= 0`` and the
backdrop otherwise. The ray's end point is
``P = E + (E.z / -d.z) * d`` on the ground and ``P = E + (D / d.n) * d`` on
the backdrop.

Per-pixel arithmetic
--------------------

Integer operations below are exact on unbounded integers unless a width is
given. ``>>`` on a signed value is an arithmetic shift (floor), ``/`` on
integers is a floor division of non-negative values, and ``isqrt`` is the
floor of the square root.

Ray stepping (``ray_gen``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each camera c and plane q (0 ground, 1 backdrop), ``frame_setup`` gives a
lane the triplets ``A[c][q]``, ``B[c][q]`` and ``C[c][q]`` of signed 48-bit
values with 32 fraction bits, and the selector constants ``As``, ``Bs``,
``Cs`` of the same format. At lane column xl and line y:

* ``Q[c][q] = C + xl*A + y*B`` (X, Y and Z each, modulo ``2**48``)
* ``S = Cs + xl*As + y*Bs`` (modulo ``2**48``), plane ``q = 0`` if S >= 0,
  else 1

Because the sums are exact, any order of incremental stepping gives the same
values as this closed form.

A lane renders strips of 8 lines. Within a strip it walks the columns from 0
to L-1, and within a column the 8 lines from top to bottom.

Pre-select. Camera c is passed for the pixel if it is enabled in the frame
and, with ``Xh = X >> 24``, ``Yh = Y >> 24``, ``Zh = Z >> 24`` and
``lim = ((Zh + 1) * M[c]) >> 3`` where ``M[c]`` is the camera's 6-bit slope:

* ``Z >= 2**24``, ``|Xh| <= lim + 1`` and ``|Yh| <= lim + 1``

``frame_setup`` sets ``M[c]`` to one more than the smallest integer M with
``64 * M * M >= R2MAX[c]``, so that the pre-select contains the cone of the
exact test below.

``ray_gen`` issues one sample for each passing camera of a pixel, in camera
order, flagged first and last of the pixel. A pixel where no camera passes
issues one sample flagged ``none``.

Projection (``project``)
~~~~~~~~~~~~~~~~~~~~~~~~

For a sample with camera coordinates X, Y, Z (Z >= 2**24):

#. ``e`` is the index of the most significant one of Z, ``sh = e - 17``;
   ``Zm = Z >> sh``, ``Xm = X >> sh``, ``Ym = Y >> sh`` (a left shift when sh
   is negative). Xm and Ym saturate to ``[-2**21, 2**21 - 1]``.
#. ``R = (2**35 - 1) / Zm`` (18 bits).
#. ``xn = (Xm * R) >> 18``, ``yn = (Ym * R) >> 18`` (17 fraction bits).
#. ``xs = xn >> 3``, ``ys = yn >> 3``; ``r2q = (xs*xs + ys*ys) >> 13``
   (15 fraction bits).
#. ``in_cone = r2q <= (R2MAX << 3)``.
#. ``r2h = min(r2q >> 2, 2**18 - 1)`` (13 fraction bits).
#. ``h2 = ((K3 * r2h) >> 11) + (K2 << 4)``;
   ``h1 = ((h2 * r2h) >> 13) + (K1 << 6)`` (both 20 fraction bits);
   ``p = ((((h1 * r2h) >> 13) + 8) >> 4) + 2**16``, then p saturates to
   ``[0, 2**18 - 1]`` (16 fraction bits).
#. ``xd = (xn * p) >> 16``, ``yd = (yn * p) >> 16``.
#. ``u = ((FX * xd) >> 15) + (CX << 2)``,
   ``v = ((FY * yd) >> 15) + (CY << 2)`` (6 fraction bits).
#. ``in_image = 0 <= u < (W - 2) << 6`` and ``0 <= v < (H - 1) << 6``, with
   W and H the camera size registers.
#. ``rq = isqrt(r2q << 15)``; ``w = 2**26 / max(rq, 2048)`` (16 bits).

The sample is ``in_range`` if ``in_cone`` and ``in_image``. It carries the
integer parts ``ui = u >> 6``, ``vi = v >> 6`` and the fractions
``fx = u & 63``, ``fy = v & 63``.

Tile access
~~~~~~~~~~~

An in-range sample of a valid camera reads four SRAM words of its camera:
word column ``wc = ui >> 1`` and ``wc + 1`` of lines ``vi`` and ``vi + 1``,
called d00, d01, d10 and d11 (first index line, second column). The lane's
tile cache fetches them in tiles of 2 words by 4 lines (section "Tile cache
and fill protocol").

Blend (``blend``)
~~~~~~~~~~~~~~~~~

``bil(a, b, c, d, fx, fy)`` is ``top * 64 + (bot - top) * fy`` with
``top = a*64 + (b - a)*fx`` and ``bot = c*64 + (d - c)*fx``, then shifted
right by 4 (8 fraction bits).

* Y: if ``ui`` is even the taps are d00.Y0, d00.Y1, d10.Y0, d10.Y1;
  if odd, d00.Y1, d01.Y0, d10.Y1, d11.Y0; with fractions fx and fy.
* U and V: taps from d00, d01, d10, d11, with the chroma fraction
  ``fc = (u & 127) >> 1`` and fy.

Per pixel, over the in-range samples:

#. The heaviest sample is the first one with the largest w (all 16 bits).
#. No in-range sample: the pixel takes the uncovered colour.
#. Heaviest sample of a camera that is invalid in this frame: the pixel takes
   the hatch, the hatch colour where ``((xg + y) & 16) != 0`` and black
   elsewhere.
#. Otherwise, over the in-range samples of valid cameras and with the
   blend weight ``wb = w >> 4`` (12 bits) and the blend values
   ``Yb = bil >> 4`` (4 fraction bits, likewise Ub and Vb), ``W = sum(wb)``,
   ``SY = sum(wb * Yb)`` and likewise SU and SV; ``Yn = (SY / W) << 4``,
   ``Un = (SU / W) << 4``, ``Vn = (SV / W) << 4`` (8 fraction bits, the low
   four zero).

Colour conversion uses full-range BT.601 with 12-bit coefficients. With
``du = Un - 32768`` and ``dv = Vn - 32768``:

* ``R = Yn + ((5743 * dv) >> 12)``
* ``G = Yn - ((1410 * du + 2925 * dv) >> 12)``
* ``B = Yn + ((7258 * du) >> 12)``
* each channel is ``clamp((C + 128) >> 8, 0, 255)``

Outline overlay
~~~~~~~~~~~~~~~

``frame_setup`` maps the outline polygon into both views and gives
``video_out`` up to 8 edges per view, each with an enable bit, first and last
line ``ys <= ye``, start column ``x0`` and slope ``dx`` (signed, 16
fraction bits, in global columns). On line y in ``[ys, ye]`` the edge is at
``xc = x0 + (y - ys) * dx`` and covers the columns from
``(min(xc, xc + dx) >> 16) - 1`` to ``(max(xc, xc + dx) >> 16) + 1``, limited
to its own view's half. Covered pixels take the outline colour.

Frame timing and latency
------------------------

The display is the master. ``video_out`` counts a 2200 x 1125 frame at
74.25 MHz, so a line takes 29.63 us and a frame 33.33 ms (30.00 Hz). Lines 0
to 1079 are active. At line ``V_TOTAL - EVENT_LEAD`` (1109 by default, 16
lines or 474 us before line 0) it sends the frame event. The order of work
that follows is fixed:

#. ``pingpong`` takes the event, drains the words that each capture FIFO
   held at that moment (at most 4 x 512 words, 16.4 us at 125 MHz), swaps
   the banks and latches which cameras wrote a complete frame into the new
   read bank.
#. ``regbank`` takes the event, copies the shadow page into the active page
   if a flip is pending (256 reg_clk cycles, 10.2 us) and sends ``go``.
#. ``frame_setup`` computes the frame's constants from the active page and
   loads the lanes and ``video_out``'s overlay.
#. When both ``go`` and ``swap_done`` of the same frame have arrived, the
   lanes start strip 0. Each lane invalidates its tile cache and steps its
   epoch.
#. The display shows strip s (lines 8s to 8s+7) at line 8s.

Each camera gets one trigger pulse per display frame at ``TRIGGER_LINE[c]``.
The line is chosen so that the camera's first pixel arrives after the swap
and its last pixel before the next event. A camera that needs 10 ms from
trigger to first pixel is triggered about 338 lines before the event. The
trigger names no bank, because ``pingpong`` alone decides where a frame is
written.

Latency. The worst case is a camera pixel that arrives just after a swap. It
is written during the rest of that display frame, becomes readable at the
next swap, and is last used when the display shows line 1079 of the frame
after. That is one frame less the drain time, plus the 16-line lead, plus
1,080 lines:

* 1125 + 16 + 1080 = 2,221 lines, 2,221 x 29.63 us = 65.8 ms
* limit two camera frame periods, 2 x 33.33 ms = 66.7 ms = 2,250 lines

The margin is 29 lines, so ``EVENT_LEAD`` must stay at or below 44 lines.

Lane time. A strip lasts 8 x 2200 / 74.25 MHz = 237.0 us, which is 21,333
warp cycles and 29,630 SRAM cycles. A lane may render strip s while the
display shows strip s-2 or later, because the ring holds three strips. Strip
0 must be complete when the display reaches line 0, so frame setup and strip
0 share the 16-line lead (42,667 warp cycles).

That sets a lower bound on ``EVENT_LEAD`` as well. We take the latest start
and the longest strip 0 that the supported range allows (section "Supported
view range"):

=============================================== ========== =========
Step                                            Lanes 2, 3 Lanes 0, 1
=============================================== ========== =========
event and ``go`` through their handshakes       0.4 us     0.4 us
flip copy of the shadow page (256 ``reg_clk``)  10.2 us    10.2 us
``frame_setup``, table, seek and front to C2    76.1 us    72.0 us
(4,557 + 536 or 263 + 43 lane cycles)
strip 0 at the range's limit (16,000 cycles)    237.0 us   237.0 us
tail and ``done`` message (27 cycles, 0.2 us)   0.6 us     0.6 us
total                                           324.3 us   320.2 us
=============================================== ========== =========

At 29.63 us a line that is 10.95 lines in lanes 2 and 3 (324.35 us before
rounding, against 11 x 29.63 = 325.93 us), so ``EVENT_LEAD`` must be at
least 11 lines for a view inside the range to show strip 0, with 1.6 us to
spare. The frame-setup term includes the brightness update, which
lengthened the program by 486 slots (7.2 us at 67.5 MHz) of the 8.8 us that
release 2.1 had to spare. The program may therefore grow by no more than
another 105 slots before the bound has to be derived again. The bound holds only because the strip 0 term already
counts every wait for the other lanes before line 0, and those include
their strip 1 tiles, since strips 0 and 1 are both urgent until line 8. A
flip is pending only when the shadow page was written, but the race model
charges the copy on every frame. A shorter lead is accepted by the hardware,
and strip 0 of a heavy view then shows fill. For example, ``side_lead`` puts
lane 2 at 15,794 cycles on strip 0. It is in time by 5.2 us at a lead of 11
lines and late at 10 (``side_lead_short``, outside the range by its lead
alone), in the range checks of ``make model-test`` at 6af0be7.

Resets
------

Every domain has a power-up reset ``por_n`` (board reset pin, and the PLL
lock for a PLL clock) and its own reset ``rst_n``, which is ``por_n`` or a reset of that domain
alone (``SOFT_RESET``, or a lost pixel clock for a capture unit). Resets are
asserted asynchronously and released on the domain's own clock. No port
accepts a transfer while the logic behind it is in reset: a crossing FIFO
reads full and empty on both sides, a handshake source reads busy.

================ ==============================================================
Domain reset     Effect
================ ==============================================================
``cam_pclk[c]``  Capture c drops its frame in progress and its arm. Its FIFO
                 is cleared on both sides without disturbing ``pingpong``. The
                 camera frame in progress is incomplete, so camera c shows the
                 hatch for one frame and rejoins at its next triggered frame.
``sram_clk``     ``pingpong`` voids the frame in progress and both banks'
                 complete flags but keeps its write bank, every capture FIFO
                 and lane FIFO is cleared,
                 and fills in flight are lost. The lanes' epochs step, so old
                 fills are dropped. One or two frames show the hatch, never
                 old data. A reset that meets the frame event drops it, so
                 the frame of that event shows the fill colour in every strip
                 and counts as underflow.
``warp_clk``     ``frame_setup`` and the lanes stop, the lane FIFOs clear. The
                 display shows the fill colour where strips are missing until
                 the next frame event restarts the lanes. The matching gains
                 return to one and the pair table is cleared (section
                 "Brightness matching").
``pix_clk``      The display timing restarts in vertical blanking, so the
                 next frame event comes before the next picture. The ring is
                 treated as empty and the overlay is cleared until the next
                 frame's overlay arrives. Camera frames that straddle the
                 shifted event are incomplete. A camera still sending such a
                 frame at its next trigger misses that trigger too, so a
                 camera can show the hatch for two frames (seen in
                 ``make tb-full``, where the plan expected one).
``reg_clk``      The SPI slave, the status and sticky bits, the frame and
                 underflow counters and a pending flip are cleared. The
                 parity count copies are kept, and a frame event that
                 arrives during the reset is still taken. The configuration (``CONTROL.RUN``,
                 ``IRQ_ENABLE``, ``MATCH_CONTROL`` and the setup registers) is cleared by
                 ``por_n`` only, and no reset clears the pages or the
                 matching status, so the picture keeps running.
================ ==============================================================

A toggle that sends an event across a crossing is cleared only by
``por_n``, so a reset of the sending domain alone never makes an edge. A
receiver loads its last-seen flop from the synchronized level when its reset
releases, so a reset of the receiving domain never makes one either.

Clock and reset plan
--------------------

Three EHXPLLL make the internal clocks (``rtl/top_pll.sv``, settings in
``svm_top``). Each takes its feedback from CLKOP.

============ ========= ======== ========= ========= ======= ==================
PLL          Reference CLKI_DIV CLKFB_DIV CLKOP_DIV VCO     Outputs
============ ========= ======== ========= ========= ======= ==================
``sram_pll`` ``clk25`` 1        5         5         625 MHz ``sram_clk``,
                                                            ``sram_clk_ph``
``warp_pll`` ``clk25`` 5        18        7         630 MHz ``warp_clk``
``pix_pll``  ``clk27`` 4        11        8         594 MHz ``pix_clk``
============ ========= ======== ========= ========= ======= ==================

``sram_clk_ph`` is CLKOS of the SRAM PLL with the same divider. Its
CLKOS_CPHASE of 4 and CLKOS_FPHASE of 4, against a CLKOP_CPHASE of 2, put it
two and a half VCO periods (4.0 ns) behind ``sram_clk``, which is the
180 degrees that the SRAM interface timing budget needs. ``reg_clk`` is
``clk25`` itself and needs no PLL.

Every domain has two reset synchronizers (``top_reset``), one for ``por_n``
and one for ``rst_n``. Both are asserted asynchronously and released on the
second rising edge of the domain clock after their inputs have gone high.
In ``sram_clk``, ``warp_clk`` and ``pix_clk`` both resets then leave on a
global buffer (DCCA), because each reaches thousands of flip-flops across the
die: from one flop over general routing, the ``sram_clk`` reset reached the
SRAM pads 9.5 ns after its edge in the placement of d3a456b, and a copy of
the reset per unit did not help, because the placer kept the copies next to
the synchronizer. The RTL resets are active low, so synthesis puts a LUT
inverter in front of the LSR pins, which would take the reset off the global
network again. ``scripts/lsr_invert.py`` runs before packing and moves the
flip-flops behind each such inverter onto the reset net itself with the
slice's LSR inversion (LSRMUX INV), which is the same function. The pad
registers take their clears from their own flops, one for every 8 pads
(16 for the SRAMs, 5 for video and triggers). A clear flop is set with
``por_n`` and drops at the first edge after it, so the pads are released one
cycle after the logic behind them, which sends only idle values in its first
cycle out of reset. The camera and ``reg_clk`` domains keep their resets on
general routing.

=============== ================================ ==============================
Domain          ``por_n`` asserted by            ``rst_n`` also asserted by
=============== ================================ ==============================
``reg_clk``     ``reset_n``                      ``SOFT_RESET`` bit 7
``sram_clk``    ``reset_n``, SRAM PLL not yet    ``SOFT_RESET`` bit 4, SRAM
                locked                           PLL unlocked
``warp_clk``    ``reset_n``, warp PLL not yet    ``SOFT_RESET`` bit 5, warp PLL
                locked                           unlocked
``pix_clk``     ``reset_n``, pixel PLL not yet   ``SOFT_RESET`` bit 6, pixel
                locked                           PLL unlocked
``cam_pclk[c]`` ``reset_n``                      ``SOFT_RESET`` bit c, camera
                                                 clock lost
=============== ================================ ==============================

``por_n`` clears what must survive a reset of the domain alone: the toggles
and last-seen flops of the handshakes, the last-seen trigger flop of
``capture``, the pad
registers, the parity counts of ``pingpong``, the frame number and trigger
toggles of ``video_out``, the tile cache epochs, and the configuration, the
page copy and the soft reset bits of ``regbank``. ``rst_n`` clears the other
state that has a reset.
The divide-by-two of each pixel clock that the health monitor watches runs on
``por_n``, so it keeps toggling while its capture unit is held.

Soft resets. ``regbank`` holds each ``SOFT_RESET`` bit for 16 ``reg_clk``
cycles (640 ns) after the write, in flops that only ``por_n`` clears, so bit 7
outlasts the reset of ``regbank`` that it causes. The domain leaves reset two
of its own clock edges after the bit falls.

Lost camera clock. ``regbank`` flags camera c lost when its divided pixel
clock shows no edge for 64 ``reg_clk`` cycles (2.56 us), and holds the
capture unit's ``rst_n`` while the flag is set. The flag clears after eight
edges of the divided clock, and the capture unit leaves reset two pixel clock
edges later and waits for a trigger and a VSYNC. A camera whose clock has
never run stays in its power-up reset, because ``por_n`` cannot release
without clock edges, and the monitor then reports it lost.

Release order. Nothing orders the domains. After ``reset_n`` rises,
``reg_clk`` leaves reset within two ``clk25`` cycles, each PLL domain two
cycles after its PLL locks, and each camera domain after two edges of its own
clock. The design needs no order, because the display, and with it every
frame event and trigger, waits for ``CONTROL.RUN``, which is written over SPI
after power-up. Until then a crossing FIFO keeps both ports blocked while
either side is in reset, and no handshake is sent.

Loss of lock. A PLL holds the power-up reset of its domain only until it
first locks after ``reset_n`` rises. ``top_pll`` keeps a flag of that first
lock, set through a two-flop synchronizer from LOCK and cleared while
``reset_n`` is low. The flag has no asynchronous clear, and it powers up at
zero with the device. A later loss of lock holds only the domain reset
``rst_n``, from the falling edge of LOCK until two clock edges after it
rises again, so the domain goes through exactly what a ``SOFT_RESET`` of it
does, and the other domains run on. We do it this way because the power-up
reset clears the handshake toggles and last-seen flops of one side only. A
sending domain would clear an odd toggle, so its receiver would take one
false message, and a receiving domain would clear its last-seen flop, so it
would take the last message once more. With the domain reset alone, every
crossing FIFO blocks both ports until both sides are out of reset, a
handshake source in the domain reads busy, and a message sent to it is
acknowledged and dropped.

While its PLL is unlocked a domain's clock can run off frequency. The flops
on ``por_n`` then hold their values, because each of them changes only on an
event that ``rst_n`` blocks, except the synchronizers and the last-seen
flops, which follow their inputs again once the clock is back. The top-level
testbench drops the lock of each PLL alone for 3 us in the middle of a frame
(``lock_loss_sram``, ``lock_loss_warp``, ``lock_loss_pix``) and checks every
handshake message against what its source sent. The PLL model keeps its
clock running while the lock is low, so a clock that stops or runs off
frequency is not simulated.

Clock crossings
---------------

Every signal that leaves its clock domain goes through one of the crossing
modules, and nothing else crosses. Place and route does not time these
paths, so the routed delay of every crossing path is read from the routed
design and checked against a bound. The bound is the smaller of the two clock
periods: for Gray pointers it keeps the bits of one pointer within one
sampling edge of each other, and for held data it makes the data settle
before the toggle can be seen. Setup registers are static while
``CONTROL.RUN`` is set, so their two-flop synchronizers only carry changes
made while the picture is stopped. The matching adds three crossings. The
mode goes with ``go`` as two more bits of its held data (``{mode, frame}``),
the matching setup fields travel with the other setup registers in
``setup_t``, and the update unit sends its status to ``reg_clk`` as 17
messages of 21 bits through one handshake.

=================== ===================== ============================ ========= ========
From                To                    Signal                       Through   Bound
=================== ===================== ============================ ========= ========
``cam_pclk[c]``     ``sram_clk``          capture FIFO write pointer   FIFO      8.0 ns
``sram_clk``        ``cam_pclk[c]``       capture FIFO read pointer    FIFO      8.0 ns
``pix_clk``         ``cam_pclk[c]``       trigger toggle               sync      13.4 ns
``reg_clk``         ``cam_pclk[c]``       camera size                  sync      25.0 ns
``cam_pclk[c]``     ``reg_clk``           clock monitor                sync      25.0 ns
``cam_pclk[c]``     ``reg_clk``           capture overflow             handshake 25.0 ns
``cam_pclk[c]``     ``reg_clk``           capture overflow pending     sync      25.0 ns
``warp_clk``        ``sram_clk``          tile requests (4 lanes)      FIFO      8.0 ns
``sram_clk``        ``warp_clk``          tile fills (4 lanes)         FIFO      8.0 ns
``warp_clk``        ``pix_clk``           strip done (4 lanes)         handshake 11.1 ns
``warp_clk``        ``pix_clk``           overlay                      handshake 11.1 ns
``pix_clk``         ``warp_clk``          strip need (4 lanes)         handshake 11.1 ns
``pix_clk``         ``sram_clk``          frame event                  handshake 8.0 ns
``pix_clk``         ``reg_clk``           frame event, underflow       handshake 13.4 ns
``reg_clk``         ``warp_clk``          go, matching mode            handshake 11.1 ns
``sram_clk``        ``warp_clk``          swap done                    handshake 8.0 ns
``sram_clk``        ``reg_clk``           frame status                 handshake 8.0 ns
``warp_clk``        ``reg_clk``           matching status              handshake 11.1 ns
``reg_clk``         ``pix_clk``           setup registers, RUN         sync      13.4 ns
``reg_clk``         ``warp_clk``          setup registers, matching    sync      11.1 ns
``reg_clk``         ``sram_clk``          camera size                  sync      8.0 ns
``reg_clk``         every domain          domain reset requests        reset     none
pins                ``reg_clk``           SPI SCK, CS#, MOSI           sync      none
=================== ===================== ============================ ========= ========

Two memories are written in one domain and read in another. The reorder ring
is written in ``warp_clk`` and read in ``pix_clk``, and a slot is read only
after its strip's done message has crossed. The active page is written in
``reg_clk`` by the flip copy and read in ``warp_clk`` by ``frame_setup``
only after ``go``, which the copy precedes. Neither has a flop-to-flop path
between the domains. Reset requests are asserted asynchronously and released
through the target domain's own synchronizer, so their assertion has no
bound. The SRAM read data is taken by the rising-edge sample of an input DDR
register on ``sram_clk``, so it is neither a crossing nor a half-cycle path.

Timing inside a clock
---------------------

nextpnr times every path inside one clock and prints one worst path a clock.
It has no hold check and ignores ``set_false_path``, so the project declares
no false or multicycle path at all, and every path inside a clock must meet
its full period. Two checks complete nextpnr's report.

``scripts/sta.py`` reads the SDF that nextpnr writes (``--sdf``) and the
netlist it writes (``--write``). It starts a path at every clock pin of a
flip-flop, block RAM, multiplier, distributed RAM or I/O register, adds the
SDF's cell and net delays, and checks the latest arrival against the setup
time and the earliest against the hold time of every SETUPHOLD entry of the
SDF. Clocks are ideal, as in nextpnr's own timer, and each hold time gets a
project margin of 0.10 ns for the skew that neither tool models.
``sram_clk_ph`` is timed as ``sram_clk`` shifted by 4.0 ns, and an
inverted-clock register as the opposite edge of its clock. The check reports
every failing endpoint grouped by the units at its two ends, which is how the
paths to fix are found, and it compares its own Fmax of every clock with
nextpnr's, so that a misread SDF shows as a disagreement instead of a pass. It
runs on every routed seed, and a seed meets timing only when nextpnr's setup
and this check's setup and hold all close. On a placed design that is not
routed the SDF carries nextpnr's estimated net delays, so a placement alone
gives the whole list in about 25 minutes.

A distributed RAM read after a write in the same clock is started at the
write clock with 0.717 ns, the Trellis speed-8 figure, because the SDF has no
arc for it. Paths that leave or enter the device are in the SRAM timing
budget and the pad report, and paths between clocks are in the crossing
check above.

Camera loss
-----------

The health monitor in ``reg_clk`` watches a free-running divide-by-two of
each pixel clock. A camera whose clock shows no edge for 64 reg_clk cycles
(2.56 us) is lost. Its capture unit is held in reset, asserted
asynchronously, until the clock returns. A camera whose frame is not
complete at a swap (a missed VSYNC, a short frame, or a frame that started
before the swap) is invalid for the frame rendered from that bank. Its
capture unit is not reset and keeps its arm, so the next triggered frame is
taken as usual.

In a frame where camera c is invalid, its samples still reach ``blend`` with
their weights. Where c would have been the heaviest camera, the pixel shows
the hatch. Elsewhere the valid cameras are blended without it. A camera that
stops is therefore hatched at the first swap after it stops, which is within
two display frames, and ``STATUS.CAM_LOST`` is set within 2.56 us. The other
cameras are not touched, and the lost camera rejoins at its first complete
frame without a reset.

Underflow
---------

The display shows strip s of lane k only if lane k has reported it done in
this frame. Otherwise it shows the fill colour over that lane's part of the
8 lines, sets ``STATUS.UNDERFLOW`` and counts the strip. A lane whose current
strip the display has reached drops it and seeks two strips past the one on
display, or to the last strip, so that it never stalls the display.

Unit boundaries
---------------

Each unit runs in one clock domain, with three exceptions:

* ``capture`` contains its crossing FIFO, whose read side runs in
  ``sram_clk``.
* ``video_out`` contains the reorder ring, which the lanes write in
  ``warp_clk``.
* ``regbank`` contains the active page, which ``frame_setup`` reads in
  ``warp_clk``.

The top level (``svm_top``) holds the PLLs, the pad registers, the reset
synchronizers and every other crossing. ``lane.sv`` contains ``ray_gen``,
``project``, ``tile_cache`` and ``blend`` of one lane. Records and the lane
constant map are in ``rtl/svm_pkg.sv``.

Crossing library
~~~~~~~~~~~~~~~~

================= ===========================================================
Module            Use
================= ===========================================================
``reset_sync``    asynchronous assertion, release on the second edge of the
                  domain clock
``cdc_sync``      flop chain (two by default) for a quasi-static level or a
                  Gray pointer
``cdc_handshake`` held data behind a toggle and its acknowledge. The toggle
                  flops are cleared by the power-up reset only
``cdc_fifo``      asynchronous FIFO with Gray pointers and a first-word
                  fall-through read. A reset of either side blocks both ports
                  and clears both pointers (``mem_fifo_guard`` on each side)
                  without disturbing the side that keeps running
================= ===========================================================

Frame start
~~~~~~~~~~~

``video_out`` sends the frame event with its frame number to ``pingpong`` and
to ``regbank`` over two handshakes, and sends the next event only when both
are free. ``regbank`` applies a pending page flip and then sends ``go`` with
the frame number to ``frame_setup``. ``pingpong`` drains, swaps and sends
``swap_done`` with the frame number and the complete flags to
``frame_setup``, and the complete flags and parity counts to ``regbank``. ``frame_setup`` reads the active page, loads the lane
constants and the overlay, and starts the lanes once both messages of the same
frame have arrived.

Lane and display
~~~~~~~~~~~~~~~~

``video_out`` sends each lane ``need`` (a ``strip_msg_t``) whenever the
strip on display changes, and before line 0 with strip 0. A lane sends
``done`` when the last pixel of a strip is in the ring. Both travel as held
data behind a toggle and acknowledge, never as Gray counts. The frame tag is
the low four bits of the frame number.

Lane front end
--------------

Each lane contains ``ray_gen``, ``project``, ``tile_cache`` and ``blend`` in
``lane.sv``. The front end (``ray_gen`` and ``project``) turns the lane
constants into one projected sample per cycle. It stalls only when
``tile_cache`` does. A two-entry buffer with a registered ready sits between
``ray_gen`` and ``project``, because ``project``'s stage enable reached
every accumulator enable of ``ray_gen`` in one cycle; it adds one cycle of
latency and keeps the rate at one sample a cycle. ``project``'s enable is
held in one kept flop per stage or group of stages for the same reason.

Ray stepping
~~~~~~~~~~~~

``ray_gen`` holds one 48-bit value for X, Y and Z of every camera on each
plane it renders. Lanes 2 and 3 render both planes and also step the
selector S, which makes 25 values. Lanes 0 and 1 show only the bird's-eye
view, for which ``frame_setup`` writes a zero selector and zero plane-1
triplets, so they hold the 12 values of plane 0 and use plane 0 for every
pixel. They ignore the selector and plane-1 constants, and a bird's-eye lane
loaded with anything else would differ from the closed form.

Every step adds one increment to each value, so it stays exactly equal to
the closed form. The two cameras of a pair (0 and 1, 2 and 3) share one adder
for each coordinate and plane. Their values sit in two registers, and each
cycle adds the increment of the value in front and swaps the two, so a pixel
takes two cycles. The first steps cameras 0 and 2 and the second cameras 1
and 3. This makes 6 pairs in lanes 0 and 1 and 12 in lanes 2 and 3. Each pair
reads its increment from a 16 by 48 bit distributed RAM that holds the five
steps below for both of its cameras, addressed by the step and the half.

============ =================== ==========================================
Step         Value               Used for
============ =================== ==========================================
line         B                   next line of the same column
column       A - 7B              line 7 of a column to line 0 of the next
strip        B - (L-1)A          last pixel of a strip to the next strip
seed         C                   after clearing, at (0, 0)
eight lines  8B                  seeking to the first pixel of a strip
============ =================== ==========================================

After every ``start`` the setup derives the steps of each value from the
loaded A, B and C with one adder, in 21 cycles a value, and writes them into
the step memories. The selector has no adder of its own. It is held in the
setup adder, which is idle while the lane runs, and steps once a pixel, in
the second half, on steps that the setup writes into a distributed RAM of
8 by 48 bits beside the constant store (256 by 48 bits in two EBRs). That RAM
is read at the kind register, so that no walk logic drives a block RAM
address, and the constant store's output goes straight into a flop. A
constant write from the bus reaches the store one cycle after the bus,
through a register stage, and the RTL asserts in simulation that no constant
write lands during the setup.

The last pixel of a strip steps straight into the next strip. A seek to
strip t clears the values, adds the seed, and then adds the eight-line step
t times, two cycles each. It is used at the start of a frame and when the
lane drops strips. These are the cycle counts, with V the number of values
and n the number of samples of the earlier pixel:

============================================ =========== ======= ========
Interval                                     Formula     V = 12  V = 25
============================================ =========== ======= ========
``start`` to the first sample                21V + 11    263     536
one pixel to the next inside a strip         max(2, n)   2       2
last pixel of a strip to the first of the    4           4       4
next
last pixel before a drop to the first pixel  2t + 13     21      21
of strip t (t = 4 in the test)
============================================ =========== ======= ========

A pixel with no passing camera counts as one sample. The strip test of
``make ray-gen-test`` measures every row, and the same test proves the
setup's schedule (``tb/unit/front/ray_step_equiv.ys``).

The pre-select runs in four stages on the top 24 bits of the selected
plane's values, with one unit for each camera pair that takes the two halves
of a pixel in turn, while bits 47 to 7 of the values wait in a slot memory.
Each coordinate half of each unit has its own 16-entry memory, addressed by
the half and the slot. The comparison ``|Xh| <= lim + 1`` is evaluated as
``|Xh| <= (Zh*M + M + 8) >> 3``, which is the same test for integers. The
camera and coordinates of the next sample are chosen a cycle ahead, so every
output of ``ray_gen`` leaves a flip-flop. A pixel with n passing cameras
holds the issue stage for n cycles and one with none for one cycle. The
samples carry bits 47 to 7 of X, Y and Z and zeros below, because
``project`` shifts right by at least 7 (``Z >= 2**24``).

Strip sequencing
~~~~~~~~~~~~~~~~

The lane keeps the last ``need`` message. It counts only while its frame tag
equals the tag given at ``start``, so a message of the old frame is ignored
and one of the new frame that arrives before ``start`` is kept. With n the
strip of that message:

* strip s may begin only if ``s <= n + 2``, or ``s <= 1`` while the lane has
  no message of this frame,
* if ``n >= s`` and ``n > 0`` while strip s is being rendered or is the next
  to begin, the lane drops the rest of s and seeks to strip n + 2. With L =
  ``V_ACTIVE/8 - 1`` the last strip, it seeks to L when n + 2 > L, and it
  stops when n = L. A strip on display is dropped because ``video_out`` has
  already chosen fill for it when it sends the message. The message with
  n = 0 comes at the frame event, before strip 0 is on display, so strip 0
  is dropped only at n = 1,
* the lane stops after strip L.

The strip tests are registered, so the lane acts on a message two cycles
after ``need_valid``, and one cycle later after its own strip changes.

The seek goes to n + 2 because the strip after the one on display is due
one strip time after the drop, less the seek, and a lane that was late on
strip s usually needs more than that for n + 1 as well. Strip n + 2 can
begin at once, since its slot is that of strip n - 1, which is no longer
shown. A drop therefore costs the dropped strip and n + 1, but the lane
starts n + 2 with a full strip time in hand. Near the end of the frame there
is no n + 2, so a drop at n = L - 1 seeks to L, the same as a seek to n + 1,
and only a drop at n = L loses nothing more than the strip on display. At
1,080 lines a lane still on strip 133 when it is shown seeks to 134 (281
cycles) and can still show it.

After a seek to strip t the lane holds the ``done`` of t until its last
``need`` has n >= t - 1.
The slot of the skipped strip t - 1 still holds strip t - 4, and
``video_out`` shows a lane's part of a strip from the ring whenever the last
done strip is at least the strip it starts. Without the hold, a light strip
t finished before the display reaches t - 1 would put strip t - 4 on the
screen in place of t - 1, with no underflow. ``video_out`` sends need t - 1
only after it has chosen fill for t - 1, so the held ``done`` can no longer
change that choice. An example in lane 2 (columns 960 to 1439):

#. At line 320 the display starts strip 40 with fill, because lane 2 is
   still rendering it, and sends need 40.
#. Lane 2 drops strip 40 and seeks to 42, whose slot last held strip 39.
   Strip 42 is light and is in the ring by line 326. Its ``done`` is held,
   and the last ``done`` sent is still 39.
#. At line 328 the display starts strip 41. The last done strip is 39, so
   lines 328 to 335 show fill as well, and the display sends need 41. Slot 2
   still holds strip 38, the picture of lines 304 to 311, which a ``done``
   of 42 at this point would have put on the screen.
#. Need 41 arrives and lane 2 sends done 42. At line 336 strip 42 is shown
   from the ring. The frame counts two underflows, for strips 40 and 41.

Strip 0 works the same way. A lane still on strip 0 when need 1 arrives
drops it and seeks to strip 3, and holds done 3 until need 2 has arrived.
The slot of strip 2 holds a strip of the previous frame, which must never be
shown, and done messages of the previous frame do not count because of the
frame tag. Strips 0, 1 and 2 show fill. The hold is empty after a seek to L
from n = L - 1, since need L - 1 is the message that caused the drop.

Samples of a dropped strip that have not yet left ``ray_gen`` are
discarded. A pixel whose first sample has already gone to ``project`` is
finished, so the stages behind never see a pixel without its last sample.
For example, with ``LANE_WIDTH`` 16 and n = 3 arriving at pixel (5, 10), the
pixel after (5, 10) is (0, 40), and no pixel of strips 1 to 4 follows.

A ``start`` aborts the frame in the same way and seeks to strip 0. The lane
counts pixels between their first sample and the output of ``blend``, and
the pixels that were in flight at ``start`` are discarded at the ``blend``
output without a ring write or a ``done``. This relies on ``tile_cache`` and
``blend`` giving exactly one output pixel for every pixel they accept, across
``frame_start`` too.

A strip is done when the pixel at column ``LANE_WIDTH - 1`` and line
``8s + 7`` has been written to the ring. ``done`` is sent in the cycle after
that write, or as soon as the handshake is free. If a second strip finishes
while the first ``done`` still waits, the newer strip replaces it, because
strip numbers only grow within a frame.

Projection pipeline
~~~~~~~~~~~~~~~~~~~

``project`` is a fixed pipeline of 35 stages followed by a four-entry output
queue, and the last stage writes its record straight into the queue. All
stages advance together on a registered enable that is held low while the
queue could not take one more sample. The reciprocal, the square root and
the weight division give two result bits per stage. The reciprocal skips
its first step, because R is above ``2**17`` for every Zm.

The three units are non-restoring. A step keeps the signed remainder and
adds the divisor (or ``4 * root + 3``) where it is negative instead of
restoring it, which gives the same result bits. Each step is then one
carry chain whose add or subtract choice sits on the C input of every
carry cell, placed by hand in ``front_divide_step`` and
``front_isqrt_step``, because synthesis would put a LUT in front of every
cell for that choice. A restoring step needs a select LUT per remainder bit
after its chain instead. This saves about 550 logic cells in the two
divisions and 100 in the square root. Simulation uses the plain
expressions, and ``tb/unit/front/divide_step_equiv.ys`` proves every step
width in use equal to the hand-placed form with yosys' cell models. With j
root bits found the square root's remainder lies between
``-(2 * root + 1)`` and ``2 * root``, so step j works on j + 4 bits.

``Xm`` saturates exactly when a bit of X from ``e + 4`` upwards differs from
the sign, so the normalization shifts out a 22-bit window and decides the
saturation from a mask of Z's leading one, without shifting all 48 bits.

The record fields ``ui``, ``vi``, ``fx``, ``fy`` and ``w`` are exact
whenever the sample is inside its cone, and carry no meaning otherwise.
This allows narrower values. Inside a cone, ``r2q <= 8 * 65535``, so
``|xs| <= 2**16``, ``|xn| < 2**20`` and ``r2h < 2**17``. We therefore clamp
``xs`` to 18 bits, and keep only the low 21 bits of ``xn`` for the
distortion product, the low 17 bits of ``r2h`` and the low 19 bits of
``r2q`` for the square root. A clamped ``xs`` still gives ``r2q`` above
every cone, so ``in_cone`` and ``in_range`` are exact for every sample. The
Horner values need their full widths (``h2`` 23 bits, ``h1`` 28 bits),
because K1 to K3 are not bounded by the cone.

Multipliers
~~~~~~~~~~~

A product with a signed operand above 18 bits uses one MULT18X18D for its
low 17 bits. The rest is taken either by a second multiplier or, for
``xn*p`` and ``yn*p`` with four bits left, by two gated adders. A second
multiplier costs about 24 carry cells for the final sum, against 200 to 300
LUT positions for the gated adders of five or six bits. The pre-select
splits Zh (below ``2**23`` wherever it is used) at bit 18 and puts both parts
on multipliers, two for each camera pair.

=========================== ==================== ===========
Product                     Operands             MULT18X18D
=========================== ==================== ===========
``Zh*M``, per camera pair   23 x 6 bits          4
``Xm*R``, ``Ym*R``          22 x 17 bits         4
``xs*xs``, ``ys*ys``        18 x 18 bits         2
``K3*r2h``                  16 x 17 bits         1
``h2*r2h``                  23 x 17 bits         2
``h1*r2h``                  28 x 17 bits         2
``xn*p``, ``yn*p``          21 x 18 bits         2
``FX*xd``, ``FY*yd``        23 x 16 bits         4
Total                                            21
=========================== ==================== ===========

The front end takes 21 multipliers a lane, the requirements' share for view
direction and projection together (9 and 12). With the 9 of ``blend`` and
the one that synthesis infers for the ring address in ``lane.sv`` a lane
needs 31, four more than the lane's placement region was sized for, and the
four lanes need 124 of the device's 156.

Verification
~~~~~~~~~~~~

``make front-lint`` lints both lane types with Verilator (``-Wall``) against
stand-ins for ``tile_cache`` and ``blend``, and again against the real units.
``make front-test`` runs ``ray_gen`` and ``project`` against a C++ reference
of the formulas above, once with two planes and once with one.
``make front-lane-test`` runs lanes 0 and 2 with the stand-ins.
``make ray-gen-test`` runs the strip test of ``ray_gen`` with both plane
counts and the two yosys checks of its setup schedule and output registers.

=================== ==========================================================
Test                Cases
=================== ==========================================================
``project``         21,844 samples with a random ready, random and boundary
                    values of the cone, the image, p (both saturations), Xm
                    saturation (``X = +-2**(e+4)`` and one below), ``Z =
                    2**24``, ``w = 2**15``, extreme K1 to K3
``ray_gen``         frames of 8 to 24 columns and 16 to 64 lines, pre-select
                    limits on both sides with Zh below and above ``2**18``,
                    Z crossing ``2**24``, Z wrapping modulo ``2**48``, disabled
                    cameras, drops, a drop past the last strip and a restart
``ray_gen`` strip   the cycle counts of section "Ray stepping", the pixel
                    pace over lanes of 1 to 4 cameras, drops and restarts
                    around the first strip change, frames of 1 to 3 columns
setup schedule      every step of the setup for any A, B, C and L-1 against
                    a reference in lockstep, and the cycle of each entry
``lane``            ring addresses, one write per pixel, done order and its
                    handshake, a restart in mid-frame
=================== ==========================================================

The reference checks every field of every sample. Coordinates are compared
on bits 47 to 7, and ``project`` is checked on the exact closed-form values.
A lane with the real ``tile_cache`` and ``blend`` is not simulated here. The
simulations run the plain forms of the division and root steps, and
``yosys tb/unit/front/divide_step_equiv.ys`` proves the hand-placed carry
cells of every step width in use equal to them.

Blend and video output
----------------------

Blend
~~~~~

``blend`` takes one tap sample per cycle and gives one pixel per sample
flagged ``last``. It never stalls, and every pixel leaves 22 ``warp_clk``
cycles after its last sample entered. Hatch, uncovered and single-sample
pixels travel alongside the dividers, so pixels leave in the order they came.

=============== ====== ====================================================
Step            Cycles Work
=============== ====== ====================================================
input           1      tap choice, sample register, ``cam_valid`` bit of
                       the camera
horizontal lerp 3      ``b - a`` and three times the step, then base-4
                       digit products with two partial sums, then the lerp
vertical lerp   2      ``(bot - top) * fy`` on a multiplier, then
                       ``(4 * top + (product >> 4)) >> 4``
gain            1      ``Yb * g`` on a multiplier, saturation to ``Yg``, clip
                       flag in lanes 0 and 1
weighting       1      ``wb * Yg``, ``wb * Ub``, ``wb * Vb`` on multipliers
accumulation    1      sums of the open pixel, heaviest sample, contributors
division        7      two dividers of six stages with two quotient bits a
                       stage, and one cycle for U and V
selection       1      quotients or the single sample's values
colour          4      ``du' + 2 dv'``, ``7 dv'`` and ``Yn' + 8``, products
                       (green in fabric), sums, clamp
output          1      choice of blended, hatch or uncovered colour,
                       matching event in lanes 0 and 1
=============== ====== ====================================================

A pixel with one contributing sample needs no division, because SY / W is
then Yg exactly, so it keeps that sample's Yg, Ub and Vb. Only a pixel with
two or more contributing samples is divided, and since its samples take a
cycle each, such pixels end at least two cycles apart. Divider 0 therefore
takes Y in the cycle after the pixel ends and V in the cycle after that,
while divider 1 takes U together with V, and a request never finds a divider
busy. For example, with two-sample pixels ending at cycles 10, 12 and 14,
divider 0 starts Y, V, Y, V, Y, V in cycles 11 to 16 and divider 1 starts U
in cycles 12, 14 and 16. Y waits one cycle in a register for the other two.

An in-range sample has ``512 <= w <= 2**15`` (``rq`` is between 2,048 and
``2**17``), so ``32 <= wb <= 2**11`` and W is at most ``2**13`` with four
samples. The blend values are below ``2**12``, so the sums need 14 bits for
W and 25 bits for SY, SU and SV, and each quotient has 12 bits. The top 13
bits of a sum are already a remainder below W, and 12 steps of a 14-bit
trial subtraction finish the division.

The values keep 4 of the 8 fraction bits of ``bil`` because the division is
the largest part of the unit, and its size goes with the quotient width.
Dropping the other four moved the model's PSNR by at most 0.36 dB (run
record ``runs/ooc/blend.txt``). The colour conversion works on the 12-bit
means ``Yn' = Yn >> 4``, ``Un'`` and ``Vn'`` with ``du' = Un' - 2048`` and
``dv' = Vn' - 2048``, so its products drop 8 bits where the formulas drop 12,
and ``Yn + 128`` becomes ``16 * (Yn' + 8)``.

The pixel state (sums, heaviest sample, contributor count) is cleared while
the first sample of the next pixel is one stage before the accumulation, so
the adders need no select. We made these choices where the blend formulas
leave room:

* A sample counts as in range only if ``in_range`` is set and ``none`` is
  not.
* The ``cam_valid`` bit of a sample is taken as the sample enters.
  ``hatch_rgb``, ``uncovered_rgb`` and ``lane_base`` are taken as the pixel
  leaves, so they must not change while a frame is rendered.
* A sample that is not ``first`` and does not belong to an open pixel is
  dropped. This only happens after a ``warp_clk`` reset that cut a pixel in
  two. Pixels in the pipeline at a reset are lost. A ``first`` sample while a
  pixel is open starts a new pixel, and the open one is never output.

Fields that only ride along are kept in distributed RAM delay lines
(``front_delay``) rather than in flop pipelines. The sample flags, weight,
``wb`` and position go from the input register to the bilinear stage in one
line. The pixel kind and the single-sample values wait beside the dividers
in a second, and the pixel record (kind, column and line) waits in a third
from the pixel end to the output stage, 13 cycles, so the colour stages
carry only their values. Every line fits a 16-entry RAM.

The blend uses the 9 multipliers that the lane leaves it: three for the
vertical lerps, three for the weighting, two for the red and blue colour
products and one for the gain (section "Brightness matching"). The green
term ``1410 du' + 2925 dv'`` is built in fabric as
``15 * (94 m + 7 dv')`` with ``m = du' + 2 dv'`` and
``94 m = 2 * (16 * 3m - m)``, which is the same integer and takes a few
shifted adds. That frees the multiplier that the gain takes. The six horizontal lerps are built in fabric
too, from the base-4 digits of the fraction, with ``3 * (b - a)``
precomputed.

The requirements' table gives the blend 1,500 LUTs and 6 multipliers a lane.
Before the brightness matching the unit used 9 multipliers, 2,379 logic
cells and 1,780 flip-flops (run record ``runs/ooc/blend.txt``), so the LUT
share is not met. The two
dividers took about 880 cells (24 steps of a 14-bit subtraction and a 13-bit
select) and the six lerps about 760. nextpnr adds two carry cells at each
end of every carry chain, which is 296 of the 2,379 cells. The dividers are
non-restoring since release 2.2, which drops the select and saves about 265
LUT4 a lane (section "Blend resources").

Display timing
~~~~~~~~~~~~~~

``video_out`` counts columns h from 0 to H_TOTAL - 1 and lines v from 0 to
V_TOTAL - 1 while ``run`` is set. DE is high for ``h < 4 * LANE_WIDTH`` and
``v < V_ACTIVE``, and R, G and B are 0 while DE is low. HSYNC is active for
``H_SYNC_START <= h < H_SYNC_END``. VSYNC is active on lines V_SYNC_START to
V_SYNC_END - 1, and its edges fall at column H_SYNC_START, with the leading
edge of HSYNC, as in the CEA-861 progressive formats. SYNC_POLARITY gives
the active levels.

While ``run`` is 0 the counters wait at column 0 of line V_ACTIVE, the first
blanking line, and count from there when ``run`` rises. The first frame
event therefore comes before the first picture. The video outputs and both
trigger outputs lag the counters by the same 4 ``pix_clk`` cycles, so a
trigger pulse starts in the clock that carries column 0 of its line on the
video outputs. The top level registers them once more in the pads.

At column 0 of a line, ``video_out`` does the following:

=========================== ==============================================
Line                        Action
=========================== ==============================================
V_TOTAL - EVENT_LEAD        frame event with frame number n; the frame tag
                            becomes n mod 16; done states are cleared;
                            need (tag, 0) to every lane
8s, for s < V_ACTIVE / 8    strip decision for every lane; need (tag, s)
                            to every lane for s >= 1
V_ACTIVE                    underflow message (frame number, strips), if
                            the frame was shown from line 0
V_TOTAL - 1                 a pending overlay record becomes active
TRIGGER_LINE[c]             trigger c pulses for TRIGGER_WIDTH[c] clocks
                            and ``trigger_toggle[c]`` flips; a width of 0
                            disables the trigger
=========================== ==============================================

The frame number has 8 bits and steps at each event. Only the power-up reset
clears it, because a late done message of a frame cut by a ``pix_clk`` reset
must never match the tag of the next one.

Strips and underflow
~~~~~~~~~~~~~~~~~~~~

Each lane has its own part of the reorder ring, 3 strips of 8 lines by 480
columns of 24 bits. A lane writes strip s at
``(s % 3) * 3840 + (line % 8) * 480 + col`` in ``warp_clk``. It may write
strip s only after it has been told need (tag, n) with ``s <= n + 2``, so
that it never overwrites the slot on display. The ring has no reset.

A lane's part is 18 EBRs in 4K by 4 mode, three blocks of 4,096 words by six
nibbles. A block that is not read in a cycle holds its output register at
zero, so the twelve blocks of the four lanes are combined with an OR
instead of a select.

A done message counts only if its tag is the current frame tag, and the last
one that counts is kept per lane. At column 0 of line 8s, lane k's part of
strip s is shown from the ring if that lane's last done strip is at least s.
Otherwise it is drawn in the fill colour for all 8 lines, and the strip
counts as one underflow. A done message that comes later does not change the
decision. The count of a frame is 11 bits wide, so it holds every lane-strip
of a frame (540 at 1080 lines). For example, if lane 2 is
late with strip 40 and catches up during strip 41, lines 320 to 327 show
fill in columns 960 to 1439 and the frame reports one strip.

Each message (event, need per lane, underflow) is held until its handshake
is free. A newer need replaces one that is still waiting, since a lane only
needs the latest strip.

Outline
~~~~~~~

An overlay record becomes active at column 0 of line V_TOTAL - 1 if one has
arrived since the last activation. ``video_out`` keeps no pending copy,
because the handshake register in front of its port holds a record until
the next ``overlay_valid``. The port must therefore change only in a cycle
with ``overlay_valid`` or while ``pix_clk`` is in reset. On activation the
16 edges are copied one per cycle into a distributed RAM, in the 16 cycles
after column 0, and the colours are taken at once. A record that arrives
during the copy (up to column 16) restarts it and is drawn from line 0 of
the next frame, so a copy never mixes two records. A record that arrives
earlier in the frame is drawn from line 0 of the next frame, and one that
arrives after the copy a frame after that. The outline colour is drawn over
both the ring picture and the fill.

The spans of line y are worked out during horizontal blanking of line y - 1,
one edge per cycle from column ``4 * LANE_WIDTH + 8``, and are ready 20
cycles later. Each edge keeps its position ``xc``. It is loaded with ``x0``
on line ys and steps by ``dx`` on every later active line, which gives the
closed form of the outline rule without a multiplier. Positions have 16
fraction bits like ``x0`` and ``dx`` and are 32 bits wide. The span pass
reads edge e from the RAM in step e, and the positions stay in a ring of
flops that turns by one edge a step, which costs no LUTs. The copy picks
its edge from the port with a one-hot AND-OR on a registered one-hot index,
which maps to about 10 LUTs a bit against 14 for an indexed select.

Setup rules
~~~~~~~~~~~

``video_out`` relies on these rules for the setup registers while ``run`` is
set. They are not checked in hardware.

* ``H_TOTAL >= 4 * LANE_WIDTH + 32``, so that the spans are ready in time.
  At full size that is 1,952 against the 2,200 of the CEA-861 timing.
* ``LANE_WIDTH >= 6``, so that a restarted overlay copy (last write at
  column 32) ends before the span pass of line 0 reads the RAM at column
  ``4 * LANE_WIDTH + 9``.
* ``V_TOTAL - EVENT_LEAD >= V_ACTIVE``, so that the event falls in vertical
  blanking.
* ``H_SYNC_END <= H_TOTAL``, ``V_SYNC_END <= V_TOTAL`` and every
  ``TRIGGER_LINE[c] < V_TOTAL``.

The overlay record has one rule of its own. On every line of an enabled
edge, ``xc`` and ``xc + dx`` must lie within 32,768 columns of column 0, so
that the 32-bit positions hold them. The edges of ``frame_setup`` are
clipped to their half, which keeps both within -960 and 2,880 columns.

Reset of ``pix_clk`` alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

The counters restart as when ``run`` rises, so the next frame event comes
before the next picture. The frame tag, the done states, pending messages
and a trigger pulse in progress are cleared. The active overlay is cleared
(no outline, black fill) until the next record becomes active. The frame
number, the trigger toggles and the ring contents are kept.

Unit tests
~~~~~~~~~~

``make back-test`` lints both units with Verilator (``-Wall``), elaborates
them with Icarus Verilog and runs both Verilator testbenches. The blend
testbench compares every pixel and its latency with a C++ model of the blend
formulas over about 38,000 pixels for each of two seeds. It also fails if a
division request arrives in the cycle in which divider 0 takes the V of the
request before, and it requires at least 1,000 requests two cycles apart.
The video testbench runs a cycle model of the rules above against
``video_out`` at four frame sizes, with lanes that fill the ring in
``warp_clk``.

================ ========================================================
Testbench        Cases
================ ========================================================
``tb_blend``     random taps, fractions and weights with ties, including
                 weights that tie only in ``wb``, 1 to 4 samples a pixel,
                 gaps and full rate, invalid cameras, none samples, corner
                 taps (0 and 255) and fractions (0 and 63), two-sample
                 pixels at full rate with one-sample pixels between, a
                 reset cutting a pixel and a sample in the first cycle
                 after it
``tb_video_out`` every output pin each cycle, the event, need and underflow
                 values, send only when not busy, strip decisions with late
                 and wrong-tag done messages, underflow fill and count,
                 overlay spans and timing, triggers wider than a line,
                 ``H_TOTAL`` at its minimum, a 480-column lane that writes
                 every ring address, two ``pix_clk`` resets in mid-frame
                 with an overlay in the first cycle after, records that
                 arrive during the overlay copy, ``run`` dropped in
                 mid-frame, and every lane stopped for a whole 1080p
                 frame (540 strips)
================ ========================================================

Brightness matching
-------------------

Each camera runs its own exposure control, so the four rarely agree, and a
seam shows as a step in brightness where two sectors meet. The bird's-eye
lanes measure every pixel that exactly two valid cameras see and add the
integer part of each camera's Y to the sums of that pair. The update unit
(``match_update``, one instance in ``svm_top``) holds the sums and the gains,
and once a frame the frame-setup program reads the sums from it, turns them
into a gain per camera and writes the gains back. Every lane multiplies the Y
of each sample by
its camera's gain before the weighting. Chroma is left as it is. The gains
measured over frame n are used for frame n+1 and do not change while a frame
is rendered.

Gain product
~~~~~~~~~~~~

A gain is an unsigned 10-bit number g with the value g/512, so 512 is one and
the step is 1/512. In every lane, ``blend`` replaces the Y of each sample
after the bilinear stage by

* ``Yg = min(4095, (Yb * g[cam]) >> 9)``

where ``Yb`` is the blend value of section "Blend" (12 bits, 4 fraction
bits) and ``g[cam]`` the gain in use of the sample's camera. The product is
truncated and saturates at the top of its 12 bits. ``Ub`` and ``Vb`` are not
changed. Everything after the product uses ``Yg`` where the blend formulas
use ``Yb``, so ``SY = sum(wb * Yg)`` and a single-sample pixel keeps its
``Yg``. With every gain at 512 the picture is exactly that of the design
without matching.

Lanes 0 and 1 also form a clip flag for every sample:

* ``clipped = (Yb >> 4) <= CLIP_LOW or (Yb >> 4) >= CLIP_HIGH or
  ((Yb * g) >> 9) > 4095``

The first two terms test the sensor value before the gain, because a
clipped sensor is what they must catch, and the third tests the saturation
of the product after it. The flag travels beside the sample through the
gain stage.

Matching pixels
~~~~~~~~~~~~~~~

A sample counts if it is ``in_range`` and not ``none``, as in the blend
formulas, and it adds if it counts and its camera is valid in the frame. A
pixel of lane 0 or 1 is a matching pixel if exactly two of its samples count,
both add and neither is clipped. Samples come in camera order, one per
camera, so the two cameras are i < j. This leaves out pixels of three
cameras, hatch and uncovered pixels, pixels that an invalid camera also
sees, and pixels where either side is clipped. Pixels inside the machine's
footprint, and pixels where one side is as bright as the other camera's own
white level, are dropped later by the update unit.

At the pixel's end the lane sends one ``match_event_t`` with a one-cycle
``match_valid``, from a register. Matching pixels end at least two cycles
apart, because each has two samples. The perspective lanes do not measure
(``blend`` parameter ``MEASURE`` is 0 in lanes 2 and 3), since a bird's-eye
view of the rig shows every overlap zone.

========= ===== ==========================================================
Field     Bits  Value
========= ===== ==========================================================
``pair``  3     p(i, j): (0,1) 0, (0,2) 1, (0,3) 2, (1,2) 3, (1,3) 4,
                (2,3) 5
``y_lo``  8     ``Yg >> 4`` of camera i
``y_hi``  8     ``Yg >> 4`` of camera j
``col``   9     lane column of the pixel
``line``  11    line of the pixel
========= ===== ==========================================================

Footprint
~~~~~~~~~

Where the cameras see the machine's own body, both sides of a zone show
panels and bumpers instead of the ground, and these pull the gains apart.
For example, 4,000 body pixels at Y 40 and 170 beside 40,000 ground pixels
leave a matched rig with a front gain near 1.09. We therefore leave out the
footprint, the bounding box of the machine outline in bird's-eye output
coordinates. ``frame_setup`` computes it every frame from the outline page
registers and writes it as lane constant ``LC_FOOTPRINT`` (149):

* ``x0 = max(0, min over the 8 vertices of (px >> 8))``,
  ``x1 = min(4095, max over the 8 vertices of (px >> 8))``
* ``y0`` and ``y1`` likewise from ``py``
* the constant is ``{y1, y0, x1, x0}``, 12 bits each, ``x0`` in bits 11:0

Here ``px`` and ``py`` are the Q8 bird's-eye positions of the vertices that
the program already computes for the overlay, before clipping, and vertices
at or past ``OUTLINE_COUNT`` repeat vertex 0 as in section "Outline". With
``OUTLINE_COUNT`` 0 the box is empty (``x0`` 4095, ``x1`` 0). A box that
lies wholly left of or above the view (its ``x1`` or ``y1`` below 0 before
the limits) is written empty as well, because a negative value would wrap in
its 12-bit field and cover the whole view.

The box has no margin and there is no footprint register. The outline is
what the operator sees drawn around the machine, so it must enclose the body
as the cameras see it, and the box then follows every change of the
bird's-eye centre, scale and rotation without a second setting that could
fall out of step. A box costs four comparisons in the update unit. The
ground that it leaves out at the corners of a slanted outline only lowers
the counts.

Pair table
~~~~~~~~~~

The update unit takes the events of both bird's-eye lanes into one pair
table of six entries in distributed RAM. The global column is
``xg = col + lane_base``, with base 0 for lane 0 and ``LANE_WIDTH`` for
lane 1 (taken from lane 1's ``LC_LANE_BASE`` write). An event with
``x0 <= xg <= x1`` and ``y0 <= line <= y1`` is inside the footprint and is
dropped, and so is an event that arrives while measurement is closed. An
event of cameras i < j is also dropped if either side reaches the white
level of the other camera after that camera's gain:

* ``white[c] = min(255, (CLIP_HIGH * max(g[c], GAIN_MIN)) >> 9)``
* dropped if ``y_lo >= white[j]`` or ``y_hi >= white[i]``

Otherwise entry p gets

* ``s_lo += y_lo``, ``s_hi += y_hi``, ``n += 1``

with ``s_lo`` and ``s_hi`` 29 bits and ``n`` 21 bits wide. These widths are
exact for two lanes of at most 511 columns by 2,047 lines (2,092,034 pixels,
and 255 times that is below ``2**29``), so no sum wraps or saturates.

The read-modify-write takes one cycle. The table is read asynchronously, the
sums are formed and the entry is written at the next edge, so an event of
the same pair in the next cycle already reads the new value and needs no
bypass. When both lanes have an event waiting, lane 0's is served first and
lane 1's in the next cycle, and an event that waits is always served before
a new one.

No event is lost. Each lane sends at most one event every two cycles, so
only one event can wait and only for one cycle. Take both lanes sending in
cycle t. Lane 0's event is served in t and lane 1's in t + 1. Neither lane
can send again before t + 2, and by then nothing waits, which is the state
of cycle t again.

We need the partner test because the clip flag picks the pixels of a zone
by each camera's own sensor. Where a bright patch clips one camera and not
its neighbour, the pixels that pass are those that the clipped camera sees
below its white level, and near the patch's edge the other camera, which
resolves the edge differently, sees more of the patch there. With the gains
near their settled values the partner test cuts both cameras at the same
brightness of the scene. The levels follow the gains in use. A gain below
``GAIN_MIN`` is raised to it for the level, because a manual gain near zero
would otherwise give a level near zero, drop every event of its pairs and
hold the gains for good after a change back to auto. The program computes
the levels of the new gains and writes them (``LC_MATCH_WHITE``) in the same
run as the gains, so every level is current before the lane start, when
measurement opens. A simulation assertion in the update unit checks every level against
the gains in use at each served event.

Measurement is open from the lane start of frame n (the ``start`` pulse that
``frame_setup`` gives the lanes) until ``go`` of frame n+1. The table then
holds exactly the matching pixels of frame n outside the footprint, over
both bird's-eye lanes. Measurement runs in every mode, so the status is
there also with matching off. Only the gains depend on the mode.

Update
~~~~~~

The update runs once a frame in ``warp_clk`` as part of the frame-setup
program, which starts at ``go`` of frame n+1 (section "Frame setup"). Its
inputs are the table of frame n, the set V of cameras valid in frame n (the
``cam_valid`` bits that the lanes got at the lane start of frame n), the
outline bit of frame n (``OUTLINE_COUNT`` > 0 on the page that frame n was set
up with), the mode carried by this ``go`` and the gains g[c] in use during
frame n. A frame without a lane start keeps the V of the last lane start, and
a ``warp_clk`` reset sets V to 0. All arithmetic is on integers, ``/`` is a
floor division of non-negative values unless the text says otherwise, and
``trunc`` rounds toward zero.

#. Status of pair p with cameras i < j. ``COUNT[p] = min(n, 65535)`` and
   ``DIFF[p] = trunc(16 * (s_hi - s_lo) / n)``, saturated to signed 16 bits,
   or 0 when n is 0.
#. A pair is used if both its cameras are in V and ``n >= MIN_COUNT``. A
   camera has a pair if it is in some used pair, and a used pair joins its
   two cameras into one group. Three conditions hold the gains:

   * ``NO_PAIR``: some camera of V has no used pair.
   * ``NO_OUTLINE``: V is not empty and frame n had no outline.
   * ``SPLIT``: the cameras of V that have a used pair fall into more than
     one group. On four cameras that means exactly two used pairs without a
     camera in common, (0,1) with (2,3), (0,2) with (1,3) or (0,3) with
     (1,2).

   ``HELD`` is set if any of the three is. With V empty, ``HELD`` is 0 and no
   gain moves in auto.
#. In mode auto with ``HELD`` clear, for every camera c in V:

   * ``A[c]`` is the sum of c's own sums over the used pairs of c, and
     ``B[c]`` the sum of the other cameras' sums over the same pairs (both
     below ``2**31``).
   * ``r[c] = min(2**17 - 1, ((A[c] + B[c]) << 15) / A[c])``, or
     ``2**17 - 1`` when ``A[c]`` is 0. This is (A + B) / 2A with 16
     fraction bits, the factor that takes the camera half of the way toward
     its neighbours.
   * ``t[c] = (g[c] * r[c]) >> 8``, the moved gain with 8 more fraction
     bits (units of ``2**-17``).
   * ``D = 2048 * 256 - sum of 256 * g[c] over c not in V - sum of t[c]
     over c in V`` (signed), and ``delta = trunc(D / |V|)``. Adding delta
     to every target makes the four gains sum to four.
   * ``m[c] = t[c] + delta - 256 * g[c]``, ``lim[c] = (g[c] * STEP) >> 10``,
     ``step[c] = clamp(trunc(m[c] / 256), -lim[c], lim[c])`` and
     ``g'[c] = clamp(g[c] + step[c], GAIN_MIN, GAIN_MAX)``.

   A camera that is not in V keeps its gain exactly.
#. The other modes ignore the rule above. Off sets every gain to 512,
   freeze keeps them, and manual sets them to the manual gains of frame n+1
   (see "Modes").
#. The table is cleared, all six entries to zero, once the program has read
   it, and then the new gains and their white levels are written. Both come
   before the lane start of frame n+1.
#. The status goes to ``reg_clk`` as 17 messages through one
   ``cdc_handshake``, each ``{addr[4:0], data[15:0]}`` with ``addr`` the
   register address less 0x040: the four gains, the six counts, the six
   differences and ``MATCH_STATUS`` last.

======= ============== ===================================================
Bits    Field          Value in ``MATCH_STATUS`` (0x040)
======= ============== ===================================================
0       ``HELD``       any of the three holds, also shown as
                       ``STATUS.MATCH_HELD``
1       ``NO_PAIR``    a camera of V without a used pair
2       ``NO_OUTLINE`` V not empty and no outline in frame n
3       ``SPLIT``      the used pairs join the cameras of V in two groups
7:4     V              cameras valid in frame n
15:8    count          updates since ``por_n`` with this one, wrapping,
                       put in by the update unit. The first update
                       after power-up reads 1, as in release 2.1
======= ============== ===================================================

The status of an update reaches ``reg_clk`` within 100 us of its frame event.
That covers the page copy (10.2 us), the program up to its last message
(2,527 slots, 28 us) and 17 handshakes of well under a microsecond each.

The order of the steps matters, and each was chosen against a failing case.
A full move (factor (A + B) / A) does not settle, because front and rear
touch only left and right. With front and rear 1% above left and right, all
four cameras would move the whole difference at once, the sides would swap,
and every seam would flicker between +1% and -1% at 15 Hz. The half move
lets the two sides meet in the middle. The shift that makes the gains sum to
four comes before the step clamp. Shifting after the clamp breaks the step
limit (front, left and right at exposure 1.25 and rear at 0.8 move the rear
gain by 1.25% in one frame) and moves a camera that has no pairs, such as a
lost one. A frame in which a valid camera has no used pair holds every gain,
because matching only the zones that a view shows makes the hidden seams
worse. A reversing view that shows only the rear zones, with the rear camera
20% darker, would lower left and right to about 0.92 and leave the front
seams of the perspective view about 8% apart.

The two other holds cover cases that the footprint and the pair test miss.
With ``OUTLINE_COUNT`` 0 the footprint is empty, so the machine's body
counts as ground wherever the cameras see it, and 4,000 body pixels beside
40,000 ground pixels put a matched front camera near 1.09 (section
"Footprint"). We hold rather than guess a box. When the used pairs join only
two opposite zones, for example front-left and rear-right, every camera has
a pair, but nothing ties one group to the other. The shift to a sum of four
then moves the groups against each other on no measurement at all, and the
two seams that are not in view drift. The hold uses the outline bit of the
measured frame, not of the new page, because the sums were taken with that
frame's footprint.

The move is rounded toward zero, and so is its limit, so no move exceeds the
step and no camera ever moves more than half of its error. A camera
therefore stops once its half-way target is less than one gain step (1/512)
from its gain, and its mean can then still differ from its neighbours' by up
to about 2/g steps of 1/512. That is 0.39% at a gain of one and 0.49% at
0.8, and a zone between two such cameras can rest at twice that. Rounding
the move to the nearest step halves this band but lets two cameras of a
zone overshoot together. In the alternating case above it ends in a cycle
of one step each way, so the zone's sign changes every frame by 0.2%, and
the model's check of that case fails with it.

Update window
~~~~~~~~~~~~~

The update lengthens the frame-start chain, because it runs inside the
program at ``go`` and the lane start waits for the program to drain. The
program has 4,544 operations in as many slots, 486 more than without the
update, and the lane start follows ``go`` by 4,557 cycles when
``swap_done`` is already in. The bound on ``EVENT_LEAD`` in section "Frame
timing and latency" still holds with them. The slots of the update are those
that the generator prints (``make fsetup-gen`` on the working tree that
moved the update into the program):

================================ ============
Step                             Slots
================================ ============
loads of the table and inputs    9 to 314
table clear (``LC_MATCH_CLEAR``) 490
gain write (``LC_MATCH_GAINS``)  1,917
17 status messages               1,883 to 2,527
================================ ============

The RTL asserts in simulation that the gains never change between a lane
start and the next ``go`` and that every update has written its gains and
cleared the table before the next lane start. The gains therefore change
only while no lane renders.

The lanes take the gains straight from the update unit's registers, without
a copy of their own, because those registers hold still from the lane start
to the next ``go``. A lane that is still rendering when ``go`` arrives
(after a ``pix_clk`` reset, when the next frame event comes early) belongs
to a frame whose ring contents the display has already dropped, so its
pixels with mixed gains are never shown.

Two ``go`` pulses can come closer together than one program, because after a
``pix_clk`` reset the next frame event can follow at once. A ``go`` during
the program restarts it, and the update with it, with the mode of the new
``go``. If the clear had been written, the restarted update finds an empty
table, so in auto every valid camera is without a pair and the gains hold.
If it had not, the restarted update repeats the same update on the same
table and the same gains in use, because the gains change only from the gain
write, which comes after the clear. Off, freeze and manual give their gains
either way.

Modes
~~~~~

``MATCH_CONTROL`` selects the mode. ``regbank`` sends the mode with every
``go``, so a write takes effect at the update of the next frame event and
the gains it gives are used from the frame rendered after that event.

========== ==================================================================
Mode       Gains at each update
========== ==================================================================
0 auto     move by the rule above, or hold when ``HELD`` is set
1 off      512 for every camera
2 freeze   kept as they are
3 manual   ``MANUAL_GAIN[c]`` of the active page of frame n+1
========== ==================================================================

Measurement, ``HELD`` and the status run in every mode, but ``HELD`` holds
the gains only in auto. The manual gains are page registers, so they follow
the page flip like a view change. The program reads the low 10 bits of each
``MANUAL_GAIN`` register of the active page of frame n+1 and writes them
with its one gain write. A manual gain is used as written, also outside the
range of ``MATCH_GAIN_MIN`` to ``MATCH_GAIN_MAX``. Leaving manual for auto
continues from the manual gains, and the first update in auto clamps a gain
outside the range into it, which can move it by more than a step. Leaving off
for auto continues from one, and freeze continues from the frozen gains.

Lost cameras and resets
~~~~~~~~~~~~~~~~~~~~~~~

A camera that is invalid in frame n has no adding samples, so none of its
pairs has events and it takes no part in the shift. Its gain is held
exactly, and its neighbours move only on their other pairs. In the ring of
the test rig (front and rear each touch left and right) a lost front camera
leaves left and right with their rear pairs, so they still move. A valid
camera that is left without a used pair sets ``HELD``, and all four gains
hold. The
camera rejoins at its first complete frame and starts from its held gain.

=============== =============================================================
Reset alone     Effect on the matching
=============== =============================================================
``warp_clk``    Every gain is set to 512 and every white level to 255, the
                program and the update in it stop and start again at the
                next ``go``, and the table is cleared by the update unit's
                own clear sequence after the reset.
                Measurement stays closed until the next lane start, so the
                first update after the reset finds the table empty and no
                gain moves in auto. In freeze the gains stay at 512, so the
                frozen values are lost. A held message and the messages not
                yet sent are lost, so ``reg_clk`` can hold the gains and pair
                figures of two updates until the next update completes. The
                update count is reset by ``por_n`` only.
``reg_clk``     The status keeps its values, because its memory is cleared
                by no reset. Messages that arrive during the reset are
                acknowledged and dropped, and the next update sends a whole
                set again. ``MATCH_CONTROL`` and the setup fields are cleared
                by the power-up reset only, so the mode does not change.
``pix_clk``     The next frame event comes early, so the table holds only
                the part of the frame rendered before it. Pairs below
                ``MATCH_MIN_COUNT`` in that part are not used.
``sram_clk``    Cameras are invalid for one or two frames and are handled
                as lost cameras, with their gains held.
camera c        Camera c is invalid for one frame and its gain is held.
=============== =============================================================

Defaults
~~~~~~~~

============================ ======= ========================================
Setup register               Default Meaning
============================ ======= ========================================
``MATCH_STEP``               10      largest move a frame, in 1/1024 of the
                                     camera's gain
``MATCH_MIN_COUNT``          2048    matching pixels a pair needs to be used
``MATCH_CLIP_LOW``           20      Y at or below this before the gain is
                                     left out
``MATCH_CLIP_HIGH``          240     Y at or above this before the gain is
                                     left out
``MATCH_GAIN_MIN``           320     smallest gain (0.625)
``MATCH_GAIN_MAX``           819     largest gain (1.6)
============================ ======= ========================================

Step. A gain must not move by more than 1% from one frame to the next. The
limit is relative to the gain, ``lim = (g * STEP) >> 10``, which is at most
``g * STEP / 1024``. With a STEP of 10 that is 0.98% of g for every g, and 11
would allow 1.07% (8 steps at g = 745). At one the limit is 5 steps, at
0.625 it is 3 and at 1.6 it is 7.

Gain range. The exposures of the cameras may differ by factors from 0.8 to
1.25. The gains that match a mix are proportional to the inverse exposures
and sum to four. The largest is 1.370, for one camera at 0.8 beside three at
1.25 (4 x 1.25 / 3.65), and the smallest 0.703, for one camera at 1.25
beside three at 0.8 (4 x 0.8 / 4.55). The range of 0.625 to 1.6 contains
both with room. It holds the same mixes up to an exposure ratio of 1.8
between the cameras (smallest gain 4 / (1 + 3 x 1.8) = 0.625), against the
1.5625 of the required mixes.

Clip levels. The cameras deliver full-range Y, so a clipped sensor reads
255. Tested after the gain, a camera clipped at 255 beside a neighbour that
reads 184 passes a near-white level of 240 at gains of 0.78 and 1.22 (199
and 224), and a mostly clipped zone then drives the ratio of the two gains to
0.72 instead of 0.64. Likewise a black of 16 passes a level of 20 at a gain of
1.37. Tested before the gain, 240 and 20 leave out both, and the saturation
term catches a product above 4,095 after it. A level of 20 also keeps out the
darkest values, in which one code of the integer part is 5% of the value.
The partner test takes the same ``CLIP_HIGH``, because it asks whether the
other camera's sensor would have reached that level at the brightness that
this side shows. At the settled gains of the sunlit scene (0.80 and 1.22)
the front camera's white level is 192, so the left camera's pixels are cut
at 192 after its gain, and the left camera's own level saturates at 255.

Minimum count. A pair's means must be precise to well under the 1% bar. The
fraction that the integer part drops is spread evenly and adds a standard
deviation of 0.29/sqrt(n) codes to a mean, and sensor noise of s codes adds
s/sqrt(n). At 2,048 pixels these are 0.006 codes and s/45, against 0.2 codes
for 1% of a zone at Y 20. The count also decides when a zone is hidden. A
zone that a view shows only as a sliver of under 2,048 pixels (0.2% of the
bird's-eye half at full size) is not used, and its cameras then hold the
gains. The top-level testbench renders short frames, where lanes 0 and 1
together have 32 columns by 32 lines, 1,024 pixels. No pair can reach 2,048
there, so the matching holds unless a test lowers ``MATCH_MIN_COUNT``.
``MATCH_MIN_COUNT`` must be at least 1. At 0 a pair without pixels is used,
its camera's A is 0 and its gain rises by the step every frame.

Blend resources
~~~~~~~~~~~~~~~

The gain product takes the multiplier that the green colour product leaves
when it moves into fabric as shifted adds (section "Blend"). The colour
conversion gives the same integer
as before, so a lane keeps 9 multipliers: three vertical lerps, the
weighting of Yg, U and V, the red and blue colour products and the gain. The
product adds one stage, so ``blend`` takes 22 cycles. ``match_update`` has
no multiplier, because the update's arithmetic runs in ``frame_setup``'s
program.

The requirements let the capture and blend units grow by a tenth at most.
At release 1.2 the blend row (four ``blend`` and, from now on,
``match_update``) had 8,324 LUT4, 7,120 flip-flops, 36 multipliers and no
block RAM (``make unit-table`` at 82dd6c0), so it may reach 9,156 LUT4,
7,832 flip-flops and 39 multipliers, still with no block RAM. ``capture``
does not change.

Release 2.1 missed the LUT4 limit with 10,081, of which ``match_update``
took 1,417 with its sequencer, divider and multiplier. Release 2.2 closes
the row in two steps.

* ``match_update`` keeps the intake, the pair table with its footprint and
  partner tests, the gains and the white levels, and adds the load select,
  the decode of the constant writes, the table clear and one message
  register. It falls to 764 LUT4 and 263 flip-flops. The load select takes
  about 146 LUT4, and the program's copy of the pair table another 113,
  which keeps an address select off both the read-modify-write and the load
  path.
* The two normalization dividers of every lane become non-restoring, as
  ``project``'s are. A step keeps the signed remainder in [-W, W) and adds W
  where it is negative instead of restoring it, so the 13-bit select after
  each of the 24 subtractions goes, and the quotient bits stay exactly those
  of restoring division. The carry cells are placed by hand in
  ``blend_divide_step`` with the add or subtract choice on their C input.
  This saves 262 LUT4 in a measuring lane and 268 in the others and costs 20
  flip-flops a lane, because the partial remainder is 15 bits wide.

Counted module by module (each synthesized alone with ``synth_ecp5`` on the
working tree of release 2.2 before its commit), the row has 8,372 LUT4,
7,611 flip-flops, 36 multipliers and no block RAM: 1,923 LUT4 in a measuring
lane, 1,881 in the others and 764 in ``match_update``. The candidates that
the architecture names are smaller. The green product back on a multiplier in three
lanes would save 109 LUT4 for three multipliers, so it is not used, and
lanes 2 and 3 already carry no measuring logic (``MEASURE`` clear removes
36 LUT4 and 58 flip-flops). The figures of ``make unit-table`` are in the
unit sizes document.

Simulation uses the plain expression of the step, which the unit tests of
``make back-test`` and ``make match-test`` compare with the model. The
hand-placed form was proved equal to it by a yosys miter with the cell
models at the width in use, as ``project``'s steps are, and the same proof
fails when the cells' LUT function is changed. That proof is not yet part
of a make target.

Departures from the architecture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The design differs from the architecture in five places.

* One pair table in the update unit serves both bird's-eye lanes, where
  the architecture has one in each lane. The service order above shows that
  a single read-modify-write port keeps up with two lanes, and the six
  entries of 79 bits are held once.
* The update runs from ``go`` of frame n+1, inside the frame-setup
  program, where the field upgrade of the architecture runs it between the
  end of the last strip and the frame event. The window from ``go`` to the
  lane start is always there, while that window depends on ``EVENT_LEAD``
  and on every lane having finished. Running at ``go`` also gives the update
  the mode and manual gains of the frame it serves, and it keeps the
  outline bit and V with the measured frame.
* Measurement runs in every mode, so the counts and differences can be
  read with the matching off or frozen.
* The gain gets a multiplier by moving the green colour product into
  fabric, where the architecture offers a chroma vertical lerp. The green
  product is a constant, so a few shifted adds replace it, where a 13 by 6
  bit lerp would need three base-4 digit products and their sums.
* The update unit drops a pixel where one side reaches the other camera's
  white level (the partner test above). The architecture tests each camera
  against its own sensor only, and with that alone the sunlit scene's gain
  ratio settled at 0.683 against 0.640. The test costs 132 LUT4 as the
  unit table counts them, in the update unit (``make match-ooc``).

Verification
~~~~~~~~~~~~

The bit-exact model has the gain product, the clip flag, the pair table and
the update of this section, and the double-precision renderer multiplies the
Y of each sample by g/512 before the blend and limits it to 4095/16, the top
of the blend's 12-bit value, so the two compare like with like. ``make model-full`` runs the model frame by frame on static scenes
(measure, update, render the next frame with the new gains) and checks the
figures below. The settling bar of 60 frames is 2 s at 30 frames/s. At the
step limit a gain needs 42 frames to go from one to 0.703 and 36 to reach
1.370, so the step leaves about 18 frames of the 60 for the last half moves.

======================= =======================================================
Check                   Bar
======================= =======================================================
``match_alternating``   front and rear 1% above left and right at unit gains:
                        every zone below 1% within 60 frames and for 200 more,
                        with no alternation
``match_mixes``         each of the 81 mixes of exposures 0.8, 1.0 and 1.25:
                        every zone's mean Y step below 1% of its mean within
                        60 frames and for 200 more
``match_body``          matched rig with the machine's body in view: every
                        gain within one step (5) of 512 over the run
``match_sunlit``        a sunlit zone that clips one camera: the gains settle
                        near the ratio of the unclipped exposures
``match_reversing``     reversing view that hides the front zones: ``HELD`` in
                        every frame, no gain moves
``match_rejoin``        a camera invalid for some frames: its gain held
                        exactly, the others within the step, and after rejoin
                        it starts from its held gain
``match_no_outline``    uneven exposures and ``OUTLINE_COUNT`` 0:
                        ``NO_OUTLINE`` and ``HELD`` in every frame, no gain
                        moves, and the same table with the outline bit set
                        would move them
``match_split``         front camera turned 30 degrees left and rear camera
                        30 degrees right, so that only pairs (0,2) and (1,3)
                        are used: ``SPLIT`` and ``HELD`` in every frame, no
                        gain moves, and zone (0, 2) is off by more than 1%
every run               no gain moves more than 1% of its value in a frame
PSNR                    45 dB on every test view with gains applied
======================= =======================================================

On the tree of the matching commit (``runs/model/match.txt`` and
``runs/model/quality_gains.txt``) every mix settles by frame 41 and stays
below 1% (largest step after settling 0.999%), the largest move is 0.977%,
the body scene stays within 4 steps of one, the reversing view holds in all
260 frames, and the lost camera is held at its gain and rejoins from it. The
PSNR with gains is 50.25 to 64.37 dB. With the update in the frame-setup
program (``make model-full`` with ``MODEL_MATCH_THREADS=3`` on the working
tree over 5061fa5) every line of those six checks is the same, and so are
the PSNR figures with gains, because the rule is the same integer for
integer and the six scenes trip neither new hold (``match_mixes`` and the
scenes that include it take the machine's outline from the rig, and
``match_reversing`` holds by ``NO_PAIR`` as before). ``match_no_outline``
holds in all 260 frames where the same table with an outline would give
gains 507, 517, 514 and 512, and ``match_split`` holds in all 260 frames
with 83,190 and 81,614 pixels in its two zones and zone (0, 2) at -43.25%.
``match_no_outline`` and ``match_split`` also run in ``make model-test``.
``svm_match`` runs every update through the program and stops with an
error where the C++ rule gives other gains or status bits.

``match_sunlit`` misses its bar. The gain ratio of its clipped pair should
settle within 2% of the exposure ratio of 0.640, and every zone step below
1%. A zone whose means are biased cannot be matched together with the other
three zones of the ring, so the loop leaves part of the bias as a step in
each of them. We tried three ways of choosing the pixels of the clipped
zone:

============================================= ============ =================
Pixels kept                                   Gain ratio   Largest last step
============================================= ============ =================
clip flag on the interpolated ``Yb`` alone    0.683        2.76%
clip flag on each of the four taps            0.678        not recorded
clip flag and the partner test (in use)       0.657        1.20%
============================================= ============ =================

The first row is ``make model-full`` in the release runs of 2.0, and the
third is the ``svm_match`` command of ``make model-full`` run alone on the
commit of the partner test (``runs/model/match.txt``). The second was a copy
of the model that is not in the repository, and so were runs of a variant
of the partner test (both sides against the lower of the two levels) with
``MATCH_CLIP_HIGH`` from 160 to 224, which settled between 0.654 and 0.671
without a trend. The rest of the bias does not come from pixels near a
level. Binned by the front camera's value, the kept pixels of the zone show the left camera at
0.86 and 0.71 of the front camera's value below 144, against 0.64 for the
exposures: keeping a pixel because the front camera is below its level
keeps the pixels where the front camera reads low against the left one.

Two more ways were tried in the model alone, after the partner test:

* A margin around the left-out pixels inside the strip, which a lane could
  build without line memory because it walks each column of 8 lines in
  turn: a pixel counts only if its neighbours up to 1, 2 or 3 pixels away
  in the strip (left and right up to 3; a cross, a square, left and above,
  or left alone up to 2) are kept pixels of the same pair. The ratio
  settled between 0.658 and 0.660, further from 0.640 than without the
  margin. This was a copy of the
  model that is not in the repository.
* A pair left out of the update in a frame in which more than a quarter of
  its candidates (pixels with two valid cameras outside the footprint) are
  left out of its sums: ``svm_match --unused-share 4``, an option of the
  model only. Zone (0, 2) then loses half of its candidates and is never
  used, the other three zones form a chain without a loop, and the ratio
  settles at 0.6476, within the bar. Zone (0, 2)'s own step, measured on
  its kept pixels, stays at +2.37%, so the check still fails. The other
  five checks pass with the option, with the figures of the design
  (``make match-unused-share``, ``runs/model/match_unused_share.txt``).

The second shows that the kept pixels of the clipped zone are biased by
their choice: with the gains within 1.2% of the exposure ratio, the step
that they show is still 2.37%. In each of the five ways, pixels chosen by
their own values leave a bias in the step of the zone that clips, and the
two bars of ``match_sunlit`` are not met together. The option is not built
in the design, because it needs a count of every candidate per pair in the
lanes and the table and still misses the step bar.

``make model-test`` checks the update rule on hand-made tables: the full
move that flips and the half move that settles, the shift before the clamp,
a held camera, ``NO_OUTLINE``, and ``SPLIT`` on each of the three pairings
of opposite zones. Every one of these updates also runs through the
generated program (``update_by_program`` of the model), and the two must
agree on the gains, the white levels, every count and difference and the
four status bits. 4,000 random cases do the same with random tables
(empty, dark, saturating and rig-like entries and only two opposite zones),
gains, V, modes, outline bits and setup registers. In the run on the working
tree over 5061fa5 none of them differs, 798 move the gains, 473 hold by
``NO_OUTLINE``, 499 by ``SPLIT`` and 2,169 by ``NO_PAIR``, 1,804 differences
saturate and 84 have V empty. The comparison is seen failing on planted
differences in every run. ``make match-test`` runs the gain product and clip flag
of ``blend`` at each clip level, and the pair table and update of
``match_update`` against the model. The top-level cases are listed with the
interface's "Requests that meet".

Frame setup
-----------

``frame_setup`` turns the active page and the setup registers into the lane
constants and the outline overlay of a frame. On ``go`` it runs a fixed
microprogram on a small datapath, one operation per warp cycle, with every
constant write going out on the lane constant bus in program order. When the
program has drained it sends the overlay to ``video_out`` as soon as
``overlay_busy`` is low, and it pulses ``lane_start`` once ``swap_done`` of the
same frame number has arrived (before or after ``go``), with the low four
bits of the frame number as tag and ``cam_valid`` equal to the complete flags
AND the camera enables. A ``go`` that arrives while the program runs or while
the unit waits restarts it with the new frame. The constants change between
``go`` and ``lane_start``, so a lane must not read them in that window.

The program is generated by ``scripts/gen_fs_program.py``, which also writes
the C++ description that the model interprets (``model/frame_setup.cpp``), so
the RTL and the model run the same operations on the same integers. The
program has 4,544 operations and no idle slots, and ``lane_start`` follows
``go`` by 4,557 cycles (50.6 us at 90 MHz) when ``swap_done`` is already in.
The brightness update (see "Brightness update" below) takes 486 of those
operations, and ``LC_FOOTPRINT`` takes 86 more. The program must finish
within 8,000 cycles of ``go``, and the bound on ``EVENT_LEAD`` in section
"Frame timing and latency" allows at most 4,652 slots.

The program is held in a ROM of 4,608 words of 36 bits, addressed by a
13-bit program counter that stops at the last word. The generator fails,
with a non-zero exit and no files written, when the program has more words
than the ROM (option ``--rom-depth``, 4,608 by default), and the model
interprets the same words. ``make fsetup-fit-check`` runs the generator on a
ROM one word shorter than the program, which must fail, and on one of
exactly its length, which must pass.

Datapath
~~~~~~~~

Registers are 48-bit two's complement, and register 0 reads as zero. Results
are written back 7 slots after issue. There are no interlocks, because the
generator spaces every dependent pair and keeps one division in flight at a
time. Every result must fit in 48 bits. The model reports a range fault when
one does not, except for a MUL marked as truncating, whose high bits are
meant to be lost.

========== ===============================================================
Operation  Result
========== ===============================================================
LDI        16-bit signed immediate
LDP        page register, zero- or sign-extended, or only its low byte or
           its bit 0
LDS        setup field
ADD, SUB   ``a + b``, ``a - b``
ABS        ``abs(b)``
MIN, MAX   smaller or larger of a and b
MSKN, MSKP a if b < 0 (MSKN) or b >= 0 (MSKP), else 0
MUL        ``(a * b) >> s`` with b taken as a 35-bit signed number and s
           one of 0, 11, 14, 20, 22, 24, 26 and 30
SCL        ``2**min(max(imm - msb(a), 0), 33)``, where ``msb(0)`` is 0
SIN, COS   Q30 sine or cosine of the low 16 bits of a
DIVH       loads the remainder ``r = a`` and the divisor ``d = b``
DIVS       runs one quotient bit a cycle for ``qbits`` cycles on the low
           34 bits of a
DIVR       the quotient
WRC        lane constant write of ``(a * b) >> 11``
WRO        overlay field write of a
LDM        field of the update unit selected by the a field, zero-extended
========== ===============================================================

There is no shifter. A left shift by n is a MUL by ``2**n`` with s = 0, and
an arithmetic right shift by n is a MUL by ``2**(30 - n)`` with s = 30. WRC
scales its value in the same way, so a b of ``2**11`` writes a unchanged and
SCL gives the power of two for a bound (see the lane constants below).

A division of the program is ``q = (x << sh) / d`` for ``x >= 0`` with
``qbits`` quotient bits (at most 34), and ``2**qbits - 1`` when
``(x << sh) >> qbits >= d``, so also for d = 0. With ``n = qbits - sh`` the
generator gives DIVH the high part ``x >> n``, and the ALU compares it with d
in the same pass, which decides the saturation. DIVS takes the low n bits of
x at the top of a 34-bit word (a truncating MUL by ``2**(34 - n)``). Each of
the next ``qbits`` cycles shifts one bit of that word into the remainder,
subtracts d where it can and shifts the quotient bit in at the bottom, so the
word holds the quotient at the end. DIVR may issue ``qbits + 1`` slots after
DIVS. A signed division divides ``abs(x)`` and negates the quotient of a
negative x with MSKN and two SUBs. For example, the clip parameter
``t = (|a| << 24) / (|a| + |b|)`` with 25 quotient bits loads ``|a| >> 1``
with DIVH and puts bit 0 of ``|a|`` into the top bit of the DIVS word, and
its DIVR may issue 26 slots after DIVS.

The multiplier is six 18x18 products summed over three stages. The ALU is one
adder followed by a select among the sum, a and b. Every unit puts out zero
unless its own operation is in the last stage, so the write-back is an OR of
the units.

Sine and cosine use one table pair for the first octant, as in the Panoptic
camera thesis, section 4.2.2.1. Entry i (0 to 511) holds ``sin`` and ``cos``
of ``(16i + 7.5)`` angle units, rounded to Q30. An angle is folded into the
octant (``t`` or ``8191 - t`` in odd octants) and the result is taken from the
table pair at the same address with the step ``delta``, an odd multiple of
half an angle unit between -7.5 and 8.5 units:

* ``value = base + ((slope >> 13) * D) >> 14 - ((base >> 20) * H) >> 18``

where base, slope and D are (S, C, D) for the sine of the reduced angle and
(C, S, -D) for its cosine, ``D = round(delta * 2**27)`` and
``H = round(delta**2 / 2 * 2**38)`` (delta in radians). The octant then
selects sine or cosine and the sign. The largest error over all 65,536 angles
is 7 Q30 units (6.7e-9). The RTL stores the table as 1,024 entries of base
and ``slope >> 13``, addressed by the choice of sine or cosine and the index,
so that no select follows the EBR.

Lane constants
~~~~~~~~~~~~~~

Every triplet of a camera, plane and view is computed in a fixed internal
format and written with one power-of-two scale, chosen from a bound on
``|X|``, ``|Y|`` and ``|Z|`` over the whole view (both lanes). With the bound
in the units shown, its highest one at bit m and the internal values in Q32
(bird's-eye) or Q24 (perspective), the written value is the internal one
scaled by ``2**(21 - m)`` or ``2**(33 - m)``, so every Q of the view stays
below ``2**46``. SCL limits the exponent to -11 to 22. The tested register
sets need 3 to 11.

================= ============================ ======================================== ==========
Constants         Internal format              Bound                                    Scale
================= ============================ ======================================== ==========
Bird's-eye, q = 0 Q32 metres                   ``|B - T|_1 + S(2L + V)``, Q8            ``21 - m``
Ground, q = 0     Q24 metre-pixels, scale -d.z ``(|E - T|_1 + |Ez|)(F + L + V/2)``, Q12 ``33 - m``
Backdrop, q = 1   Q24 metre-pixels, scale d.n  ``(|E - T|_1 + D)(F + L + V/2)``, Q12    ``33 - m``
Selector          Q24                          ``(D + |Ez|)(F + L + V/2)``, Q12         ``33 - m``
================= ============================ ======================================== ==========

Here B is the bird's-eye centre with zero height, T the camera and E the eye.
The bird's-eye lanes get a zero selector and zero plane-1 triplets. In the
perspective lanes ``As`` is zero because the view has no roll. On the test
views the smallest Z of a visible sample is ``2**35.5``.

The slope ``M[c]`` is one more than the smallest M with
``64 * M * M >= R2MAX``, which equals ``(ceil(sqrt(R2MAX)) + 7) / 8 + 1``.
The program finds it with a six-step binary search on products.
``LC_INTRINSICS`` holds the page values, K1 to K3 sign-extended and the others
zero-extended. ``LC_ENABLE`` holds bit 0 of each camera's ENABLE register,
and the hatch and uncovered colours are ``RG << 8 | B[7:0]``.

Brightness update
~~~~~~~~~~~~~~~~~

The update of section "Brightness matching" is part of the program, so it
runs at every ``go`` and there is no second entry point. LDM (opcode 20)
reads the inputs from ``match_update`` with the timing of LDP. The unit
takes the select from ``frame_setup``'s ``page_addr`` output, which is the a
field one cycle ahead of decode, registers the selected field every cycle on
``load_data[47:0]``, and ``frame_setup`` registers it once more
(``match_data``) before its operand select. Selects outside this map read 0.

=============== ======================================================= ====
Select          Field                                                   Bits
=============== ======================================================= ====
0x00 + p        n of pair p (p 0 to 5)                                  21
0x08 + p        ``s_lo`` of pair p                                      29
0x10 + p        ``s_hi`` of pair p                                      29
0x18 + c        gain in use of camera c                                 10
0x1C            V, the ``cam_valid`` of the lane start of frame n       4
0x1D            mode of the last ``go``                                 2
0x1E            outline bit of frame n                                  1
0x20            ``MATCH_STEP``                                          8
0x21            ``MATCH_MIN_COUNT``                                     16
0x22            ``MATCH_GAIN_MIN``                                      10
0x23            ``MATCH_GAIN_MAX``                                      10
0x24            ``MATCH_CLIP_HIGH``                                     8
=============== ======================================================= ====

The results go out as WRC with lane mask 0, so no lane stores them, and
``match_update`` decodes them by address:

========= ==================== ================================================
Address   Name                 Data
========= ==================== ================================================
150       ``LC_MATCH_OUTLINE`` bit 0 set when ``OUTLINE_COUNT`` > 0 on the page
                               being set up. The unit holds it and copies it to
                               the outline bit of the frame at its lane start.
151       ``LC_MATCH_GAINS``   ``{g3, g2, g1, g0}``, 10 bits each, g0 in bits
                               9:0, the gains in use from now on. Written
                               exactly once a run, in every mode.
152       ``LC_MATCH_WHITE``   ``{w3, w2, w1, w0}``, 8 bits each, the white
                               levels of the new gains
153       ``LC_MATCH_CLEAR``   data ignored; the unit clears the six entries
154       ``LC_MATCH_MESSAGE`` bits 20:0 are ``{addr[4:0], value[15:0]}`` of
                               one status message. For addr 0 the unit counts
                               up and puts the new count into bits 15:8.
========= ==================== ================================================

The program reads the manual gains with LDP and writes no ``LC_GAIN_MANUAL``
(148). The generator adds four kinds of ordering edge to its schedule and
checks the slots it chose against them once more:

* no LDM before slot 8, because events taken up to ``go`` reach the table
  within two cycles of it
* every LDM of the table before the clear, and the clear before the gain
  write
* every LDM of the gains in use before the gain write
* consecutive messages at least 40 slots apart, in the order gains (addr 4
  to 7), counts (8 to 13), differences (16 to 21) and ``MATCH_STATUS``
  (addr 0) last

The unit holds one message until its handshake is free, and 40 slots are
more than one handshake takes while ``reg_clk`` runs. A message written while
one is still held replaces it and the older one is lost.

The rule is computed with the operations above. Flags are 0 or 1 and select
through the sign of their negation with MSKN, and the mode selects among the
moved gains, 512, the gains in use and the manual gains in the same way. The
eleven divisions use the divider's saturation:

========================= ============================ ===== ======
Value                     Division                     sh    qbits
========================= ============================ ===== ======
``r[c]``, four            ``(A + B) << 15 / A``        15    17
``DIFF[p]``, six, signed  ``(s_hi - s_lo) << 4 / n``   4     16
``delta``, signed         ``D / |V|``                  0     21
========================= ============================ ===== ======

With 17 quotient bits the quotient saturates at ``2**17 - 1`` exactly when
the rule limits ``r[c]``, also for A = 0. The difference saturates at 65,535,
and the clamp to signed 16 bits then gives 32,767 or -32,768 as the rule
does, and a mask on n gives 0 for an empty pair. ``|D|`` is at most
4 x 523,775 - ``2**19`` = 1,570,812, below ``2**21``, so ``delta`` never
saturates for a non-empty V, and with V empty it is not used. ``trunc(m / 256)`` is formed
as the floor of ``|m| / 256`` with the sign of m put back, after the clamp
to ``lim``, which gives the same step because the clamp is symmetric.

Outline
~~~~~~~

Vertices at or past ``min(OUTLINE_COUNT, 8)`` are replaced by vertex 0, and
edge i runs from vertex i to vertex i+1 (edge 7 back to vertex 0), so that
the last edge closes the polygon. Edge i is enabled only for i below the
count and when some of it survives clipping. In the bird's-eye view a vertex
maps to ``px = L + a/S`` and ``py = V/2 - b/S`` (with a, b the vertex in view
axes), through a Q18 reciprocal of BEV_SCALE. In the perspective view it maps
to eye coordinates and ``px = 3L + F*Xe/Ze``, ``py = V/2 + F*Ye/Ze``.

Each edge is clipped by Liang-Barsky with a Q24 parameter against the view
half (``0 <= px <= 2L`` or ``2L <= px <= 4L``, and ``0 <= py <= V``). In
the perspective view the same is done in eye coordinates, with a near plane
at ``Ze = 1/16`` m in addition, so a part behind or beside the eye is
dropped before the division. An edge whose entry and exit parameters meet is
disabled. The clipped ends are in Q8 pixels. ``ys`` and ``ye`` are the lines
of the upper and lower end (limited to ``0..V-1``), ``x0`` is the column of
the upper end shifted to 16 fraction bits, and
``dx = ((x_lower - x_upper) << 8) / (ye - ys + 1)``, truncated.
The lines of an edge therefore cover its whole column range once.

Verification
~~~~~~~~~~~~

``make fsetup-test`` checks that the committed program files match their
generator and runs the model against a double-precision computation of the
same geometry (``model/fs_reference.cpp``) on the standard view, a short
frame and 300 random sets of registers. The random sets move every camera by
up to 0.5 m and 20 degrees, pitch 25 to 65 degrees, K1 -0.35 to -0.2, K2
0.02 to 0.08, K3 -0.006 to 0, R2MAX 2 to 7, bird's-eye scale 0.008 to 0.05
m/pixel, eye height 1.5 to 12 m, backdrop 8 to 80 m, focal 350 to 1,400
pixels, and up to 8 outline vertices within 10 m, at full size or at random
short sizes. It fails on any range fault, on a program longer than 8,000
slots or than the 4,652 that the ``EVENT_LEAD`` bound allows, on a manual
gain or outline bit that differs from the page, and on an update write that
is missing, repeated, sent to a lane or out of the order above. Every run
also plants a corruption for each write check and fails unless each one is
caught. The update's
values themselves are checked against the C++ rule by ``make model-test``
(section "Brightness matching", "Verification"). The second row of the table below is ``build/fsetup/fs_test 5000
20480``, which sets R2MAX to 5.0 on every camera of 5,000 random sets. It is
not part of CI.

==================================== ============
Result (302 sets, 728,137 samples)   Value
==================================== ============
largest source position error        0.0012 pixel
same, 5,002 sets with R2MAX 5.0      0.0083 pixel
relative error of X/Z and Y/Z        2.3e-6
outline start column, slopes under 4 0.015 column
plane choice or Z sign different     none
==================================== ============

The source error grows at large angles off axis, where Z is a small
difference of large terms. ``make fsetup-rtl-test`` runs the RTL in Verilator
against the model on 62 register sets, a restart in mid-run, a ``swap_done``
of another frame with a busy overlay port, and a warp reset in mid-run, and
compares every constant write, the overlay and ``lane_start`` bit for bit. It
also fails if ``lane_start`` comes more than 8,000 cycles after ``go``.
Register values outside the tested ranges were not run, and a range fault
there is reported by the model only.

Capture, SRAM and bank swap
---------------------------

Capture
~~~~~~~

A trigger toggle seen in ``cam_pclk`` arms the capture unit, and the next
rising edge of VSYNC starts a frame with a frame-start marker. A trigger that
arrives during a frame arms the next one. Every HSYNC period inside the frame
is one line. It sends a line-start marker with its index, then one word for
every two pixels, up to ``CAM_WIDTH`` pixels. Pixels past that are dropped,
and an odd last pixel of a short line is dropped too. After ``CAM_HEIGHT``
lines the unit sends the frame-end marker and ignores further lines until the
next VSYNC. A VSYNC inside a frame ends that frame without a frame-end
marker. Frames without a trigger are ignored. The unit never resets itself
on a bad frame. Only its domain reset, held while the pixel clock is stopped,
clears the arming and the frame in progress.

A word that finds the FIFO full is dropped and raises a pending overflow,
which goes to ``reg_clk`` as one handshake message and sets
``STATUS.CAPTURE_OVERFLOW`` there. Drops while a message is in flight are
merged into it. The pending flag is cleared by ``por_n`` only, so a drop just
before a camera reset is still reported. When the pixel clock stops with a
drop pending, the health monitor reads the pending flag through a
synchronizer once it finds the clock lost, sets ``STATUS.CAPTURE_OVERFLOW``
then, and drops the waiting message when the camera rejoins.

SRAM controller
~~~~~~~~~~~~~~~

``sram_ctrl`` accepts one request every cycle. A read returns
``rsp_valid`` exactly ``READ_LATENCY`` cycles after the cycle of its request.
That is 6 by default and 8 in ``svm_top``, whose data input pads deliver two
cycles later. The derivation and the pad timing are in the SRAM timing
budget. ``rsp_perr`` is set when any byte of the
word fails its even parity, and the data is passed on as read.

A write must not be followed by a read on the same SRAM in the next cycle,
because the two drivers would overlap on DQ. ``pingpong`` guarantees this.

Bank swap
~~~~~~~~~

``pingpong`` takes capture words round robin and writes pixel words into the
write bank at ``c * 2**19 + line * 640 + word``, where the line comes from the
last line-start marker. A pixel word is written only if the camera has a
frame open (a frame-start marker since the last swap), the line index is
below ``CAM_HEIGHT`` and the line holds fewer than ``CAM_WIDTH / 2`` words. A
line counts as done when its ``CAM_WIDTH / 2``-th word is written. A camera
frame is complete if its frame-end marker arrives while the frame is open and
``CAM_HEIGHT`` lines are done.

The capture FIFOs sit with the cameras at the left of the die, so
``pingpong`` reads each of them through a near port (``fifo_bridge``), which
registers the FIFO's empty flag and head word on arrival and sends its read
enable from a flop. A near port delivers at most one word every 3 cycles,
41.7 Mword/s against the 20 Mword/s of a camera at 40 MHz.

On a frame event ``pingpong`` keeps taking words until every near port has
been seen idle, which is two cycles after its last word, pauses 3 cycles, and
then swaps. At the swap the write
bank's complete flags go out with ``swap_done`` and ``status``, every open
frame is closed, and the flags of the new write bank start at zero. Events
that arrive while a swap is in progress are ignored. Tile reads are accepted
in every cycle, and ``tile_rsp_valid`` follows the request by
``READ_LATENCY`` + 2 cycles (10 in ``svm_top``) across a swap as well.

The pause keeps a write from being followed by a read on the same SRAM. A
word taken in the last cycle of the drain reaches ``sram_ctrl`` as a write
request two cycles later, and the first tile read of the new read bank comes
one cycle after the swap. Two pause cycles therefore leave the one idle cycle
that the bus turnaround needs, and the third is margin. For example, with
the drain ending in cycle d, the last write request is in cycle d+2 and the
first read of that SRAM in cycle d+5.

The parity counts saturate at 0xFFFF and are cleared only by the power-up
reset. An ``sram_clk`` reset closes every open frame, clears the complete
flags and drops reads in flight, but keeps the write bank, which only the
power-up reset sets to SRAM A. The lanes therefore go on reading the bank of
the frame they render. The next ``swap_done`` reports no complete camera
unless a whole frame was written after the reset.

Crossing rules
~~~~~~~~~~~~~~

``cdc_fifo`` clears its pointers with a request and acknowledge in each
direction. A reset of one side blocks that side's port at once and raises its
request. The other side blocks its port when the request arrives through its
synchronizer, clears its own pointer a cycle later and acknowledges. The reset
side then clears its pointer, and both ports open once both handshakes have
returned to zero. A Gray pointer therefore changes only by a normal step or
while the far port is blocked. Words not yet read when either side is reset
are lost, and words written after both ports reopen are all delivered. If the
writer's clock is stopped during its reset, the read port stays empty until
that clock runs again.

Both ports of ``cdc_fifo`` are registered, because the two sides of a FIFO
usually sit in different parts of the die. A write passes one flop stage
before it reaches the memory, so ``wr_full`` rises early, when ``FULL_MARGIN``
(8) or fewer places are free, and a write that arrives up to
``FULL_MARGIN`` - 2 cycles after the writer saw the flag low is still taken.
The block RAM output passes a fabric flop before it leaves the FIFO, so the
first word of a burst is read one cycle later than from a bare FIFO, and the
rate stays one word a cycle. The capture FIFOs keep an unregistered write
(``WRITE_STAGE`` = 0), because their full flag is the overflow condition of the
camera. The tile server registers its fill writes and the full flags it
receives, and a lane's tile requests reach the tile server through a near
port as well.

``cdc_handshake`` acknowledges and drops a message that arrives while the
receiver is in reset (the frame event to ``regbank`` is the one exception: its
receiver is reset by ``por_n`` only, so a ``reg_clk`` reset alone never
drops a frame event), so the sender never waits on a receiver held in reset.
A message whose valid pulse is cut short by a receiver reset is lost as well.

Checking
~~~~~~~~

``make mem-test`` runs a testbench for each crossing module, ``capture``,
``sram_ctrl`` and ``pingpong``. The ``pingpong`` testbench drives two
``sram_ctrl`` instances into board models of the SRAMs, which report any
overlap of the FPGA and SRAM drivers on DQ as a contention error. Every fourth
display frame, two cameras stream a frame through the event, timed so that a
word is taken in the last cycle of the drain, and tile reads are issued in
every cycle around the swap. The testbench fails unless the closest write to
read spacing on an SRAM equals the pause plus the two cycles of the near
ports. The same testbench is built without near ports and with the pause cut
to 0 and to 1 cycle, and ``make mem-test`` fails unless both builds end in
contention errors on every seed.

Reference model and sizing
--------------------------

The bit-exact model (``model/``) renders a frame from the lane constants of
``frame_setup`` and the four camera frames as SRAM words, with the
arithmetic of this specification and nothing more. The testbench compares
the RTL with it bit for bit. A second renderer computes the same geometry in
double precision straight from the registers and rounds once, to 8-bit RGB.
We hold the bit-exact model to at least 45 dB PSNR against it on every test
view at full size, over the whole frame with the outline drawn, and we check
on every pixel and enabled camera of every test view that the pre-select
passes each sample that the exact cone test accepts.

Reference renderer
~~~~~~~~~~~~~~~~~~

The reference follows the geometry section literally, with the exact BT.601
coefficients (1.402, 0.344136, 0.714136, 1.772). Where this specification is
silent we decided as follows, and the bit-exact model agrees with each
choice.

* The chroma of SRAM word w sits on luma column 2w, as
  ``fc = (u & 127) >> 1`` implies, so the reference samples chroma at u/2.
* A ray that meets no plane (the ground is selected but the ray does not
  descend, or the backdrop is selected but the ray points away from it)
  shows the uncovered colour. In the lane constants such a ray has a
  negative hit divisor, so every camera sees Z below zero and is rejected.
* The outline follows the mapping of ``frame_setup``. Positions are
  pixel-edge coordinates (pixel x spans x to x + 1), each vertex pair is
  clipped 1/16 m in front of the eye and to its own half, ``ys`` and ``ye``
  are the floors of the end lines, ``x0`` is the column of the upper end and
  ``dx`` is the column span divided by ``ye - ys + 1``. The reference draws
  these edges unrounded with the covering rule, and the model takes ``x0``
  and ``dx`` with their 16 fraction bits.
* The exhaustive pre-select check also applies the cone test for
  ``0 < Z < 2**24``, where the normalization shifts left. The RTL never
  projects such a sample.

Test scenes
~~~~~~~~~~~

The scene generator renders a yard 28 m by 40 m with 5 m brick walls and a
sky, seen from a machine 3.5 m wide and 7 m long that faces north. The ground
has yellow marks every 2.5 m, white bars every 4 m, a red ring and a
band-limited texture. Every texture term is attenuated by the footprint of
the camera pixel that sees it, so the camera frames carry no aliasing. Each
camera pixel is traced along the ray that the calibration in the registers
gives, with chroma co-sited on the even pixel and filtered 1/4, 1/2, 1/4.

============ ====================== ======= ======= ==============================
Camera       Position (m)           Yaw     Pitch   Lens
============ ====================== ======= ======= ==============================
0, front     (0, 3.6, 2.6)          0       40      fx = fy = 560 px,
1, rear      (0, -3.6, 2.4)         180     40      centre (639.5, 399.5),
2, left      (-1.85, 0.5, 2.8)      90      50      k1 = -0.30, k2 = 0.05,
3, right     (1.85, 0.5, 2.8)       270     50      k3 = -0.003,
                                                    R2MAX 9270 (r2max 2.263)
============ ====================== ======= ======= ==============================

================ ===============================================================
Case             View
================ ===============================================================
``bev_rear``     bird's-eye 1.85 cm/px around the machine, rear perspective
                 from 3.5 m (focal 700 px, backdrop 12 m)
``overview``     bird's-eye 3 cm/px, perspective from 12 m high and 14 m behind
                 (focal 450 px); cameras 2 and 3 sit on the front corners at
                 (-1.75, 3.0, 3.0) and (1.75, 3.0, 3.0), yaw 40 and 320,
                 cameras 0, 2 and 3 pitched 20, so three cameras overlap ahead
                 on 27,438 bird's-eye and 8,192 perspective pixels
``corner_fold``  rear right corner, bird's-eye 1.2 cm/px and a perspective
                 from (2.2, -4.0, 2.5) looking south-east past the corner,
                 where much of the ground lies beyond the first lens maximum
                 of cameras 1, 2 and 3
``lost_camera``  ``bev_rear`` with camera 2 invalid
``sweep``        eight frames, view yaw, eye and bird's-eye rotation and scale
                 change every frame
================ ===============================================================

The test lens is not monotonic. Its image radius r·p(r) has a first
maximum at r = 1.505 (56.4 degrees, rd 0.8159), a local minimum at r = 1.826
(rd 0.8114) and its peak at r = 2.511 (68.3 degrees, rd 0.8643). Past the
first maximum a ray lands on the pixel of a ray nearer the axis, so every
test lens has its cone just inside that maximum (R2MAX 9270, where the
maximum is at 9279). Parts of the corners between the cameras are then
uncovered. With the machine's own footprint, 8.8% of the bird's-eye half of
``bev_rear`` and 14.3% of ``corner_fold`` show the uncovered colour.

``corner_fold`` shows the fold-back case of the design review. The cone
rejects 411,997 samples of it that pass the pre-select and land inside the
image (the ``folded`` column below), and ``make model-test`` requires more
than 1,000 of them at its short size. With r2max 6.30, the value used before,
the same view blends 464,566 pixels with a sample in the dip between
r = 1.505 and r = 1.999 (56.4 to 63.4 degrees), where the camera pixel shows
the ground of a ray nearer the axis. In 192,357 of them that sample is the
heaviest. Both renderers read the same camera frames, so PSNR does not show
this (56.75 dB), but the picture has a smeared ring along the cone edge. The
ground point at 71.6 degrees off axis lands on the pixel of the 28.3 degree
ray and is rejected at either r2max. The unit tests check both pairs.

Results
~~~~~~~

Full size with the generated ``frame_setup``, from ``make model-full``. The
``No outline`` column leaves out the pixels that either outline covers, and
``Folded`` counts the samples that only the cone keeps out.

=============== ========== ============== =========== ========= ======
Case, frame     PSNR (dB)  No outline     Pre-select  Folded    Bar
                           (dB)           misses
=============== ========== ============== =========== ========= ======
bev_rear        54.46      54.45          0           182,869   met
overview        53.89      53.88          0           228,458   met
corner_fold     54.56      54.56          0           411,997   met
lost_camera     53.09      53.09          0           182,869   met
sweep 0         54.46      54.45          0           182,869   met
sweep 1         56.15      56.42          0           197,616   met
sweep 2         54.71      55.16          0           257,615   met
sweep 3         54.33      55.76          0           300,905   met
sweep 4         54.18      55.04          0           299,514   met
sweep 5         55.73      57.05          0           293,870   met
sweep 6         55.18      57.43          0           304,708   met
sweep 7         54.70      54.87          0           338,604   met
bev_far         52.10      52.09          0           236,969   met
=============== ========== ============== =========== ========= ======

In the first frame of each case, every pixel but 33 to 48 is within 16 of
the reference in each channel, and 31 to 44 differ by more than 64 (207 at
most). The
outline costs up to 2.4 dB on the rotated ``sweep`` frames, although only 2
to 14 of its 2,900 to 7,500 pixels differ from the reference. ``frame_setup``
clips the edge ends in Q8 pixels, which moves a tilted edge by one column on
a few lines, and each such pixel is off by about 200 in a channel.

Lane and display race
~~~~~~~~~~~~~~~~~~~~~

The race model walks each lane's samples in the order of ``ray_gen``, one
sample a lane cycle, through a model of its ``tile_cache`` and one SRAM read
queue shared by the four lanes, and plays this against the display. The
cache follows the section "Tile cache and fill protocol". It has the same
classes, set hash, tags and victim rule, the rotation of each set, 8 miss
slots and the 128-sample latency FIFO. Pins are kept by FIFO
generation with 4-bit stamps, and the model lets a stamp alias after 16
turns as the RTL does. A sample that hits spends one cycle in C2, and one
with k misses spends k + 3, allocating lowest class first from its third
cycle. The victim sees the generation of three cycles before. A fetching
sample leaves the FIFO once every fill allocated before it has completed,
and never sooner than 4 cycles after it parks. These are the other rules and
the derated rates.

=============================== ===============================================
Item                            Value
=============================== ===============================================
Lane clock                      67.5 MHz (75% of 90 MHz)
Tile reads                      93.75 Mword/s shared (75% of what
                                ``tile_server`` reads, see below), so an
                                8-word tile holds the queue for 85.3 ns
Read order                      one tile at a time, urgent requests first
                                (strip at most one after the strip on
                                display), then the lanes round robin
Request                         the queue can start a tile 9 lane cycles
                                after its allocation
Fill                            the pop that a fill allows comes 18 lane
                                cycles after its last word leaves the queue,
                                and at least 5 lane cycles (a header and
                                four pairs) after the lane's previous fill
Frame event                     ``EVENT_LEAD`` lines before line 0, with
                                ``H_TOTAL`` from the frame's registers
Lane start                      10.6 us after the frame event for the flip
                                copy and two handshakes, then 4,557 lane
                                cycles (the program's 4,544 slots and 13
                                more), plus 263 (lanes 0 and 1) or 536
                                (lanes 2 and 3) cycles for the setup and the
                                seek to strip 0, and 43 from issue to C2
Pixel pace                      a pixel of n samples takes max(2, n) lane
                                cycles, because the two cameras of a pair
                                share one adder, and ``project`` holds up to
                                4 samples ahead of C2
Strip change                    4 lane cycles from the last pixel of a strip
                                to the first of the next; a seek to strip t
                                takes 2t + 13
Tail                            27 lane cycles from the pop to the ring write
Ring slot                       strip s may start once strip s - 2 is on
                                display
Deadline of strip s             column 0 of line 8s, less 0.2 us for the
                                ``done`` message
Late strip                      shown as fill; a lane still on strip s when
                                n >= s is on display (n >= 1 for strip 0)
                                drops it and seeks to n + 2 or the last
                                strip, and holds the done of that strip
                                until need n + 1 has arrived (section "Strip
                                sequencing"; ``--drop-seek 1`` gives the
                                former seek to n + 1)
Display                         at the deadline of strip n a lane's part is
                                shown from the ring if its last done that
                                has arrived is at least n, and is stale if
                                the slot holds another strip
=============================== ===============================================

The latencies are counted from the stages and not measured. The model
simplifies the RTL in these ways.

* The urgency of a request is taken at its allocation, and the read queue
  chooses a tile when it is free, from the requests that have arrived by
  then. The RTL registers the flag in C2 and its choice a cycle ahead.
* The request and fill crossings are fixed latencies, and a strip drop acts
  between two samples.
* Epochs, restart words, resets and the 64-cycle sweep are left out. The
  sweep ends before the first sample.

While a lane waits, ``tile_server`` issues a read in every ``sram_clk``
cycle and sends a tile's header with its first word, so an 8-word tile
takes 8 cycles and the server reaches 125 Mword/s (section "Requests and
fills", measured in ``server-test``). The bar takes its 25% margin on the
server's cycles, as it takes the margin on lane cycles from the 90 MHz that
the lanes run at, so the race reads at 93.75 Mword/s. The requirements size
the SRAM clock at 70% efficiency, and the same margin on that figure would
give 65.6 Mword/s. The model is also run there, and at the nominal rates
(lanes at 90 MHz, reads at 125 Mword/s), for the record. The server's
cycles beside the reads are a parameter of the model (``--server-extra``),
so the race reads at 93.75 MHz x w / (w + e) for tiles of w words and e
extra cycles. ``--release22`` gives the organisation of release 2.2:
16-word tiles in 32 sets, 18 cycles a tile, and one fill word a cycle in
lanes 2 and 3.

In the table, demand is the tile words of the whole frame with nothing
dropped, and the floor is the largest number of tap words that any one
strip index (four lanes) needs for the first time in the frame, which no
cache can fetch in fewer words. One strip time of reads is 22,222 words at
93.75 Mword/s, 15,550 at 65.6 and 29,630 at 125. Late counts are
lane-strips of 540.

The ring load bounds every read order. The strips a to b of all four lanes
can start no sooner than strip a - 2 is on display and must end by the
deadline of strip b, so their tile words must fit the reads of those b - a
+ 2 strip times. The ring load is the largest ratio of the two over all runs
of strips. Above 1 no read order meets the bar, whatever the lanes do.

============= =========== =========== ========= ========= ======= ======= =======
Case          Demand      Worst strip Floor     Ring load Late at Late at Late,
              (words)     (words)     (words)   at 93.75  93.75   65.6    nominal
============= =========== =========== ========= ========= ======= ======= =======
bev_rear      1,354,768   19,176      14,255    0.768     0       12      0
overview      2,067,168   53,536      36,108    1.980     80      122     39
corner_fold   567,016     9,288       7,628     0.368     0       0       0
lost_camera   1,058,176   15,496      10,465    0.595     0       0       0
bev_far       802,120     18,016      8,447     0.706     0       8       0
lane_heavy    569,896     13,808      6,985     0.544     0       0       0
event_lead    412,488     8,688       4,212     0.378     0       0       0
one_lane      540,128     12,856      6,785     0.504     0       0       0
one_lane_s0   436,888     9,624       4,438     0.425     0       0       0
side_lead     159,024     11,136      6,888     0.481     0       0       0
side_heavy    315,208     13,184      6,725     0.523     0       0       0
lane_late     450,080     11,432      4,952     0.499     0       0       0
shared_start  684,544     14,568      11,266    0.628     0       1       0
due_pair      538,352     15,624      7,509     0.577     0       2       0
three_overlap 1,316,352   18,080      14,473    0.699     0       4       0
sweep 0 to 7  1.19 M to   12,408 to   11,975 to 0.505 to  0       0 to 12 0
              1.35 M      19,176      14,255    0.768
============= =========== =========== ========= ========= ======= ======= =======

These are the results of ``make model-race`` (the race of ``make
model-full``) on the working tree of abb46dd with the model of this release
(``runs/model/race.txt``). No strip of any view is stale. The bar (every
strip in time at 93.75 Mword/s and 67.5 MHz) is met by every test view but
``overview``, which includes every view inside the range of the next
section. At 65.6 Mword/s ``bev_rear`` (and ``sweep`` frame 0, the same
view), ``sweep`` frame 1, ``bev_far``, ``three_overlap``, ``due_pair`` and
``shared_start`` miss as well, all of them outside the range. At the
nominal rates only ``overview`` misses.

The organisation of release 2.2 and the two steps between it and this one
give the following at the three rates (``make model-race-steps``, same
tree, ``runs/model/race_steps.txt``). Each row's bar reads at 75% of its
own server's rate, and its nominal rate is the server's full rate. The
late counts are totals over the 25 frames of the test views, and views
that are not named lose no strip at the bar.

================================= ======== ======== ======== ===========================
Cache and reads                   Late at  Late at  Late,    Late at the bar, by view
                                  the bar  65.6     nominal
================================= ======== ======== ======== ===========================
16-word tiles, 18 cycles a tile,  129      254      57       ``bev_rear`` 6, ``sweep``
lanes 2 and 3 one word a cycle    (83.3)            (111.1)  0: 6, ``bev_far`` 8,
(release 2.2, ``--release22``)                               ``lane_late`` 3,
                                                             ``side_heavy`` 2,
                                                             ``due_pair`` 2,
                                                             ``shared_start`` 1,
                                                             ``side_lead_short`` 3,
                                                             ``overview`` 98
16-word tiles, 17 cycles, header  118      254      53       ``bev_rear`` 2, ``sweep``
as its own entry                  (88.2)            (117.6)  0: 2, ``bev_far`` 8,
                                                             ``side_heavy`` 2,
                                                             ``due_pair`` 2,
                                                             ``shared_start`` 1,
                                                             ``side_lead_short`` 3,
                                                             ``overview`` 98
8-word tiles, 9 cycles, header as 96       174      52       ``shared_start`` 1,
its own entry, lanes 2 and 3 one  (83.3)            (111.1)  ``side_lead_short`` 1,
word a cycle                                                 ``overview`` 94
8-word tiles, 8 cycles, every     80       168      39       ``overview`` 80
lane paired (release 2.3)         (93.75)           (125)
================================= ======== ======== ======== ===========================

The second and third rows are ``svm_race --release22 --server-extra 1`` and
``svm_race --tile 2 4 --sets 64 --server-extra 1 --fill-words 2 2 1 1``.
The read rates are in brackets, in Mword/s. At 65.6 Mword/s both 16-word
rows read at the same rate and give the same figures. At the nominal rates
every row loses strips in ``overview`` alone. The 8-word tiles need both
the read in every cycle and the paired port in every lane, and only
together do they bring every view but ``overview`` to no late strip at the
bar. ``bev_far`` keeps its 8 late lane-strips with either 16-word row,
because lane 0 reads almost alone there and its 16-word tiles fetch 2.95
times the floor. Release 2.2's row repeats the figures of ``make
model-full`` at 57592de.

The design choices below were made with the 16-word tiles of release 2.2
at 65.6 Mword/s, where the race is closest to its bound, and the table
keeps that cache and rate. The 8-word tiles keep every choice. There ``sweep`` frame
3 has a ring load of 0.977 and loses a few lane-strips, so the lanes lose a
few percent of the reads that the ring allows. Four choices of the design
bring the race this close to the bound, and we changed one at a time to
see what each gives (``svm_race --strip-lines 8 --read-mwords 65.6
OPTIONS`` on the six cases, race model of b3e8f89 with the seek to n + 1).
On the five cases of the design's row the race model of the working tree
after 0f08749 gives 40, 29, 4, 0 and 0 with ``--drop-seek 1``, and 22, 10,
3, 0 and 0 with its own seek to n + 2.

========================================================================== ============ ========= ========= ========= ========= =======
Options                                                                    ``bev_rear`` ``sweep`` ``sweep`` ``sweep`` ``sweep`` All
                                                                                        2         3         4         7         views
========================================================================== ============ ========= ========= ========= ========= =======
``--class-rotation --read-order arrival --drop-passed`` (the cache before) 50           35        24        6         12        415
``--read-order arrival --drop-passed``                                     46           34        10        0         0         368
``--read-order round-robin --drop-passed``                                 49           33        8         0         0         368
``--drop-passed --no-urgent-level``                                        68           45        3         0         0         465
``--drop-passed``                                                          49           34        2         0         0         365
``--read-order round-robin``                                               43           29        7         0         0         334
``--read-order strip``                                                     43           29        5         0         0         334
``--no-urgent-level``                                                      42           30        3         0         0         346
none (the design)                                                          43           29        3         0         0         329
========================================================================== ============ ========= ========= ========= ========= =======

* One rotation for each class steps on every allocation in the class, so
  the way that a set gives up next has no relation to its own history. A
  rotation for each set, set to the way after the one last allocated there,
  evicts the oldest tile of the set. It cuts the words of a frame by 3% to
  14%, the worst strip of ``sweep`` frame 2 from 19,360 to 18,432 words and
  of frame 4 from 16,592 to 15,216, and costs 8 more distributed RAMs a
  lane.
* Lanes that are ahead of the display have slack, and a lane whose next
  strip is due does not. With urgent requests first, a heavy lane gets the
  reads that the lanes running two strips ahead would otherwise take.
  Alone, the flag in each request gave 68 late strips in ``bev_rear``,
  because a lane that was already late kept the queue for a strip that was
  shown as fill anyway, and a lane whose queued requests had been sent
  ahead of the display waited behind the others once it fell due.
* A lane therefore drops a strip as soon as it is on display, instead of a
  strip later. ``video_out`` chooses fill or the ring at column 0 of the
  strip's first line and sends the need message afterwards, so nothing that
  could still be shown is lost.
* The lane's urgency also goes to the tile server as a level, so its queued
  requests count as urgent once it falls due. Strict order by strip
  (``--read-order strip``) is no better.

With that cache, more miss slots (``--misses 16``), a deeper queue ahead
of C2 (``--front-queue 64``) or a one-cycle pixel pace (``--pixel-cycles
1``) each moved ``sweep`` frame 3 by a few lane-strips either way (0, 5 and
0). Near a ring load of 1 the count of late strips is that sensitive to
small changes.

The 8 miss slots and the 128-sample latency FIFO still suffice with 8-word
tiles. A fill's round trip at the bar is 9 lane cycles of request, 8 server
cycles and 18 lane cycles of fill latency, 485 ns, so 8 slots carry 8 x 8
words / 485 ns = 132 Mword/s a lane, more than the 93.75 Mword/s that the
four lanes share. With 16 slots (``--misses 16``) the bar loses 79
lane-strips against 80, one fewer in ``overview``, and with a 256-sample
FIFO (``--parked 256``) it loses 80. No other view changes, and the margins
move by 3.1 us at most. At 65.6 Mword/s either change moves a few views by
one or two lane-strips either way, and the totals rise from 168 to 173 and
171 (``runs/model/race_release23.md``). Samples wait for a free miss slot,
which means for the read queue, 17,610 to 1.55 M lane cycles a frame over
the four lanes at the bar, while pinned ways cost only 15 to 8,724.

These views miss at 65.6 Mword/s with 8-word tiles.

* ``bev_rear`` misses in its bird's-eye lanes beside the machine. There the
  side cameras see the ground at about 0.5 cm a camera pixel, so the
  1.85 cm output pixels need 2.0 words a sample. The cache fetches 1.35
  times the floor on the worst strip, 19,176 words against 15,550 at 65.6
  Mword/s, and its ring load over strips 58 to 71 is 1.098 there and 0.768
  at the bar. ``sweep`` frames 0 and 1 miss in the same way (ring load
  1.016 for frame 1).
* ``bev_far`` and ``three_overlap`` have ring loads of 1.009 and 0.999 at
  65.6 Mword/s, and ``due_pair`` and ``shared_start`` lose strips where
  two lanes fall due together (section "Supported view range").
* ``overview`` misses in every lane. Its bird's-eye lanes read the front
  camera at 3.2 and the corner cameras at 1.8 words a sample, and its
  perspective lanes at 1.4 to 1.6. The floor of 36,108 words a strip is
  above what the SRAM delivers at its full 125 MHz (29,630 words a strip),
  so no cache meets it.

At release 2.2, to find what limited ``bev_rear``, we changed one thing at
a time in the race (``svm_race --strip-lines 8 [--read-mwords 80] OPTIONS
tests/cases/bev_rear.txt``, race model of the working tree after 0f08749,
16-word tiles in 32 sets).

=================================================== =========== ======= =======
Options                                             Worst strip Late at Late at
                                                    (words)     65.6    80
=================================================== =========== ======= =======
none (the cache as built)                           24,192      22      8
``--misses 16``                                     24,192      24      8
``--misses 32``                                     24,192      22      8
``--lane-mhz 90``                                   24,192      24      6
``--sets 8192 --ways 16`` (no evictions)            18,816      13      0
``--tile 2 4 --sets 64`` (1,024 tiles of 8 words)   19,176      14      0
``--tile 1 1 --sets 64 --ways 32 --misses 64``      14,255      0       0
=================================================== =========== ======= =======

More miss slots do not help, because each one only waits longer in the read
queue. Full-speed lanes change little. A cache that never evicts still needs
18,816 words on the worst strip and loses 13 lane-strips, so capacity and
set conflicts are not the main cost either. What costs the words is the
tile. The samples of a strip need about 2 words each, spread over a band of
the side camera, and the 16-word tiles that hold them bring 1.70 times the
floor. Only a cache of single words reaches the floor, and it needs 8,192
tags and 64 miss slots a lane, far more than the distributed RAM of a lane
can hold. The 8-word tiles need twice the tags and stamps and, with the
reads of release 2.2, still lost 14 lane-strips at 65.6 Mword/s, so release
2.2 kept the 16-word tile. This release takes the 8-word tiles together
with a read in every cycle and the paired port in every lane, and the table
of release steps above shows that neither alone brings the views in.

The cache of 8 by 8-word tiles in 2 ways that came before release 2.2's
lost 2,807 lane-strips over the 12 frames of the older cases at 65.6
Mword/s and 1,120 at 90.9 Mword/s. Release 2.2's cache lost 304 and 120 on
the same frames.

Two-line strips fetch between 5% fewer and 17% more words than 8-line
strips with 8-word tiles. At the bar they lose no lane-strip on any view but
``overview``, which loses 408 of its 2,160, so the 8-line strip stands.

Supported view range
~~~~~~~~~~~~~~~~~~~~

The requirements allow 320 MB/s of tile reads, which is 80 Mword/s of 32-bit
words. At 70% efficiency that needs 114 MHz, and the SRAM runs at 125 MHz.
``tile_server`` reads an 8-word tile in 8 cycles while a lane waits, a
word every cycle. One 8-line strip lasts 8 x 2,200 / 74.25 MHz = 237.0 us,
and in that time the four lanes together can read the following.

========================================== ========= ==============
Rate                                       Mword/s   Words a strip
========================================== ========= ==============
Requirements' tile reads (320 MB/s)        80.0      18,963
``tile_server`` and SRAM at 125 MHz, a     125.0     29,630
word every cycle
The same less the race's 25% margin (bar)  93.75     22,222
SRAM at 70% efficiency                     87.5      20,741
The same less the 25% margin               65.6      15,550
========================================== ========= ==============

A lane also needs time of its own for each strip, and that is the second
term of the range. At each point of a strip a lane waits either for its
fill port or for its pixels, and it can overlap the two only as far as its
latency FIFO reaches. On heavy columns C2 waits for a free miss slot
after every tile, and on light columns it waits for ``ray_gen`` while the
port is idle, so the two times add up over a strip. The lane term walks the
lane's samples of a strip in order, with this cache, no way pinned and
nothing dropped, and cuts them into blocks of 128 samples, the depth of the
latency FIFO. That is 16 columns of an 8-line strip where a pixel has one
sample, and about 5 where three cameras pass the pre-select. Each block
costs the largest of three figures:

* its tile misses times the cost of a tile. That is the fill port's header
  and four pairs, 5 cycles, but never less than 8 words at the range's 80
  Mword/s, which is 6.75 lane cycles at 67.5 MHz. A tile therefore costs
  6.75 cycles in every lane.
* its pixel pace, max(2, n) lane cycles for a pixel of n samples.
* its tile misses and the tiles of other lanes that it waits for, 6.75
  cycles each.

The waits come from the read order. A lane whose strip is due shares the
tile server round robin with the other lanes that are due, so each of its
tiles can wait for one tile of each of them. After line 0 a lane becomes due
on strip s when the display starts strip s - 1. A lane that is still on an
earlier strip then has dropped it or is already late, and one on a later
strip is not due, so the lanes that a lane waits for are those on its own
strip. Lane j can hold up lane k on strip s at most min(T_j, T_k) times,
where T is a lane's tile misses on that strip. Before line 8 strips 0 and 1
are both due, and strip 0 must end by line 0, so the waits of strip 0 count
the other lanes' tiles of both strips, min(T_j(0) + T_j(1), T_k(0)).

The term cannot tell where in a strip the lanes meet, so it places the
waits where they cost most. A block with t misses holds at most t waits for
each other lane that reads on the strip. A wait costs nothing while the
third figure stays below the larger of the other two, and 6.75 cycles after
that. We fill the blocks in the order of their cost per wait (the cost of
the block's full room of waits, divided by that room) until the waits run
out, and count the last block pro rata. This gives an upper bound of the
worst placement, and ``svm_race`` prints it as ``share_cycles`` in the CSV.

Two examples show the size of the share. Lanes 0 and 1 that each read
1,000 tiles in the first 10 blocks of a strip and none in the other 20 have
own terms of 10 x 675 + 20 x 256 = 11,870 cycles. Their tiles cost 6.75
cycles already, so every wait counts in full and the term is 11,870 + 1,000
x 6.75 = 18,620, outside the range. A block of one-sample pixels with 20
misses costs max(135, 256) = 256 cycles, because the pixel pace hides its
tiles. Beside three other lanes its room of 60 waits raises it to 80 x 6.75
= 540, which is 4.73 cycles a wait, so a light block absorbs part of the
waits that a heavy one would pay in full.

The lane term of a strip is the sum over its blocks, and it depends on the
view registers only. A view is inside the supported range if its worst
strip needs at most 18,963 tile words over the four lanes, the
requirements' 320 MB/s, no lane term exceeds one strip time at the
bar's lane clock, 237.0 us x 67.5 MHz = 16,000 lane cycles, and
``EVENT_LEAD`` is at least 11 lines (section "Frame timing and latency").
``svm_race``
prints the two as ``demand_max`` and ``lane_cycles``, with the lane and
strip of the largest lane term (``worst_lane``, ``worst_strip``). It prints
``inside`` for a view inside the range, the limits that a view outside is
beyond in ``over`` (``words``, ``lane`` or ``lead``), and fails only if a
view inside misses the bar. Its CSV gives the term of every lane-strip, its share and the
lane-strip's tile words with nothing dropped (``demand_words``). The former
term (waits on strip 0 alone, for the others' strip 0 tiles, counted in
full, and blocks of 128 pixels) is still available as ``--range-share
strip0 --range-blocks pixels``.

The limit follows from the ring. A lane that is due on strip s has started
it by the time the display starts strip s - 1, since otherwise it would have
dropped strip s - 1, and it must end it one strip time later. The term
holds everything that the lane can wait for in that time, so a lane whose
every strip takes at most one strip time never falls behind, and the time
it gains while it runs ahead is left as margin. For example, a lane that
only fetched tiles would reach the limit at 16,000 / 6.75 = 2,370 tiles
(18,963 words, the shared limit) a strip in any lane. A strip that fetches
nothing costs 3,840 x 2 = 7,680 cycles. Strip 0 starts at the frame's setup and ends
at line 0, and the bound on ``EVENT_LEAD`` (section "Frame timing and
latency") gives it at least one strip time.

The bar reads at 93.75 Mword/s, so a strip of the range's 18,963 words fits
the shared reads of one strip time with 15% to spare. Where one lane reads
alone, the term follows the race closely but stays above it, because it
charges 6.75 cycles a tile against 5.76 at the bar. Lane 2 of ``side_lead``
has a term of 12,424 cycles on strip 0 and takes 11,433 in the race, lane 0
of ``one_lane_s0`` has 13,030 on strip 0 and takes 12,083, and lane 0 of
``one_lane`` has 15,683 on strip 66 and takes 14,405. Where several lanes
read on the same strip the term is higher by much more, because it places
every wait where it costs most.

The race of the test views now meets the bar on every view that is beyond
one limit alone, so the views that ``model-test`` keeps on the far side of
each limit show that the rule keeps them out, and no longer that the limit
is needed. With the 16-word tiles of release 2.2, ``lane_late``,
``side_heavy``, ``shared_start`` and ``due_pair``, each just beyond one part
of the lane term, lost 1 to 3 lane-strips at the bar, and
``side_lead_short`` lost 3. These are the views of ``model-test`` beside
the five views inside (``event_lead``, ``one_lane_s0``, ``side_lead``,
``lane_late`` and ``side_heavy``), from ``runs/model/race.txt``.

=============== ==================== =========== ============ =======
Case            Beyond               Worst strip Lane term    Late at
                                     (words)     (cycles)     93.75
=============== ==================== =========== ============ =======
bev_far         lane term, lane 0,   18,016      18,857, of   0
                own tiles                        which 1,580
                                                 are waits
shared_start    strip 0 waits,       14,568      19,505, of   0
                lane 3                           which 10,692
                                                 are waits
due_pair        waits on strip 5,    15,624      19,381, of   0
                lane 1                           which 6,129
                                                 are waits
side_lead_short ``EVENT_LEAD`` 10    11,136      12,424       0
=============== ==================== =========== ============ =======

``model-test`` also checks each limit on both sides with made-up figures
(18,960 and 18,968 words, 16,000 and 16,000.5 lane cycles, ``EVENT_LEAD``
11 and 10), since no test view is beyond the word limit alone.

``due_pair`` shows the waits on later strips. The front camera alone feeds
a bird's-eye view turned by 180 degrees, so lanes 0 and 1 read the same
columns of the same strips, 594 to 1,045 tiles each on strips 1 to 7.
Their own terms stay below 13,252 cycles, and the former term puts the view
inside at 13,252. In the race both lanes fall due together on strip 1 and
share the reads from then on. They keep up at the bar and lose 2
lane-strips at 65.6 Mword/s.

With release 2.2's cache we also looked for a view that is inside the range
and late. A script drew
550 register sets in five shapes: heavy strips 0 in lane 2 or 3 with the
other lanes reading on strips 0 and 1, bird's-eye views turned by 180
degrees that read nothing on strip 0 and most on strips 1 and 2 (front
camera alone), bird's-eye views turned by 65 to 115 or 245 to 295 degrees
that load lanes 0 and 1 on the same strips, perspective views looking down
beside the machine, and the ``overview`` rig with three cameras overlapping
ahead. It ran ``svm_race --strip-lines 8`` on each with the former and the
current term. With the former term 179 were inside and none was late. With
the current term 103 are inside and none is late. The 84 that moved out all
meet the bar, and 8 moved in, where the former term counted waits on strip
0 in full that the pixel pace of a light lane absorbs. A hill climb on the register values towards late views
inside the former term found ``due_pair``. It did not find the review's
other shapes (below). The script is not part of the repository, and the
search was not repeated with 8-word tiles.

The range is conservative by the run-ahead and by the placement of the
waits. ``lane_heavy`` (16,351 cycles), ``sweep`` frames 1 and 2 (18,486
and 16,980), ``three_overlap`` (17,288) and ``lost_camera`` (17,729) are
beyond the lane term alone and meet the bar with at least 242 us to spare.
A few heavy strips in a row fit in the two strips of run-ahead, and where
several lanes read on the same strips their heavy columns do not meet for
long enough to cost a strip. The architecture's section "Release 2.3:
reads back to back, tiles of 8 words, and margin on every seed" expected
``lane_heavy``, ``three_overlap``, ``lost_camera`` and ``sweep`` frame 2
inside the range with 8-word tiles, and a lane term of 17,498 cycles for
``bev_rear``. The model gives the terms above and keeps these views out.

With release 2.2's cache, three of the review's shapes could not be built
from the view registers with the test rig. A lane 3 near the limit on strip 0 beside three lanes
that read nothing on strip 0 and about 400 tiles on strip 1 needs a
coverage edge at line 8 in three lanes and not in the fourth, and the
camera cones meet the ground in curves, so the search came no closer than
lane 3 at 16,000 cycles on strip 0 with the others reading on both strips,
in time by 38.6 us at ``EVENT_LEAD`` 11 and outside the current term at
18,339. Four lanes heavy in the first blocks of strips 0 and 1 came no
closer than 37.7 us early (17,574 by the current term). Pixels of three
samples with misses after hits need three cameras on most pixels of a
lane, and on the ``overview`` rig no strip has more than 2.27 samples a
pixel (``three_overlap``), so blocks of 128 samples change its term by 26
cycles only.

The term replaces one that bounded a lane's tile words by its fill port
alone (15,059 words, 16 words in 17 cycles). That bound missed that the
port's time on heavy columns and the pixel pace on light ones add up within
a strip, and two views inside it, ``one_lane`` and ``one_lane_s0``, lost 5
and 6 lane-strips at the bar in lane 0. With the paired port and 8-word
tiles both are inside the range now, at 15,683 and 13,030 cycles, and meet
the bar by 259.6 us and 64.0 us.

With the requirements' 70% efficiency the margin would leave 15,550 words a
strip, below the range itself, and a view between the two figures would
meet the bar only where the lanes' two strips of run ahead absorb its heavy
strips. ``three_overlap``, ``bev_far`` and ``sweep`` frame 1 lie there and
miss at 65.6 Mword/s. The requirements' 320 MB/s and 70% and the plan's 25%
margin on tile words cannot all hold, since 75% of 20,741 words is 15,550,
below 18,963. We keep the requirements' 320 MB/s, the external figure, as
the range, and take the margin on the rate that ``server-test`` measures,
as the lane margin is taken on the lanes' own clock. Because the server
now reads in every cycle, the bar's 22,222 words a strip are 7% above the
plan's read figure of 20,700 (70% of the SRAM cycles), and the range's
18,963 words use 85% of them. Any change that makes ``tile_server`` slower
than 8.1 cycles a tile fails ``server-test``, and the bar must then be
rerun at the new rate.

The floor gives no bound from below. ``floor_max`` counts the camera words
that the taps of one strip need for the first time in the frame, which is
what any cache must read, so a view whose floor is above 18,963 words is
outside the range for any cache, and one above 29,630 cannot be read even
with every SRAM cycle. Our 8-word tiles fetch 1.04 to 2.31 times the floor
on the worst strip of the test views, because a sample that needs four
words can need four tiles, and ``bev_far``
(``bev_rear`` seen from 35 m with ``BEV_SCALE`` 0.080) fetches 2.13 times
its floor of 8,447 words (2.95 with 16-word tiles), so a small floor does
not put a view inside.

The test views give the following (``make model-race`` on the working tree
of abb46dd, in ``runs/model/race.txt``). ``event_lead_short`` and
``side_lead_short`` repeat ``event_lead`` and ``side_lead`` at
``EVENT_LEAD`` 10 and are beyond that limit alone.

============= ========= =========== ========= ======== ========== ========= ======== ========
Case          Floor     Worst strip Lane term Demand / Beyond     Ring load Late at  Late at
              (words)   (words)     (cycles)  floor    the range  at 93.75  93.75    65.6
============= ========= =========== ========= ======== ========== ========= ======== ========
event_lead    4,212     8,688       12,442    2.06     inside     0.378     0        0
corner_fold   7,628     9,288       11,850    1.22     inside     0.368     0        0
one_lane_s0   4,438     9,624       13,030    2.17     inside     0.425     0        0
side_lead     6,888     11,136      12,424    1.62     inside     0.481     0        0
lane_late     4,952     11,432      14,326    2.31     inside     0.499     0        0
sweep 5       11,975    12,408      14,400    1.04     inside     0.505     0        0
one_lane      6,785     12,856      15,683    1.89     inside     0.504     0        0
side_heavy    6,725     13,184      14,281    1.96     inside     0.523     0        0
sweep 6       12,346    13,272      15,117    1.08     inside     0.546     0        0
sweep 4       12,408    13,768      14,860    1.11     inside     0.539     0        0
lane_heavy    6,985     13,808      16,351    1.98     lane term  0.544     0        0
sweep 3       12,968    14,408      15,758    1.11     inside     0.592     0        0
shared_start  11,266    14,568      19,505    1.29     lane term  0.628     0        1
lost_camera   10,465    15,496      17,729    1.48     lane term  0.595     0        0
sweep 7       12,448    15,536      15,528    1.25     inside     0.630     0        0
due_pair      7,509     15,624      19,381    2.08     lane term  0.577     0        2
sweep 2       13,545    15,888      16,980    1.17     lane term  0.652     0        0
sweep 1       13,972    17,840      18,486    1.28     lane term  0.711     0        6
bev_far       8,447     18,016      18,857    2.13     lane term  0.706     0        8
three_overlap 14,473    18,080      17,288    1.25     lane term  0.699     0        4
bev_rear      14,255    19,176      19,626    1.35     words,     0.768     0        12
                                                       lane term
overview      36,108    53,536      47,708    1.48     words,     1.980     80       122
                                                       lane term,
                                                       for any
                                                       cache
============= ========= =========== ========= ======== ========== ========= ======== ========

``bev_rear`` (and ``sweep`` frame 0, the same view) is outside the range,
by 213 words on its worst strip and by 3,626 cycles on the lane term of lane
1 on strip 65, 8,937 of them waits. Its worst strip needs 19,176 words,
which is 80.9 Mword/s or 324 MB/s and just above the requirements' 320
MB/s, although its source words (14,255 a strip, 60.1 Mword/s) are well
within them. It meets the bar with 231.0 us to spare, and at the nominal
rates too. ``overview`` is outside the range for any cache, since its floor
alone needs 1.22 times every SRAM cycle. Bringing it inside would take
fewer camera words per output pixel, for example a camera frame decimated
by two for the minified parts of a view, or a limit on the view registers.

``bev_far`` is beyond the lane term by lane 0's own tiles. Lane 0 fetches
almost all of its bird's-eye half, and its lane term is 18,857 cycles, 1.18
strip times, of which 1,580 are waits. It meets the bar with 207.6 us to
spare and loses 8 lane-strips at 65.6 Mword/s.

For a bird's-eye view the floor grows with the camera words under each
output pixel, up to 4 words a sample when neighbouring samples no longer
share words. A coarser ``BEV_SCALE`` (more ground a pixel) or a camera that
sees the ground at a higher resolution therefore moves a view out of the
range. With the test rig, ``bev_rear`` with only its ``BEV_SCALE`` changed
gives the following (``svm_race --strip-lines 8`` on the working tree of
abb46dd with the model of this release). The view is inside the range up
to 1.4 cm a pixel and meets the bar up to 1.85 cm. From 1.5 cm on, lanes 0
and 1 read on the same strips near the machine and the waits put the lane
term over the limit. With 16-word tiles it was inside up to 1.2 cm and met
the bar up to 1.7 cm.

============ =========== ========= ========= ========= ======== ===========
BEV_SCALE    Worst strip Floor     Lane term Ring load Late at  Beyond the
(cm/pixel)   (words)     (words)   (cycles)  at 93.75  93.75    range
============ =========== ========= ========= ========= ======== ===========
1.0          9,592       8,817     12,597    0.384     0        inside
1.2          11,240      10,929    13,956    0.467     0        inside
1.4          13,936      12,311    15,400    0.556     0        inside
1.5          14,744      12,836    16,055    0.598     0        lane term
1.6          15,672      13,299    16,824    0.643     0        lane term
1.7          17,144      13,709    17,858    0.693     0        lane term
1.85         19,176      14,255    19,626    0.768     0        words, lane
                                                                term
3.0          29,752      15,546    28,456    1.193     13       words, lane
                                                                term
============ =========== ========= ========= ========= ======== ===========

Beyond the range
~~~~~~~~~~~~~~~~

A view beyond the range renders at full rate, but some strips come too late
and are shown as fill. The display never waits. At column 0 of line 8s it
shows lane k's part of strip s from the ring if the lane has reported that
strip done, and otherwise draws those 8 lines by 480 columns in the fill
colour (``FILL_RG``, ``FILL_B``), counts one strip in ``UNDERFLOW_COUNT``
and sets ``UNDERFLOW`` (section "Strips and underflow"). A lane that is
still on a strip once the display shows it drops the rest of it, seeks two
strips past the one on display and holds the done of that strip until the
skipped one has been drawn as fill (section "Strip sequencing"). A late
lane therefore costs whole strips of its own stripe, and no strip is ever
shifted, repeated, shown half done or taken from an older strip. The other
lanes' parts of the strip, the outline and the display timing are not
affected, and every strip that is shown is the exact picture. The next
frame starts from strip 0 with an empty cache, so nothing carries over, and
a view back inside the range is exact from its first frame.

For ``overview`` the race gives 80 fill strips of 540 a frame at the bar's
rates, and 39 at the nominal ones (lanes at 90 MHz, reads at the tile
server's 125 Mword/s). At the nominal rates lanes 0 and 1 lose 8 strips
each between strips 39 and 48, and lanes 2 and 3 lose 11 and 12 between
strips 41 and 61 (``make model-race`` on the working tree of abb46dd).

The seek to n + 2 replaced a seek to n + 1 in release 2.2. Once a lane had
used up its run-ahead on a long overload, the seek to n + 1 kept it late,
because the strip it sought to was due one strip time after the drop, less
the seek, and needed more than that, so it was dropped in turn, and so on
to the end of the overload. The race model keeps the former seek as
``svm_race --drop-seek 1``. With this release's cache only ``overview``
loses strips with either seek: 110 with the seek to n + 1 against 80 at the
bar, and 70 against 39 at the nominal rates (``svm_race --strip-lines 8
[--drop-seek 1] [--lane-mhz 90 --sram-mhz 125]`` on every case of ``make
model-full``, working tree of abb46dd). With the 16-word tiles of release
2.2 the late lane-strips of every view that lost any were these
(``--read-mwords 111.1`` for the real rates, race model of the working
tree after 0f08749). No other view lost a strip with either seek.

================== ========== ========== ========== ==========
Case               n + 1 at   n + 2 at   n + 1 at   n + 2 at
                   the bar    the bar    real rates real rates
================== ========== ========== ========== ==========
overview           128        98         82         56
bev_rear, sweep 0  23         6          0          0
bev_far            21         8          0          0
lane_late          4          3          0          0
side_lead_short    2          3          0          0
side_heavy         2          2          0          0
due_pair           2          2          0          0
shared_start       1          1          0          0
================== ========== ========== ========== ==========

The architecture expected 21 late lane-strips to fall to 8 for ``bev_far``,
21 to 6 for ``bev_rear`` and 128 to 98 for ``overview`` at the bar, and no
view to get worse. The seek to n + 2 gave exactly 8, 6 and 98. With the
seek to n + 1 ``bev_rear`` lost 23. Near a ring load of 1 the count moves
by a few lane-strips with small changes. With the lanes started one cycle
sooner (``--setup-cycles 4556``) ``bev_rear`` lost 21 and 8 with the two
seeks. ``side_lead_short`` was worse by one lane-strip. At ``EVENT_LEAD``
10 (outside the range) lane 2 ended strip 0 24 us late and was still on
strip 1 when it was shown, so it dropped strip 1. The seek to n + 1 then
rendered strip 2 in time, and the seek to n + 2 skipped it. A seek to n + 2 costs one strip more wherever the
overload ends on the dropped strip, and saves strips on every longer one.
The same happens on a few views at the other rates. At 65.6 Mword/s
``shared_start``, ``event_lead_short`` and ``side_lead_short`` lose 3
lane-strips against 2, and at 111.1 Mword/s ``side_heavy`` and
``side_lead_short`` lose 3 against 2, while ``overview`` falls from 152 to
131 and from 87 to 65. Views inside the range never drop a strip, so they
are not affected, and none of them is late at the bar with either seek.

A strip sought to n + 2 becomes urgent like any other, once it is at most
one strip past the one on display. Making it urgent at once (``svm_race
--seek-urgent``) takes reads from lanes that can still finish their own
strips. In ``overview`` with 8-word tiles and the header as its own entry,
lanes 0 and 1 seek to strip 36 and share the reads with lanes 2 and 3,
which then drop strip 35 and lose 36 as well. Over the 25 frames of the
test views the other rule loses more lane-strips than it saves in 10 of
these 12 pairs of cache and rate (``make model-race-steps`` on the working
tree of abb46dd, ``runs/model/race_steps.txt``).

============================================= ========== ========== ==========
Cache and reads                               Bar        65.6       Nominal
============================================= ========== ========== ==========
16-word tiles, 18 cycles (release 2.2)        129, 135   254, 267   57, 58
16-word tiles, 17 cycles                      118, 119   254, 267   53, 52
8-word tiles, 9 cycles, lanes 2 and 3 single  96, 103    174, 179   52, 54
8-word tiles, 8 cycles, every lane paired     80, 79     168, 172   39, 40
============================================= ========== ========== ==========

The first figure of each pair is the rule as built (urgent once at most
n + 1), the second the strip urgent at once. With this release's cache the
other rule changes only ``overview`` (80 and 79 at the bar, 122 and 126 at
65.6 Mword/s, 39 and 40 at the nominal rates), ``sweep`` frame 1 at 65.6
Mword/s (6 and 8) and ``three_overlap`` at 65.6 Mword/s (4 and 2). It
gains one lane-strip at the bar and loses four at 65.6, so the rule stays.

A lane still on strip 0 at line 0 keeps it until need 1 (line 8), although
the display has chosen fill for it. A second need message at line 0 would
let the lane drop it there and seek to strip 2 (``svm_race
--drop-strip0-line0``). That saves no lane-strip on any test view at the
bar, at 65.6 Mword/s or at the nominal rates. At 65.6 Mword/s
``shared_start`` loses one more, because its lane 3 ends strip 0 88 us late
and still ends strip 1 in time, and the drop at line 0 gives up strip 1.
With lane 0 of ``bev_rear`` held on strip 0 at the bar (``--stall 0 0
CYCLES``), the drop at line 0 saves strip 2 where strips 0 and 1 cannot
both end by line 8, and loses strip 1 where they can. The rule therefore
stays (``runs/model/strip0_drop.md``, working tree of abb46dd).

The hold of the done was needed on the test views as well with the 16-word
tiles of release 2.2. Without it (``svm_race --no-hold-report``) the race at
the bar showed one stale strip in each of ``overview``, ``side_heavy`` and
``side_lead_short``, a lane's part of a strip taken from a slot that holds
an older strip, with no underflow counted for it. With 8-word tiles only
``overview`` drops strips at the bar, and it shows no stale strip without
the hold either. With the hold none is stale, and ``svm_race`` fails if any
is. ``model-test`` also runs the race on a frame with no
camera and 64-column lanes, with lane 2 held up at the start of one strip
until that strip is on display, and checks which strips the display draws
as fill.

============================ ================= ===================== ===================
Held-up strip                Seek to n + 2     Seek to n + 1         n + 2 without the
                                                                     hold
============================ ================= ===================== ===================
40, still on it at n = 40    fill 40 and 41    fill 40               fill 40, 41 stale
0, still on it at n = 1      fill 0, 1 and 2   fill 0 and 1          fill 0 and 1, 2
                                                                     stale
133 of 135, at n = 133       fill 133          fill 133              fill 133
134 of 135, at n = 134       fill 134          fill 134              fill 134
============================ ================= ===================== ===================

Output latency
~~~~~~~~~~~~~~

A camera pixel written just after a swap is read after the next swap, one
frame period later, and the last display line that can use it is line
1,079 of the frame that starts 16 lines after that swap. Taking the swap at
the frame event, that is 1,125 + 16 + 1,079 lines and 1,920 columns, plus 5
clocks to the pads: 2,220.9 lines or 65.80 ms, against two camera frame
periods of 66.67 ms. The margin is 29.1 lines. ``EVENT_LEAD`` of 45 lines
still meets the limit by 275 pixel clocks (3.7 us), which leaves no room
for delay in the camera and its link, so 44 lines is the practical limit.
The real swap comes a few microseconds after the event (the crossing and
the capture FIFO drain), which only shortens the latency. ``svm_race``
prints this figure from the registers of each case.

Tile cache and fill protocol
----------------------------

Each lane's ``tile_cache`` checks the tags of a sample as soon as it arrives,
sends a request for every missing tile, and parks the sample in an in-order
latency FIFO. The sample leaves the FIFO once the fills it depends on have
arrived, reads its four words and passes the crossbar. A sample that is not
in range, is ``none`` or belongs to a camera whose ``cam_valid`` bit is 0 goes
through the same FIFO without a fetch, so order is kept, and leaves with zero
taps. Hits cost no stall, and one sample leaves per cycle.

Organisation
~~~~~~~~~~~~

A tile is 2 words by 4 lines (4 by 4 pixels), 8 words, at tile row
``ty = line / 4`` and tile column ``tx = word / 2``. Here ``word`` is the
word column of the camera frame (0 to 639) and ``line`` its line (0 to 799),
so a frame has 200 tile rows of 320 tiles. Each tile has a class,
``2*(ty % 2) + (tx % 2)``. The taps of a sample lie in at most a 2 by 2 block
of tiles, one in each class, so every class keeps its own tags and flags and
is looked up once per sample, without copies. The two word columns of a
sample share a tile column when ``wc`` is even, and its two lines share a
tile row unless ``vi % 4`` is 3, so a sample needs one, two or four tiles.

The data of a lane sit in four banks, and a word goes to bank
``2*(line % 2) + (word % 2)``. Each bank holds 2 words of every tile, those
of the two tile lines of its line parity at its word parity. The four taps of
a sample are therefore in four different banks for every alignment, and each
bank is read once per sample.

========== ========== ====== ====== ====== ======
``vi % 2`` ``wc % 2`` d00    d01    d10    d11
========== ========== ====== ====== ====== ======
0          0          bank 0 bank 1 bank 2 bank 3
0          1          bank 1 bank 0 bank 3 bank 2
1          0          bank 2 bank 3 bank 0 bank 1
1          1          bank 3 bank 2 bank 1 bank 0
========== ========== ====== ====== ====== ======

The slot of a tile is ``{class, set, way}`` (10 bits), and a word's bank
address is ``{class, set, way, (line % 4) / 2}`` (11 bits).

For example, a sample of camera 0 at ``ui`` 37, ``vi`` 11 reads word columns
18 and 19 of lines 11 and 12. Both words lie in tile column 9, so the sample
needs two tiles, (tx 9, ty 2) in class 1 and (tx 9, ty 3) in class 3, each
in set 7 of its class with tag {0, 1, 0}. d00 (line 11, word 18) is in bank
2, d01 in bank 3, d10 (line 12) in bank 0 and d11 in bank 1.

================== ============================================================
Item               Value
================== ============================================================
Slots              1,024 tiles (8,192 words), 4 classes of 64 sets by 4 ways
Set in the class   ``(tx/2 + 3*(ty/2) + 11*cam) % 64``
Tag                ``{cam, ty/2, (tx/2) / 64}`` (2 + 7 + 2 = 11 bits)
Victim             the lowest-numbered invalid way, else the first way that
                   is not pinned, counting from the set's 2-bit rotation,
                   which is set to the way after the one last allocated in
                   that set
Pinned             a parked sample of the current or the previous pin
                   generation uses the way
Miss slots         8, one request each
Latency FIFO       128 samples
Hit latency        10 cycles from acceptance to ``out_valid``, counted from
                   the stages and not measured
================== ============================================================

The tag carries what the set leaves open. In one class of one camera
a tile is named by ``tx/2`` (0 to 159) and ``ty/2`` (0 to 99). For a given set,
``(tx/2) % 64`` is ``(set - 3*(ty/2) - 11*cam) mod 64``, which the camera and
``ty/2`` of the tag fix, and ``(tx/2) / 64`` (0 to 2) gives the rest. No two
tiles of one camera frame therefore share a tag in a set. Note that a 2-bit
field taken from bits 6:5 of ``tx/2`` would wrap at ``tx/2`` = 128 and alias
word columns 512 to 639 onto 0 to 127.

Lookup pipeline
~~~~~~~~~~~~~~~

The lookup has three stages. C0 holds the accepted sample and works out its
tiles, sets and tags. C1 reads the four class tag memories (distributed RAM,
valid bit and tag per way) and compares. C2 holds the hit bits and either
allocates one tile per cycle or parks the sample. C1 reads the memories
afresh in every cycle it holds a sample, and C2 sets its own hit and valid
bits when it allocates. A sample never moves from C1 to C2 in a cycle with an
allocation, because only the sample in C2 allocates and it stays there.

A distributed RAM is 16 entries deep, so each class and way keeps its 64
tags and valid bits as four quarters of 16 sets, each quarter three blocks of
16 by 4 bits. C1 compares every quarter with the sample's tag, and bits 5:4
of the set then choose the result. A lane has 192 such blocks for its tags,
twice as many as with 32 sets. The pin stamps (4 bits for every class, way
and set) and the rotations (2 bits for every class and set) are in
distributed RAM as well.

The set hash is formed once, for the sample's own tile, and each class
takes it plus 0, 1, 3 or 4. A tile of another class lies at most one step
on in ``tx/2`` and in ``ty/2``, and such a step adds 1 or 3 to the set, so
only one short adder sits behind the shared hash on the way into C1.

The allocate decision (the miss flags, a free miss slot, request FIFO full
and the restart word) only loads a set of pending-write registers. The tag
memory and the miss base of the allocation are written from these a cycle
later, so their write enables come straight from flip-flops. In that cycle
the allocating sample may park and the sample in C1 may move into C2, and it
must already see the new tag. C1 therefore compares the pending write's way
of its set against the pending tag instead of the memory, which gives exactly
what the memory will hold a cycle later, including a miss on the tile that
the write evicts. This is the pipeline's only bypass. Without it the next
sample can take the same tile a second time, or the same invalid way as its
victim. The cycle behaviour is the same as with the write in the decision
cycle.

The victim is chosen over two cycles from the sets of the sample in C2. In
the first cycle the pin stamps of its four sets are read and compared with
the pin generation, and in the second the victim of each class is picked from
these and the valid bits. A sample allocates nothing in its first two cycles
in C2, so a sample with k misses stays there k + 3 cycles and a sample that
hits stays 1 cycle. Its own allocations do not disturb the victims of its
other classes, because each class has separate tables. A way that is still
being filled needs no test of its own. Until the sample that allocated it
parks, no other sample allocates, and after that the sample pins the way.

Pins use generations of the FIFO. Each sample that parks writes the current
generation, a 4-bit count, as the stamp of every way it uses. A generation
ends, and the count steps, when every sample of the generation before it has
left the FIFO. A way is pinned while its stamp equals the count or the count
less one. A stamp can alias after 16 generations, which only pins a way
longer.

Head of the FIFO
~~~~~~~~~~~~~~~~

The fills of one lane complete in the order of their requests, because they
pass one request FIFO, one queue in ``tile_server`` and one fill FIFO. Each
parked sample therefore records the number of allocations made so far, and it
may leave once the number of completed fills has reached that count. This
covers the tiles that the sample allocated and the tiles it hit while an
earlier sample's fill was still under way. After a restart word the re-sent
requests complete in miss slot order, so the head also waits until every
re-sent request has been filled. Both counts have 8 bits and are cleared at
a frame start.

Frame start and sweep
~~~~~~~~~~~~~~~~~~~~~

The valid bits are kept in the tag memories. On ``frame_start`` and when a
``warp_clk`` reset is released, the cache clears all 64 sets of every class
in a sweep of 64 cycles. ``in_ready`` is low in the ``frame_start`` cycle and
during the sweep. A lane needs more than 200 cycles after ``start`` before its
first sample, so the sweep costs no time.

The sweep also sets every rotation of the 64 sets to way 0. On ``frame_start`` the cache
frees every miss slot, clears both counts and steps the epoch, so every fill in flight
is dropped. Samples it already holds still come out in order, because the lane
counts one output for every sample it hands over. They come out with zero
taps, except the up to two samples that have already read their banks, which
keep their taps.

Requests and fills
~~~~~~~~~~~~~~~~~~

Requests travel through each lane's ``cdc_fifo`` to ``tile_server``.

=========== ====================================================================
Bits        Request word
=========== ====================================================================
35:32       epoch
31:29       miss slot
28:22       zero
21          urgent
20:0        word address of the tile's first word,
            ``cam * 2**19 + ty * 2560 + tx * 2``
=========== ====================================================================

A request is urgent if the strip of the sample that makes it is at most one
after the strip on display, which is the lane's last need message of its own
frame, or at most strip 1 before that message has come. The flag is
registered from the sample in C2 and can therefore be one cycle old. A
re-sent request is always urgent. Each lane also passes the flag of its
sample in C2 to ``sram_clk`` as a level through a two-flop synchronizer
(while C2 is empty, the flag of its last sample against the current need),
and a lane's next request counts as urgent if its own flag or the lane's
level is set. A lane whose older requests were sent ahead of the display
therefore does not wait behind the other lanes once it falls due.

After a drop the lane seeks to strip n + 2 (section "Strip sequencing"), and
by the same rule the requests of that strip become urgent only when the
display's message for n + 1 arrives. Making them urgent at once takes reads
from lanes that can still finish their strips, and in the race model it
loses more lane-strips than it saves at most read rates (section "Lane and
display race", design review V4).

``tile_server`` takes one request at a time, round robin among the lanes
whose next request is urgent, and round robin among all waiting lanes when
none is. A lane takes part once its restart word has been written. The
choice is registered, so it sees the request heads of the cycle before the
tile starts. The choice made in the cycle in which a tile is loaded is
dropped, because the lane just served and the round-robin position change
under it. A tile keeps the reads busy for 8 cycles, so every load still uses
a choice made after the previous load, and a lane that becomes eligible or
urgent in that cycle waits one cycle more.

The server reads the 8 words of a tile line by line through pingpong's tile
read port, word k (0 to 7) at ``base + (k/2)*640 + k%2``, and the responses
return in order. It picks the next tile while the reads of the current one
are in flight, so the first read of the next tile issues in the cycle after
the last read of the current one. While any lane waits and the queue has
room, a read therefore issues in every ``sram_clk`` cycle, 8 cycles a tile or
125 Mword/s (measured in ``server-test``, section "Checking"). From idle, the
first read issues 2 cycles after a request appears at the server's near port
(section "Crossing rules"). A near port passes at most one request every 3
cycles, which is enough for a lane alone.

Every word in flight holds one of 32 queue entries from its read until it
leaves, so read responses always have room while a fill FIFO is full, and a
full fill FIFO slows the reads instead of losing words. A tile has no queue
entry for its header. The entry of word 0 carries a first flag with the
lane, epoch and miss slot instead. The queue lets one entry out a cycle, once
its read response is there and the lane's registered full flag is low, and
writes the lane's fill FIFO as follows. The full flag holds every entry of
its lane, including an even word that writes nothing.

====================== ========================================================
Entry that leaves      Fill FIFO write
====================== ========================================================
word 0 (first flag)    the header entry, and word 0 is held as the even word
word 2, 4 or 6         nothing, and the word is held as the even word
word 1, 3, 5 or 7      the pair entry of the word and the held even word
====================== ========================================================

A tile therefore leaves in 8 cycles, as fast as it is read, and takes 5 fill
FIFO entries, the header and 4 pairs. The header always precedes its own
pairs, with no other entry of that lane between them. The queue can hold the
tail of one tile and the head of the next, for the same lane or another, but
its entries still leave tile by tile. A pair never spans two tiles, because a
tile has an even number of words.

Every lane's fill port is paired, two words an entry, and its fill FIFO holds
512 entries of 72 bits.

=============== ========================================== ====================
Entry           Bits 35:0                                  Bits 71:36
=============== ========================================== ====================
header          35:34 = 10, 31:28 epoch, 27:25 miss slot,  zero
                others zero
restart         35:34 = 11, others zero                    zero
pair j          tile word 2j (line j, word 0)              tile word 2j + 1
(j = 0 to 3)                                               (line j, word 1)
=============== ========================================== ====================

Both words of a pair are in the word format.

=========== ============== =====================================================
Bits 35:34  Kind           Other bits
=========== ============== =====================================================
00          data           31:0 SRAM data word, 33:32 zero
01          data, parity   as data, and the word is used as read and the error
            error          is counted by ``pingpong``
=========== ============== =====================================================

The lane decodes an entry by bits 35:34 alone. A fill is the header and then
pairs 0 to 3. The words of pair j lie on tile line j and differ in
word-column parity, so they go to banks ``2*(j % 2)`` (bits 35:0) and
``2*(j % 2) + 1`` (bits 71:36) at the same bank address ``{slot, j / 2}``,
and each bank keeps one write port. The port takes one entry a lane cycle, so
a tile takes 5 lane cycles, and the fill is complete after pair 3. A port of
one word an entry would take 9 lane cycles a tile, more than the perspective
lanes can spend on heavy strips (design review V2), and its header would need
an output cycle of its own.

The lane accepts a header only if its epoch is the lane's own and its miss
slot is busy. Otherwise it drops the header and the pairs after it, and the
miss slot is not freed. Pairs that arrive without a header are dropped, which
happens after a lane reset when the server finishes a tile.

A lane's 8 miss slots allow at most 8 fills of 5 entries in its fill FIFO,
41 of its 512 entries with a restart word. The fill FIFO does not back up
either, because the lane reads an entry in every cycle in which it is not
empty, and the server writes at most 5 entries in 8 ``sram_clk`` cycles to
one lane (78 M entries/s against the lane's 90 M).

Epochs and resets
~~~~~~~~~~~~~~~~~

The epoch is a 4-bit counter in each ``tile_cache``. It is cleared by the
power-up reset only and steps on ``frame_start``, on a restart word, and once
when a ``warp_clk`` reset releases. ``frame_tag`` is not used by the cache.

The data of a frame is right only if the lanes' ``frame_start`` for a frame
follows pingpong's swap for it, which the frame-start order gives
(``swap_done`` reaches ``frame_setup`` before it starts the lanes). A tile read
that overlaps the next swap can hold words of the next frame. This happens
only after the frame event, when the display has passed the frame's last
line, and the next ``frame_start`` invalidates the tile. ``tile_server``
therefore takes no action on ``swap`` and ignores ``frame_no``.

A ``warp_clk`` reset clears the cache and both crossing FIFOs of every lane.
The tile server does not see it beyond the blocked FIFO ports, and it goes on
with the tiles in its queue once they reopen. The cleared fill FIFO can then
receive the pairs of a tile whose header went out before the reset, and
these are dropped as pairs without a header. It can also receive whole fills
of requests made before the reset, and their headers carry the old epoch, so
the lane drops them with their pairs. An even word that the server held at
the reset is written with its odd word as the first entry of the cleared
FIFO and dropped in the same way. The lanes then wait for the next
``frame_start``.

An ``sram_clk`` reset clears the server's queue, its choice and its held even
word, the reads in flight in pingpong and ``sram_ctrl``, and both crossing
FIFOs of every lane, so queued requests and partly sent fills are lost. A fill cut off after its
header ends at its last complete pair, and a pair whose even word was held
at the reset is never written. After the reset the server writes one restart
word into every lane's fill FIFO before it serves that lane. A lane that
reads it steps its epoch, abandons a partly received fill and sends every
busy miss slot again, with the new epoch, before it allocates anything new.
A request sent between the reset and the restart word is then served twice,
and the copy with the old epoch is dropped. The lane keeps rendering its
frame, with the data that pingpong serves after its reset. A miss is not
allocated in the cycle of a restart word, because it would carry the old
epoch.

An epoch step at the lane, on ``frame_start`` or a restart word, can fall
while the server has begun the reads of the next tile before the last one's
data left. The step sets the lane's fill state to idle, so the rest of a
fill that it cuts is dropped as pairs without a header. Each tile's header
carries the epoch of its own request, and the lane restarts its fill state
at every header. A header of the old epoch that arrives after the step is
therefore dropped with its pairs, whether its tile's reads began before or
after the step, and the next header of the current epoch is taken as usual.
This covers a request that the lane wrote before it read a restart word and
that the server serves after writing it. No pair can arrive ahead of its
header, because the header leaves the queue with word 0.

Checking
~~~~~~~~

The fill protocol and the lookup pipeline are model-checked with ``make
model`` (record in ``runs/model_check.md``). Every model run must end with
no error and its liveness property proved, and every planted fault must give
a counterexample.

The fill protocol model has two lanes and the tile server with its read
queue and pairing register. Lane 0 has two miss slots and two tiles, lane 1
one of each. A fill is a header and 2 pair entries, the queue holds 2 words,
the request and fill FIFOs hold 1 entry each, and each lane can step its
epoch twice. This is the smallest size at which the tail of one tile and the
head of the next are in the queue together while an even word is held, both
for two tiles of one lane and for tiles of two lanes. The model names these
collisions as covers, and the run fails if one is never reached:

* two tiles of one lane in the queue, and tiles of two lanes
* a ``warp_clk`` reset of the lane at that point
* a frame start of the lane, with the next tile's word 0 still carrying the
  old epoch
* an ``sram_clk`` reset at that point, which cuts off a pair after its even
  word
* a restart word waiting in a fill FIFO at that point

With a queue of 1 word none of them is reached. A fill of 4 pairs only adds
more words of the same kinds, because the server's three cases (word 0 with
its header, an odd word with its pair, an even word held) all occur with 2.

The model checks that every pair is written into the slot of its own miss,
holds words 2j and 2j + 1 of that tile and, between a frame start and the
next swap, words of the frame on display. A header that arrives inside a
tile is an error, and so is a pair without a header unless a reset or frame
start cut off its fill. No tile may sit in two slots. Once new misses, swaps
and resets stop, every state must be able to serve every request and empty
every queue and FIFO.

The model settled three points of the server, which the RTL follows:

* A word is paired by its place in the tile (the ``odd`` bit of its queue
  entry), not by a flag that toggles, so the header beside word 0 cannot
  shift the pairing of a later tile.
* ``pair_low`` loads only while no even word is held, so the ``sram_clk``
  reset must clear ``pair_held``. Otherwise the next tile's word 0 is never
  loaded and its pair 0 carries a word of the tile that was cut off.
* The next tile's header must not be queued as an entry of its own ahead of
  the current tile's last read, because it then lands between that tile's
  pairs (design review V1).

The server in the model takes any lane with a waiting request whose restart
word has been written. That includes every order that the round robin and
the urgent level can give, so the checks hold for each of them, but the
fairness of the round robin is measured by ``server-test`` and not here. A
``warp_clk`` reset takes every lane at once in the RTL. In the model only
lane 0 has resets and frame starts of its own, because lane 0 can hold
either tile of an overlap, and a run with both lanes resetting (each with
one epoch step) is in the record.

The pipeline model follows the RTL cycle by cycle with 2 classes by 2 ways,
2 miss slots and a FIFO of 2, including the pending tag write and its
bypass. Class 0 has one set and three tiles, so its ways are evicted. Class
1 has a second set whose tile carries the same tag as the tile in its first
set. We run the model once without that tile, and once with it and without
the lone tile 1 to keep the run short. The second run checks that the bypass
compares the set as well as the class and way, which a model with one set
per class cannot see. The move to 64 sets changes nothing in the pipeline,
because sets are separate tables and a sample reads one set of each class,
so two sets in one class are enough.

Both models leave things out. The fill model has no latency FIFO and checks
the data of a tile as each pair is written, since a ready slot is never
written again. The pipeline model takes it as given that fills complete in
the order of their allocations, one in any cycle, which the fill model does
not check either, and it has no restart. The epoch does not wrap in the
models. In the RTL an old fill would be accepted only after 16 epoch steps
while the tile server holds it, and the server holds a tile only while a
fill FIFO is blocked by one reset.

``make server-test`` builds the ``tile_server`` testbench once and runs it
for four seeds, at read latencies of 10 cycles (pingpong's) and 3 cycles,
each twice. A run serves about 31,000 tiles and resets the server 40 times
in mid-traffic, and the fill FIFOs are randomly full in most phases. The
reference model keeps each lane's request FIFO, the pick rule and the
expected fill entries. The next tile may be picked from the request heads
and levels of any cycle since the current tile's first read, so a pick
counts as right if the rule allows it in one of those cycles. Every tile
must start with a read of the head request of its lane, its 8 reads must
follow in line order, and its fill must be a header and then pairs 0 to 3
with exactly those words. A header whose fill has fewer than 4 pairs, or a
pair 0 written before its header, is reported as a header between a tile's
pairs. The testbench also fails a pair without a header, a fifth pair, a
header whose bits 71:36 are not zero, a write more than 6 cycles after the
full flag rose, a fill entry before the
lane's restart word, and more than 32 words read and not yet written (two
words of slack for the held even word and the output register).

Every run measures the cycles a tile twice, over 2,000 tiles from the first
read of one tile to the first read of the tile 2,000 later, with the request
FIFOs kept non-empty and the fill FIFOs never full. The lanes waiting are
all four the first time and lanes 2 and 3 alone the second. A run fails
above 8.1 cycles a tile, a slack that covers only the start of the run.
These are the figures of ``make server-test`` on the working tree of abb46dd.

============== ============ ===================================
Lanes waiting  Read latency Cycles a tile over 2,000 tiles
============== ============ ===================================
0 to 3         10 and 3     8.000 (16,000 cycles) in every run
2 and 3        10 and 3     8.000 (16,000 cycles) in every run
============== ============ ===================================

``make cache-test`` runs two lanes for three seeds and four lanes for one,
each lane with its crossing FIFOs, all lanes on one ``tile_server`` and a
bank model with a read latency of 7 cycles and a parity error on every 97th
word. It checks the order of every sample and the taps of every fetching
sample against the bank image (about 82,000 samples a run, 12,500 of them
with taps), with local, tight, scattered, whole-image and single-set
streams. The single-set stream holds about 40 tiles of class 0 in one set,
some of them in word columns 512 to 639, so replacement runs on every
allocation.

Three scripted passes follow. The first sends fetching samples in blocks of
8 by 8 positions, so that ``ui`` and ``vi`` take every residue modulo 8
around tile edges, also along the frame's last word column, its last line
and at its corner. A run fails unless all 81 of these cases had the right
taps. The second sends one sample at the corner of every 2 by 2 block of
tiles of every camera frame, without a fetch, so that all 256,000 tiles
pass C2. For every tile the testbench compares the set and tag that C2
holds with the formulas of section "Organisation", and it fails a (class,
set, tag) that two tiles share. The third caches one tile in each of the 64
sets of each class, finds all 256 again, and must then miss on all 256
after a ``frame_start`` and again after a ``warp_clk`` reset alone.

Beside the victim rule, each lane's checker keeps a shadow of the valid bits
and tags, built from the request addresses and the formulas. A request for a
tile that the shadow holds fails, and so does a parking sample with a tile
that the shadow does not hold, which is how a wrong hit shows.

Eight frame starts, four ``warp_clk`` resets and four ``sram_clk`` resets
each fall while the server has begun the reads of one tile before the last
tile's data left its queue, as seen at the server's ports, and a run fails
if none of them met that case. A directed case asserts the ``warp_clk``
reset while ``tile_server`` holds an even word, eight times a run, and 5 to
7 of the 8 resets meet the word still held. It checks that the held pair is
the first entry of the cleared fill FIFO. Until the lane's next allocation
the lane must write nothing and must drop the headers of the old epoch, and
every miss slot must be free after the drain. Every completed fill is read
back from the data banks against the bank image.

A second directed case asserts the ``sram_clk`` reset while ``tile_server``
holds an even word, eight times a run, and the lanes keep their frame.
After every ``sram_clk`` reset the testbench checks the first pair that the
server writes to each lane after its restart word. The pair must hold words
0 and 1 of the tile whose header came just before it, where the tile's base
is taken from the read of its word 0. Note that the lane re-sends the miss
that the reset cut off, so the first tile after the restart word is always
that re-sent tile and never a new miss. A run fails unless the held lane's
first pair was checked after at least one of the eight resets, and in every
run of ``make cache-test`` on the working tree of 70b211d it was checked
after all eight.

A directed case also checks the pending tag write against a sample of the
same tag in another set. After a frame start, two samples go in on
consecutive cycles, each on a single class 0 tile with the tag
``{cam, 0, 0}``, in sets 0 and 1 (for camera 0, ``ui`` 0 and 8 on line 0).
The first misses into way w of set 0 while the second waits in C1. Five
cases cover w from 0 to 3, with way w of set 1 either invalid or holding
another tile. The second sample must miss, so the lane allocates exactly 2
tiles, and its taps must match the bank image. A run fails unless the second
sample was in C1 during the pending write in every case. These two cases
follow the traces of the planted faults BUG 5 of the fill protocol model and
BUG 6 of the lookup pipeline model.

The lane decodes an entry by bits 35:34 alone and never reads bits 71:70. A
pair with bits 71:70 at 10 or 11, which lie outside the word formats, is
therefore data like any other. The testbench sets bits 71:70 of half the
pairs to 10 or 11 on their way into the fill FIFO, and a run fails if a pair
at 01, 10 or 11 is taken as anything but data, or if no fill with each of
the three values is read back.

The testbenches read some state inside the RTL: the C2 sample, its blocks
and hit bits, the victim and pin state for the lane checker, the fill port's
state and the data banks, and the held even word of the server for the
directed reset. A renamed signal fails the build, not the run.

``make server-faults`` (outside CI) plants each fault below in a copy of the
RTL and runs the ``tile_server`` testbench (seed 1, latency 10) or the
two-lane ``cache-test`` build (seed 1). It fails unless every copy fails
with the message of the check named. The first 35 were caught on the
working tree of abb46dd and the last two, which also fail older checks of
``make cache-test`` (the read-back of completed fills, and the sweep counts
and taps), on the working tree of 70b211d.

=================================== ==========================================
Fault                               Check that catches it
=================================== ==========================================
urgent flag ignored                 pick rule
lane's urgent level ignored         pick rule
round robin from lane 0             pick rule
no restart word                     entry before the restart word
wrong miss slot in the header       fill entry against the model
word 0 in bits 71:36 of a header    bits 71:36 of a header not zero
row stride 642                      read order of a tile
full flag ignored                   write after the full flag rose
next tile loaded only when idle     cycles a tile (9.000)
header with word 2 instead of 0     header between a tile's pairs
even word written                   fifth pair of a fill
pair halves swapped                 swapped halves
word 0 not held                     pairs out of step
parity bit of the even word lost    parity bit of a pair's word
held flag on the unregistered full  pairs out of step
queue room flag a cycle late        more than 32 words in flight
urgent strip limit one late         urgent flag of a request
tile base at an odd word            request not at the first word of a tile
column crossing never seen          class use of a sample
no bypass of the pending tag write  request for a tile that the lane holds
re-sent request not urgent          urgent flag of a re-sent request
urgent level two cycles old         urgent level
rotation not written                victim way
highest invalid way first           victim way
set hash without bit 5 of tx/2      set of a tile
tag with bits 6:5 of tx/2           (class, set, tag) shared by two tiles
sweep of 32 sets                    misses after a frame start
bank address bit of the pair write  fill read back from the banks
pair banks crossed                  taps
fill done after pair 2              taps
restart on a parity error           no output for 3,000 cycles
fill state receive after reset      fill entry written after a warp reset
epoch kept at a warp reset          header of the lane's own epoch after a
                                    warp reset
bits 71:70 at 11 as restart         pair taken as a restart word
bit 71 kept out of the data         pair not taken as data
held word cleared by ``por_n`` only first pair after the restart word
bypass without the set compare      hit beside the pending write
=================================== ==========================================

Memories and multipliers
------------------------

The whole design fits the device, with its logic cells, block RAMs and
multipliers each more than 80% used. The figures are from the pack report
of ``make pnr`` (seed 1) at commit eafa312, and from the same synthesis and
pack (``scripts/synth.tcl``, ``nextpnr-ecp5 --pack-only``, as in
``make pack``) at commit be1aa95, after the step registers of ``cdc_fifo``
and the line flags of ``pingpong``.

================ ========= ========= ======== ======
Resource         eafa312   be1aa95   Device   Share
================ ========= ========= ======== ======
TRELLIS_COMB     71,654    71,557    83,640   85%
TRELLIS_FF       50,177    50,785    83,640   60%
TRELLIS_RAMW     2,541     2,541     10,455   24%
DP16KD           189       189       208      90%
MULT18X18D       132       132       156      84%
TRELLIS_IO       242       242       365      66%
EHXPLLL          3         3         4        75%
================ ========= ========= ======== ======

The share is that of commit be1aa95. The rest of this section uses the
figures of commit eafa312.

Block RAMs and multipliers
~~~~~~~~~~~~~~~~~~~~~~~~~~

The table breaks the block RAMs (EBR) and multipliers down by the rows of
the requirements' unit table, with the architecture's memory plan beside
them. The built counts are from the RTL and the out-of-context run records
in ``runs/ooc/``. The EBRs add up to 194, the 192 of the synthesis of
release 2.2 (``make release`` at 57592de) and two more for the paired fill
FIFOs of lanes 2 and 3. ``make synth`` on the working tree of abb46dd with
the cache and server of release 2.3 maps the design to 194 DP16KD (unit
sizes document, section "Tile cache row at release 2.3"). The multipliers
add up to the 132 of the pack of eafa312.

================================ ===================== ===== ===== ======== ===== ========
Requirements' unit               Built as              RAMs  Plan  EBRs     Mult. Mult.
                                                                   built          built
================================ ===================== ===== ===== ======== ===== ========
Capture, frame sync, write       ``capture`` x4        16    4     4        0     0
packing
SRAM controller, ping-pong       ``sram_ctrl`` x2,     4     0     0        0     0
arbiter, parity                  ``pingpong``,
                                 ``tile_server``
View direction, sine/cosine,     ``ray_gen`` x4,       8     2     8 + 16   36    16 + 8
camera select                    ``frame_setup``
Projection                       ``project`` x4        4     8     0        48    68
Tile cache and bank crossbar     ``tile_cache`` x4,    72    88    80 + 12  0     0
                                 lane FIFOs x8
Bilinear and inverse-distance    ``blend`` x4          0     0     0        24    36
blend
Reorder, overlay, video out      ``video_out``         10    72    72       0     0
Register bus, calibration,       ``regbank``           4     2     2        0     0
health monitor
(none)                           ring address in       0     0     0        0     4
                                 ``lane`` x4
Total                                                  118   176   194      108   132
================================ ===================== ===== ===== ======== ===== ========

The plan column takes the upper end of the architecture's reorder ring
(60 to 72) and counts its reciprocal seed tables under projection. These are
the block RAMs as built:

* Each lane's part of the reorder ring takes 18 EBRs. It holds 3 strips of
  8 lines by 480 columns of 24 bits (276,480 bits, 15 EBRs at full use) in
  4K by 4 mode, as three blocks of 4,096 words by six nibbles, so each
  3,840-word strip sits in 4,096 words. The unread blocks hold their outputs
  at zero, which lets the read combine the twelve blocks with an OR.
* Each ``tile_cache`` has 16 EBRs of data (4 banks of 2,048 words, 1,024
  tiles of 8 words) and 4 for its 128-sample latency FIFO. Its tags, valid
  bits, pin stamps and rotations for 64 sets are in distributed RAM, 278
  blocks of 16 by 4 bits a lane with the miss bases (unit sizes document,
  section "Tile cache row at release 2.3").
* The lane request FIFOs and the capture FIFOs take one EBR each (512 by 36
  bits). Every lane's fill FIFO takes two (512 by 72 bits).
* ``frame_setup`` takes 16: 9 for its program (4,544 of 4,608 words of 36
  bits, as a 4,096-word and a 512-word part, because a 4,608-word case ROM
  maps to 8,192 words), 4 for its register file (two read copies of 256 by 48
  bits) and 3 for the sine/cosine table pair (1,024 by 49 bits).
* Each ``ray_gen`` keeps its lane constants (256 by 48 bits) in 2 EBRs. Its
  five selector steps sit in a distributed RAM of 8 by 48 bits, so that no
  walk logic drives a block RAM address.
* ``regbank`` keeps the shadow and the active page in one EBR each.

The reorder ring makes most of the difference from the requirements' table,
whose 10 EBRs hold two 2-line strips of the whole width. A lane that is late
for one strip must not lose the next, so each lane has three strips and
exchanges strip numbers with the display (design review, row R1). The strip
height stays at 8 lines because two-line strips fetch between 5% fewer and
10% more tile words and lose 0 to 553 of their 2,160 lane-strips at the
bar's rates, 13 of them in ``sweep`` frame 3 where 8-line strips lose none
(section "Lane and display race", ``make model-full`` at 033bc30), and the
SRAM read rate is the scarcer resource. That is the reason recorded for the EBR total (design review,
row R10).

The other differences from the plan are smaller. The tile tags moved into
distributed RAM, which freed 16 EBRs, and the latency FIFOs took them back.
``project`` and ``blend`` use pipelined dividers instead of seed tables (8
fewer), while the program and register file of ``frame_setup`` with a third
EBR for its table (14 more) and the ``ray_gen`` constant stores (8) were not
in the plan, and the word pairs of every lane's fill port take 4 more. 14
EBRs remain free.

Each lane used 31 multipliers at eafa312: 4 in ``ray_gen`` (Zh*M of the
pre-select, one per camera), 17 in ``project``, 9 in ``blend`` and one for the
ring address. ``frame_setup`` uses 8, six for its 48 by 35 bit multiplier and
two for the sine/cosine step. The total was 4 x 31 + 8 = 132. The front end
takes exactly the requirements' 21 a lane for view direction and projection
together, but the split differs. Sine and cosine are computed once a frame in
``frame_setup`` rather than in every lane, and ``project`` puts the high parts
of Xm*R, Ym*R and h2*r2h on second multipliers, which took each of them from
about 300 to about 50 LUT positions (``runs/ooc/project.txt``). ``blend`` does
its colour products on three multipliers instead of about 800 LUT positions
of shifted adds (``runs/ooc/blend.txt``). Since addff1a the ring address
comes from a table of slot and row offsets in the second of two write
stages, so a lane has 30 multipliers and the device 4 x 30 + 8 = 128, three
more a lane than the 27 of its placement region in the architecture.

The pack of fd377f3, after the ``ray_gen`` increments moved from distributed
RAM into flip-flops, has 67,426 TRELLIS_COMB (80%), 60,712 TRELLIS_FF (72%),
1,653 TRELLIS_RAMW, 189 DP16KD and 128 MULT18X18D. The tables of this section
keep the figures of eafa312.

Logic cells
~~~~~~~~~~~

The requirements' table gives the design about 50,000 LUTs, and the packed
design needs 71,654 TRELLIS_COMB cells, 43% more. That figure of the
requirements is not met. About 14% of the device's logic cells are free.

In the table, COMB is nextpnr's TRELLIS_COMB count of the unit out of
context, in which a CCU2C carry cell takes two cells and a 16 by 4 bit
distributed RAM four. For ``capture``, ``sram_ctrl``, ``pingpong`` and
``cdc_fifo`` the run records give nextpnr's LUT4 count instead.

================================ ============================= ======== ========
Requirements' unit               Built as (COMB each)          LUTs     COMB
================================ ============================= ======== ========
Capture, frame sync, write       ``capture`` x4 (268)          2,800    1,072
packing
SRAM controller, ping-pong       ``sram_ctrl`` x2 (34),        3,000    1,350
arbiter, parity                  ``pingpong`` (642),
                                 ``tile_server`` (640)
View direction, sine/cosine,     ``ray_gen`` x2 (4,977),       10,400   26,155
camera select                    ``ray_gen`` x2 (7,121),
                                 ``frame_setup`` (1,959)
Projection                       ``project`` x4 (4,298)        12,800   17,192
Tile cache and bank crossbar     ``tile_cache`` x4 (2,784),    11,200   12,072
                                 ``cdc_fifo`` x8 (117)
Bilinear and inverse-distance    ``blend`` x4 (2,764)          6,000    11,056
blend
Reorder, overlay, video out      ``video_out`` (2,856)         2,400    2,856
Register bus, calibration,       ``regbank`` (1,609)           1,400    1,609
health monitor
Total                                                          50,000   73,362
================================ ============================= ======== ========

The unit figures add up to 2.4% more than the pack, which is close enough
to show where the cells go. The four lanes take 63,580 of them against the
requirements' 40,400. The run records give these causes:

* ``ray_gen`` steps X, Y and Z of every camera exactly, with an accumulator
  and an increment table per value (12 values in the bird's-eye lanes, 25 in
  the perspective lanes). The perspective lanes also select between the two
  planes, a 492-bit multiplexer (``runs/ooc/ray_gen.txt``). Since then the
  two cameras of a pair share one adder and step memory, and the unit takes
  2,479 and 3,538 COMB out of context with one and two planes.
* ``project`` spends about 670 logic cells on the three normalization
  windows, 450 on the reciprocal, 390 on the weight division and 290 on the
  square root (``runs/ooc/project.txt``, 3,587 cells in all since the
  non-restoring units).
* ``blend`` spent about 880 logic cells on its two dividers and 760 on the
  six fabric lerps (``runs/ooc/blend.txt``, 2,379 cells in all since the
  values keep 4 fraction bits). The non-restoring dividers of release 2.2
  take about 265 LUT4 less a lane (section "Blend resources").
* ``video_out`` spends about 800 LUTs on picking each of the 16 outline edges
  from the 1,296-bit overlay port, and 130 on the edge RAM
  (``runs/ooc/video_out.txt``).

Several units moved delay lines and tables from flip-flops into distributed
RAM, which costs logic cells but keeps the flip-flops at 59% of the device.
The tile cache is within its share, and the capture and SRAM units are well
below theirs, but they are too small to make up for the lanes.
