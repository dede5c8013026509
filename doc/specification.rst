Surround-view processor specification
======================================

The processor renders a 1920x1080 RGB composite at 30 frames/s from four
triggered fisheye cameras on an LFE5U-85F (speed grade 8, CABGA554). The left
half of the picture is a bird's-eye view of the ground around the machine, the
right half a perspective view that the operator steers. Four warp lanes each
render a fixed 480-column stripe of the output. Every output pixel is computed
from the current calibration and view, so a change takes effect on the next
frame.

This document fixes the clocks, the data formats, the arithmetic that the RTL
and the bit-exact model share, and the operation of every unit. Ports and
registers are listed in the interface description (doc/interface.rst).

Clocks and domains
------------------

=============== ============ ===============================================
Domain          Frequency    Source
=============== ============ ===============================================
``cam_pclk[c]`` up to 40 MHz camera c pixel clock on PCLKT6_0, PCLKT6_1,
                             PCLKT7_0, PCLKT7_1
``sram_clk``    125 MHz      PLL from ``clk25``, x5, with a 180 degree copy
                             for the forwarded SRAM clocks
``warp_clk``    90 MHz       PLL from ``clk25``, x18/5
``pix_clk``     74.25 MHz    PLL from ``clk27``, x11/4
``reg_clk``     25 MHz       ``clk25`` on the primary clock network
=============== ============ ===============================================

These are the eight domains: four camera clocks and four internal clocks.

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
line's pixels are valid (a line-valid signal), and gaps in it are stalls.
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
#. ``h2 = ((K3 * r2h) >> 15) + K2``;
   ``h1 = ((h2 * r2h) >> 13) + (K1 << 2)``;
   ``p = ((h1 * r2h) >> 13) + 2**16``, then p saturates to
   ``[0, 2**18 - 1]`` (16 fraction bits).
#. ``xd = (xn * p) >> 16``, ``yd = (yn * p) >> 16``.
#. ``u = ((FX * xd) >> 15) + (CX << 2)``,
   ``v = ((FY * yd) >> 15) + (CY << 2)`` (6 fraction bits).
#. ``in_image = 0 <= u < (W - 2) << 6`` and ``0 <= v < (H - 1) << 6``, with
   W and H the camera size registers.
#. ``rq = isqrt(r2q << 15)``; ``w = 2**22 / max(rq, 2048)`` (12 bits).

The sample is ``in_range`` if ``in_cone`` and ``in_image``. It carries the
integer parts ``ui = u >> 6``, ``vi = v >> 6`` and the fractions
``fx = u & 63``, ``fy = v & 63``.

Tile access
~~~~~~~~~~~

An in-range sample of a valid camera reads four SRAM words of its camera:
word column ``wc = ui >> 1`` and ``wc + 1`` of lines ``vi`` and ``vi + 1``,
called d00, d01, d10 and d11 (first index line, second column).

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

#. The heaviest sample is the first one with the largest w.
#. No in-range sample: the pixel takes the uncovered colour.
#. Heaviest sample of a camera that is invalid in this frame: the pixel takes
   the hatch, the hatch colour where ``((xg + y) & 16) != 0`` and black
   elsewhere.
#. Otherwise, over the in-range samples of valid cameras, ``W = sum(w)``,
   ``SY = sum(w * Yb)`` and likewise SU and SV; ``Yn = SY / W``,
   ``Un = SU / W``, ``Vn = SV / W`` (8 fraction bits).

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
line ``ys <= ye``, start column ``x0`` and slope ``dx`` (signed, 8 fraction
bits, in global columns). On line y in ``[ys, ye]`` the edge is at
``xc = x0 + (y - ys) * dx`` and covers the columns from
``(min(xc, xc + dx) >> 8) - 1`` to ``(max(xc, xc + dx) >> 8) + 1``, limited
to its own view's half. Covered pixels take the outline colour.

Unit boundaries
---------------

Each unit is one clock domain, except ``capture`` (which contains its
crossing FIFO) and ``video_out`` (whose reorder ring is written in
``warp_clk``). The top level (``svm_top``) holds the PLLs, the pads, the reset
synchronizers and every other crossing. Records and the lane constant map are
in ``rtl/svm_pkg.sv``.

Crossing library
~~~~~~~~~~~~~~~~

================= ===========================================================
Module            Use
================= ===========================================================
``reset_sync``    asynchronous assertion, release on the domain clock
``cdc_sync``      two-flop synchronizer for a quasi-static level
``cdc_handshake`` held data behind a toggle and its acknowledge; the
                  toggle flops are cleared by the power-up reset only
``cdc_fifo``      asynchronous FIFO with Gray pointers, first-word
                  fall-through read; a reset of either side blocks both ports
                  and clears both pointers without disturbing the side that
                  keeps running
================= ===========================================================

Every domain has two resets: ``por_n``, the power-up reset (board reset pin
and PLL lock), and ``rst_n``, which is ``por_n`` or a reset of that domain
alone.

Frame start
~~~~~~~~~~~

``video_out`` sends the frame event with its frame number to ``pingpong`` and
to ``regbank``. ``regbank`` applies a pending page flip and then sends ``go``
with the frame number to ``frame_setup``. ``pingpong`` drains, swaps and sends
``swap_done`` with the frame number and the complete flags to
``frame_setup``. ``frame_setup`` reads the active page, loads the lane
constants and the overlay, and starts the lanes once both messages of the same
frame have arrived.

Lane and display
~~~~~~~~~~~~~~~~

``video_out`` sends each lane ``need`` (a ``strip_msg_t``) whenever the
strip on display changes, and before line 0 with strip 0. A lane sends
``done`` when the last pixel of a strip is in the ring. Both travel as held
data behind a toggle and acknowledge, never as Gray counts. The frame tag is
the low four bits of the frame number.
