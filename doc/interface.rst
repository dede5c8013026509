Interface description
=====================

Top-level ports
---------------

The ports are those of ``svm_top``. Camera signals are packed by camera, so
camera c uses ``cam_d[16c+15:16c]`` and bit c of the single-bit buses. Pins,
banks, I/O standards and board straps are in the pin plan.

=================== ====== ===== ============ =====================================
Port                Dir    Width Clock        Use
=================== ====== ===== ============ =====================================
``clk25``           in     1     ..           25 MHz oscillator, ``reg_clk`` and
                                              PLL reference for ``sram_clk`` and
                                              ``warp_clk``
``clk27``           in     1     ..           27 MHz video oscillator, PLL
                                              reference for ``pix_clk``
``reset_n``         in     1     async        board reset, active low
``cam_pclk``        in     4     ..           camera pixel clocks
``cam_d``           in     64    cam_pclk     camera data, Y in [15:8], C in [7:0]
``cam_hsync``       in     4     cam_pclk     line valid, active high
``cam_vsync``       in     4     cam_pclk     frame start pulse, active high
``cam_trigger``     out    4     pix_clk      frame trigger, one pulse a frame
``sram_a_clk``      out    1     sram_clk_ph  forwarded clock, SRAM A
``sram_a_addr``     out    21    sram_clk     word address
``sram_a_dq``       inout  36    sram_clk     data and parity
``sram_a_ce_n``     out    1     sram_clk     chip enable
``sram_a_we_n``     out    1     sram_clk     write enable
``sram_a_adv_ld_n`` out    1     sram_clk     advance/load, held low
``sram_b_*``        ..     ..    ..           SRAM B, as SRAM A
``vid_clk``         out    1     pix_clk      forwarded pixel clock, inverted, so
                                              it rises in the middle of the data
``vid_r``           out    8     pix_clk      red
``vid_g``           out    8     pix_clk      green
``vid_b``           out    8     pix_clk      blue
``vid_de``          out    1     pix_clk      data enable
``vid_hsync``       out    1     pix_clk      horizontal sync
``vid_vsync``       out    1     pix_clk      vertical sync
``spi_sck``         in     1     async        SPI clock
``spi_cs_n``        in     1     async        SPI chip select
``spi_mosi``        in     1     async        SPI data in
``spi_miso``        out    1     reg_clk      SPI data out, driven only during a
                                              transfer
``irq_n``           out    1     reg_clk      interrupt, active low
``led``             out    4     reg_clk      status lamps, active high
=================== ====== ===== ============ =====================================

While the power-up reset of its domain is asserted, every registered output is
low, except ``sram_*_ce_n`` and ``sram_*_we_n``, which are high, and
``sram_*_dq``, which is released. Note that the video syncs and the triggers
are then low whatever ``SYNC_POLARITY`` and ``TRIGGER_POLARITY`` say. Once the
reset has ended, each sync and trigger rests at its inactive level until
``CONTROL.RUN`` is set. While ``reg_clk`` is in reset, ``spi_miso`` is
released, ``irq_n`` is high and the lamps are off. While ``pix_clk`` alone is
in reset, the syncs and triggers rest at their inactive levels, ``vid_de`` is
low and the colour outputs are 0. The forwarded clocks run whenever their PLL
runs.

Status lamps
~~~~~~~~~~~~

======= ===================================================
Lamp    Lit when
======= ===================================================
led[0]  ``CONTROL.RUN`` is set
led[1]  any camera is lost (``STATUS.CAM_LOST`` not zero)
led[2]  any sticky ``STATUS`` bit is set
led[3]  blinks, toggling every 16 frame events
======= ===================================================

SPI register port
-----------------

The port is SPI mode 0 (data sampled on the rising edge of SCK, changed on the
falling edge), MSB first, with 16-bit words. A transfer starts with
``spi_cs_n`` falling. Its first word is a header, with bit 15 set for a read
and bits 14:0 the register address. Every following word is a data word for
the address, which then steps by one and wraps from 0x7FFF to 0x0000. In a
write transfer each data word is written. In a read transfer MISO carries the
register's value during each data word, and MOSI is ignored. A transfer ends
when ``spi_cs_n`` rises, and a partly shifted word is then discarded.

SCK, CS# and MOSI are sampled in ``reg_clk`` (25 MHz, 40 ns) through two-flop
synchronizers, and the port sees an SCK edge one to three ``reg_clk``
cycles after it reaches the pin. That sets the rules for the master.

=========================================== ======================================
Rule                                        Value
=========================================== ======================================
SCK frequency                               at most ``reg_clk``/6 (4.17 MHz)
SCK high time and low time                  each at least 3 ``reg_clk`` cycles
                                            (120 ns)
CS# falling to the first SCK rising edge    at least 120 ns
Last SCK falling edge to CS# rising         at least 120 ns
CS# high between transfers                  at least 120 ns
MISO change after an SCK rising edge        at most 4 ``reg_clk`` cycles (160 ns)
First bit of a read data word, after the    at most 5 ``reg_clk`` cycles (200 ns)
rising edge that ends the word before
=========================================== ======================================

The master samples each MISO bit on the rising edge after the one at which
it was shifted out, at least 240 ns later. MISO is driven from the time the
port sees CS# low until it sees CS# high. After a reset of ``reg_clk`` the
port ignores the rest of a transfer that was under way, and leaves MISO
released, until CS# has been high.

Registers
---------

Registers are 16 bits wide. There are three kinds:

* Control and status registers take effect at once, except
  ``MATCH_CONTROL``, which takes effect at the next frame event. ``CONTROL.RUN`` reaches
  the display through a two-flop synchronizer in ``pix_clk``.
* Setup registers are written only while ``CONTROL.RUN`` is 0. A write while
  RUN is 1 is ignored and sets ``STATUS.WRITE_REJECTED``, so they are static
  while the display runs. Each reads back the 16 bits written, and the
  hardware uses only the bits in the "Used" column.
* Page registers (0x100 to 0x1FF) are double-buffered. A write goes to the
  shadow page. Setting ``CONTROL.FLIP`` requests that the shadow page becomes
  active at the next frame event. From that request until the new page is
  active, ``STATUS.FLIP_PENDING`` reads 1 and page writes are ignored and set
  ``STATUS.WRITE_REJECTED``. A register that is not written keeps its value
  across flips. A read of a page register returns the shadow value.

Outside 0x100 to 0x1FF, addresses that are not listed read 0 and ignore
writes. Every address from 0x100 to 0x1FF is a page register, including
those that are not listed, which ``frame_setup`` does not read. No read has
a side effect.

Setting RUN starts the display timing at its first blanking line, so the
first frame event comes before the first picture. Clearing RUN stops the
timing at once in vertical blanking, and no frame event or trigger follows
until RUN is set again. A flip requested while RUN is 0 therefore stays
pending until the first frame event after RUN is set. A write to ``CONTROL`` always
sets RUN from bit 0, so a flip request while the display runs must write
0x0003. The copy takes 256 ``reg_clk`` cycles (10.2 us) plus one for every
register read over SPI during it, and ``go`` follows it. What happens
when a request meets another one is listed in "Requests that meet" below.

The power-up reset (``reset_n``) sets every register to the value in the
tables. A reset of ``reg_clk`` alone (``SOFT_RESET`` bit 7) clears the SPI
port, the STATUS bits other than ``MATCH_HELD`` and ``MATCH_PARTIAL``,
``FRAME_COUNT``, ``UNDERFLOW_COUNT`` and a requested flip. ``CONTROL.RUN``,
``IRQ_ENABLE``, ``MATCH_CONTROL``, the setup registers and the parity counts
are cleared only by the power-up reset. No reset clears the pages or the
matching status. The pages hold zeros after configuration, and the matching
status holds the values of its reset column. The page copy and ``go`` run on
the power-up reset alone, so a copy that a frame event has already started
runs to its end through a reset of ``reg_clk`` alone, a frame event that
arrives during such a reset is still taken, and the picture keeps running.

Control and status
~~~~~~~~~~~~~~~~~~

======= ==================== ======= =====================================================
Address Name                 Reset   Meaning
======= ==================== ======= =====================================================
0x000   ``ID``               0x5356  read only
0x001   ``CONTROL``          0x0000  [0] RUN, display, triggers and rendering run.
                                     [1] FLIP, write 1 to request a page flip, reads 0
0x002   ``STATUS``           0x0000  read only, bits in the table below
0x003   ``STATUS_CLEAR``     ..      write 1 to clear a sticky STATUS bit (bits 13:9),
                                     reads 0
0x004   ``IRQ_ENABLE``       0x0000  [14:0] STATUS bits that drive ``irq_n``
0x005   ``SOFT_RESET``       ..      write 1 to reset a domain alone, reads 0. [3:0]
                                     capture of camera 0 to 3, [4] ``sram_clk``,
                                     [5] ``warp_clk``, [6] ``pix_clk``, [7] ``reg_clk``
0x006   ``FRAME_COUNT``      0x0000  read only, frame events since the last reset of
                                     ``reg_clk``, wraps
0x007   ``UNDERFLOW_COUNT``  0x0000  read only, strips shown as fill, saturates at 0xFFFF
0x008   ``PARITY_COUNT_A``   0x0000  read only, words with a parity error read from
                                     SRAM A
0x009   ``PARITY_COUNT_B``   0x0000  read only, the same for SRAM B
0x00A   ``MATCH_CONTROL``    0x0000  [1:0] brightness matching mode, 0 auto, 1 off (every
                                     gain one), 2 freeze, 3 manual. Applies from the next
                                     frame event
======= ==================== ======= =====================================================

======= ==================== ====== ===================================================
Bits    Name                 Sticky Set when
======= ==================== ====== ===================================================
3:0     ``CAM_LOST``         no     bit c: the pixel clock of camera c shows no edge
                                    for 64 ``reg_clk`` cycles (2.56 us, cleared after
                                    8 edges of the divided clock), or camera c was not
                                    complete at the last swap
7:4     ``CAM_VALID``        no     bit 4+c: camera c was complete at the last swap,
                                    so it is used in the frame being rendered
8       ``FLIP_PENDING``     no     a flip is requested or its copy is running
9       ``UNDERFLOW``        yes    a frame showed at least one strip as fill
10      ``PARITY_A``         yes    ``PARITY_COUNT_A`` changed at a swap
11      ``PARITY_B``         yes    ``PARITY_COUNT_B`` changed at a swap
12      ``WRITE_REJECTED``   yes    a setup or page write was ignored
13      ``CAPTURE_OVERFLOW`` yes    a capture FIFO was full when a word arrived
14      ``MATCH_HELD``       no     the last matching update held the gains in auto
                                    (``MATCH_STATUS`` bit 0)
15      ``MATCH_PARTIAL``    no     the matching status registers do not hold one
                                    whole update (see "Brightness matching"). It
                                    drives no interrupt
======= ==================== ====== ===================================================

Bits that a row does not list read 0 and ignore writes.

``CAM_LOST`` and ``CAM_VALID`` follow the complete flags that ``pingpong``
reports at each swap, and these do not depend on ``ENABLE``. A camera that
is not triggered therefore reads lost. A sticky bit is set by an event and
stays set until a 1 is written to its position in ``STATUS_CLEAR``. A clear
after the event leaves the bit clear until the next event.

Each capture unit reports its dropped words as one overflow message to
``reg_clk``. Words dropped while a message is on its way are reported
together by the next one, and a drop is followed by a message, also when
the camera's domain is reset in between. The message needs the camera's
own clock, so a drop in the last pixel clocks before that clock stops
leaves its message waiting in the camera's domain. The health monitor
therefore reads the camera's pending drop when it finds the clock lost, and
sets ``CAPTURE_OVERFLOW`` within 3 us of the stop (64 ``reg_clk`` cycles of
the time-out and the synchronizer). The waiting message, which arrives when
the camera rejoins, is then dropped, so a clear made while the camera is
away holds. A reset of ``reg_clk`` alone while the camera is away clears the
bit with the others, and the drop is reported again when the monitor finds
the clock lost after the reset. A
reset of ``sram_clk`` blocks the capture FIFOs for the reset and the pointer
handshake of each FIFO, and a camera that is sending a line then loses
words, so such a reset normally sets ``CAPTURE_OVERFLOW``.

``irq_n`` is low while any STATUS bit that is set in ``IRQ_ENABLE`` is 1, one
``reg_clk`` cycle later, so a lost camera holds it low while lost.

``SOFT_RESET`` holds the domain resets for 16 ``reg_clk`` cycles (640 ns) from
the write, and each domain leaves reset two edges of its own clock later. A
capture whose camera clock is stopped stays in reset until the clock runs.
Writing bit 7 also resets the SPI port, so the rest of that transfer is
ignored.

The parity counts are kept in ``pingpong``, which counts every word read with
a parity error, saturates at 0xFFFF and clears only at the power-up reset of
``sram_clk``. ``regbank`` copies both counts at every swap and sets
``PARITY_A`` or ``PARITY_B`` when a copy changes. The copies are cleared by
the power-up reset only, so they keep their values through a reset of
``reg_clk`` alone. Unless ``CAM_WIDTH`` and ``CAM_HEIGHT`` are multiples of
4, the lanes also read words just past the frame's right and bottom edges,
which are never written, so the counts can grow on an SRAM without a fault.

Setup
~~~~~

======= ==================== ====== ====== =============================================
Address Name                 Reset  Used   Meaning
======= ==================== ====== ====== =============================================
0x010   ``LANE_WIDTH``       480    8:0    columns per lane, 8 to 480, even. The
                                           active width is four times this
0x011   ``H_TOTAL``          2200   11:0   pixel clocks per line
0x012   ``H_SYNC_START``     2008   11:0   first column of HSYNC
0x013   ``H_SYNC_END``       2052   11:0   first column after HSYNC
0x014   ``V_ACTIVE``         1080   10:0   active lines, a multiple of 8, at most 1080
0x015   ``V_TOTAL``          1125   10:0   lines per frame
0x016   ``V_SYNC_START``     1084   10:0   first line of VSYNC
0x017   ``V_SYNC_END``       1089   10:0   first line after VSYNC
0x018   ``EVENT_LEAD``       16     10:0   frame event this many lines before line 0,
                                           11 to 44 (specification, "Frame timing
                                           and latency")
0x019   ``SYNC_POLARITY``    0x0003 1:0    [0] HSYNC active high, [1] VSYNC active
                                           high
0x020+c ``TRIGGER_LINE[c]``  1109   10:0   display line on which camera c is
                                           triggered
0x024+c ``TRIGGER_WIDTH[c]`` 64     11:0   trigger pulse width in pixel clocks, 0
                                           disables the trigger
0x028   ``TRIGGER_POLARITY`` 0x000F 3:0    bit c set: trigger c active high
0x030   ``CAM_WIDTH``        1280   10:0   camera pixels per line, even, at most 1280
0x031   ``CAM_HEIGHT``       800    9:0    camera lines per frame, at most 800
0x038   ``MATCH_STEP``       10     7:0    largest gain move a frame, in 1/1024 of the
                                           camera's gain
0x039   ``MATCH_MIN_COUNT``  2048   15:0   matching pixels a pair needs in a frame to be
                                           used, at least 1
0x03A   ``MATCH_CLIP_LOW``   20     7:0    Y at or below this before the gain is left
                                           out of the matching
0x03B   ``MATCH_CLIP_HIGH``  240    7:0    Y at or above this before the gain is left
                                           out of the matching, and the partner
                                           test's white level at unit gain
0x03C   ``MATCH_GAIN_MIN``   320    9:0    smallest gain in auto (0.625)
0x03D   ``MATCH_GAIN_MAX``   819    9:0    largest gain in auto (1.6)
======= ==================== ====== ====== =============================================

The specification derives the matching defaults (section "Brightness
matching"). The controller must keep ``MATCH_STEP * MATCH_GAIN_MIN`` at 1024
or more, so that the smallest gain can still move by one step, and
``MATCH_GAIN_MIN`` at or below ``MATCH_GAIN_MAX``, and must not set
``MATCH_MIN_COUNT`` to 0. The hardware does not check these rules.

Page registers
~~~~~~~~~~~~~~

Camera c has its block at ``0x100 + 0x20*c``:

====== =========== =========== ===============================================
Offset Name        Format      Meaning
====== =========== =========== ===============================================
0x00   ``YAW``     angle       2**16 is one turn
0x01   ``PITCH``   angle
0x02   ``ROLL``    angle
0x03   ``POS_X``   s16, 2**-8  position in metres
0x04   ``POS_Y``   s16, 2**-8
0x05   ``POS_Z``   s16, 2**-8
0x06   ``FX``      u16, 2**-4  focal length in pixels
0x07   ``FY``      u16, 2**-4
0x08   ``CX``      u16, 2**-4  principal point in pixels
0x09   ``CY``      u16, 2**-4
0x0A   ``K1``      s16, 2**-14 radial coefficient of r**2
0x0B   ``K2``      s16, 2**-16 radial coefficient of r**4
0x0C   ``K3``      s16, 2**-18 radial coefficient of r**6
0x0D   ``R2MAX``   u16, 2**-12 largest r**2 used
0x0E   ``ENABLE``  [0]         camera used in rendering
====== =========== =========== ===============================================

The view and overlay block:

======== ================== =========== =========================================
Address  Name               Format      Meaning
======== ================== =========== =========================================
0x180    ``BEV_X``          s16, 2**-8  bird's-eye centre, metres
0x181    ``BEV_Y``          s16, 2**-8
0x182    ``BEV_SCALE``      u16, 2**-16 metres per pixel
0x183    ``BEV_ROTATION``   angle
0x188    ``EYE_X``          s16, 2**-8  perspective eye, metres
0x189    ``EYE_Y``          s16, 2**-8
0x18A    ``EYE_Z``          s16, 2**-8
0x18B    ``VIEW_YAW``       angle
0x18C    ``VIEW_PITCH``     angle
0x18D    ``VIEW_FOCAL``     u16, 2**-4  focal length in pixels
0x18E    ``BACKDROP``       u16, 2**-8  backdrop distance, metres
0x190    ``FILL_RG``        [15:8] R,   underflow fill colour
                            [7:0] G
0x191    ``FILL_B``         [7:0]
0x192    ``HATCH_RG``       as FILL     lost-camera hatch colour
0x193    ``HATCH_B``
0x194    ``UNCOVERED_RG``   as FILL     colour where no camera sees
0x195    ``UNCOVERED_B``
0x196    ``OUTLINE_RG``     as FILL     machine outline colour
0x197    ``OUTLINE_B``
0x198+c  ``MANUAL_GAIN[c]`` u16, 2**-9  gain of camera c in manual matching,
                                        bits 9:0 used
0x19F    ``OUTLINE_COUNT``  0 to 8      polygon vertices, 0 draws no outline
0x1A0+2i ``OUTLINE_X[i]``   s16, 2**-8  vertex i on the ground, metres
0x1A1+2i ``OUTLINE_Y[i]``   s16, 2**-8
======== ================== =========== =========================================

Brightness matching
~~~~~~~~~~~~~~~~~~~

The matching is on after reset (``MATCH_CONTROL`` 0, auto), so a vehicle
controller that knows nothing of it gets matched seams without a change.
Once a frame the processor moves each camera's gain on Y by at most about 1%
toward its neighbours, from the overlap zones of the bird's-eye view, and the
new gains are used from the next frame. To turn it off, the controller writes
1 and the gains return to one at the next frame event. Writing 2 freezes the
gains where they are, and writing 0 again continues from wherever they are.

For manual gains the controller writes ``MANUAL_GAIN[0]`` to
``MANUAL_GAIN[3]``, requests a flip, and then writes 3 to
``MATCH_CONTROL``. The gains follow the flip, so they take effect at the
same frame event as the rest of the page. Note that the pages hold zeros
after configuration, so manual mode selected before the gains have been
flipped in renders every camera with a Y of zero. A manual gain is used as
written, and ``MATCH_GAIN_MIN`` and ``MATCH_GAIN_MAX`` apply only in auto.

The status registers show the gains in use and, for each pair of cameras,
the number of matching pixels in the last measured frame and the mean
difference of their Y. Pairs are numbered by their cameras (i, j): (0,1) 0,
(0,2) 1, (0,3) 2, (1,2) 3, (1,3) 4, (2,3) 5. A pixel counts only if exactly
two valid cameras see it, outside the machine's outline box and away from
black and white. In auto all four gains are held, and ``MATCH_HELD`` is set,
in a frame that gives no sound measurement. ``MATCH_STATUS`` says why:

* ``NO_PAIR``: a valid camera has no pair with enough pixels. This is normal
  in a view that hides some overlap zones (a reversing view, for example).
* ``NO_OUTLINE``: the measured frame had no outline (``OUTLINE_COUNT`` 0),
  so the machine's body could not be left out.
* ``SPLIT``: the used pairs join the valid cameras into more than one group
  (the front and rear zones of one side alone, for example), so the groups
  could drift apart.

Several reasons can be set together. Off, freeze and manual do not hold.
``IRQ_ENABLE`` bit 14 raises ``irq_n`` while ``MATCH_HELD`` is set.

The matching relies on the machine outline. Pixels inside the outline's
bird's-eye box are left out because the cameras see the machine's own body
there, so the outline must be drawn around the body as the cameras see it.
Without an outline the body would count as ground and could pull the front
or rear gain by several per cent, so the gains hold instead. The outline
that counts is the one of the page that the measured frame was rendered
with, not the one of a page flipped in at the frame event that ends it.

The mode travels with ``go``, which follows the page copy. A
``MATCH_CONTROL`` write in the 10.2 us of a copy therefore applies to the
frame of the event that started the copy, not to the next one.

================ ==================== ====== ========================================
Address          Name                 Reset  Meaning
================ ==================== ====== ========================================
0x040            ``MATCH_STATUS``     0x0000 [0] HELD, [1] NO_PAIR, [2]
                                             NO_OUTLINE, [3] SPLIT, [7:4] bit 4+c:
                                             camera c valid in the measured frame,
                                             [15:8] updates since the power-up
                                             reset with this one, wraps, so the
                                             first update reads 1. Written last
                                             in each update. A ``warp_clk``
                                             reset can lose an update's
                                             ``MATCH_STATUS`` after the update
                                             was counted, so the count can then
                                             step by two
0x044+c          ``MATCH_GAIN[c]``    0x0200 [9:0] gain in use of camera c, u16
                                             2**-9
0x048+p          ``PAIR_COUNT[p]``    0x0000 matching pixels of pair p in the
                                             measured frame, saturates at 0xFFFF
0x050+p          ``PAIR_DIFF[p]``     0x0000 s16, mean Y of the higher-numbered
                                             camera less the lower, in 1/16 of a Y
                                             step
================ ==================== ====== ========================================

These registers are read only. They are kept in distributed RAM, so the
reset column gives their values after configuration, and no reset clears
them later. After a power-up reset ``MATCH_GAIN`` can therefore show the
gains of the last update before it, while the gains in use are one, until
the first update after RUN is set. ``STATUS.MATCH_HELD`` follows bit 0 of
each ``MATCH_STATUS`` message. The power-up reset clears it, and it keeps
its value through a reset of ``reg_clk`` alone. The frame-setup program
sends the status to ``reg_clk`` as 17 messages after each frame event, at
least 40 ``warp_clk`` cycles apart and ``MATCH_STATUS`` last, and all of
them arrive within 100 us of the event (the page copy, the program and the
last handshake). A read that meets the
messages can see some registers of the new update and some of the one
before. A reset can also cut an update's messages short. A ``warp_clk``
reset stops the program after some of them, and a ``reg_clk`` reset drops
those that arrive during it. ``STATUS.MATCH_PARTIAL`` shows this. Every
message but ``MATCH_STATUS`` sets it, and a ``MATCH_STATUS`` clears it only
if the other 16 registers have all been written since the ``MATCH_STATUS``
before. Like the registers, it is cleared by no reset.

To read one update whole, the controller waits for ``FRAME_COUNT`` to step,
waits 100 us, reads the status, and then reads ``FRAME_COUNT`` and
``STATUS``. If ``FRAME_COUNT`` has not stepped and ``MATCH_PARTIAL`` is 0,
every value belongs to the same update. The update count in
``MATCH_STATUS`` then tells whether it is a new one, because an update that
a reset stops before its first message leaves the last whole update in
place. For example, after a ``warp_clk`` reset between the gain messages
and ``MATCH_STATUS``, the new gains stand beside the counts of the update
before and ``MATCH_PARTIAL`` reads 1 until the next update has sent all 17.
Reading ``MATCH_STATUS`` before and after the others only shows whether the
last message of an update came in between.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register
or resource. Cycles are ``reg_clk`` cycles. A test name in plain type is a
case of the top-level testbench (``make tb``), and a quoted name is a check
of ``make regbank-test``. ``make match-test`` is the unit test of the
brightness matching. Two SPI writes never meet, because the port makes
at most one bus access in a cycle and a word takes 16 SCK periods.

============================== ============================================= =================================
Requests                       Outcome                                       Test
============================== ============================================= =================================
Page write while               The write is ignored and sets                 page_write_rejected, "STATUS
``FLIP_PENDING`` is 1, which   ``WRITE_REJECTED``. The shadow page keeps     pending and rejected", "page
includes the copy              its value.                                    write during the copy rejected"
Register read during the copy  A page register read returns the shadow       "shadow read during copy"
                               value. The copy waits one cycle for every
                               read.
FLIP request in the cycle of a That event makes no copy and ``go`` follows   "go without a copy for the event
frame event                    it at once. The flip stays pending and is     that met the flip"
                               applied at the next frame event.
FLIP written while             No effect. One copy is made at the next       "one flip for two requests"
``FLIP_PENDING`` is 1          frame event.
Frame event while ``go`` waits The newer frame number replaces the older     "one go for two events while
for its handshake or the copy  one, and one ``go`` is sent, for the newer    busy", "one go for an event during
runs                           frame.                                        the copy"
Frame event during a reset of  The event is taken and ``go`` is sent after   reset_reg_clk_event
``reg_clk`` alone              the reset. The reset has cancelled any
                               requested flip, so no copy is made.
                               ``FRAME_COUNT`` does not count the event.
Reset of ``reg_clk`` alone     The copy runs to its end and ``go`` is sent   "go after a reset during the
during the copy                after the reset.                              copy"
Reset of ``reg_clk`` alone     The flip is cancelled.                        "flip cancelled by the domain
with a flip pending                                                          reset"
``STATUS_CLEAR`` and an event  The bit stays set.                            "overflow in the cycle of its
of the same bit in one cycle                                                 clear", "underflow in the cycle
                                                                             of its clear", "parity error in
                                                                             the cycle of its clear"
``STATUS_CLEAR`` of one bit    The other bit is set, and the cleared bit is  "clear of another bit keeps the
and an event of another bit    clear.                                        event"
in one cycle
``STATUS_CLEAR`` and a dropped The bit stays clear until the next dropped    capture_overflow, "CAPTURE_OVERFLOW
capture word                   word. A word dropped less than 0.5 us before  stays clear", ``make mem-test``
                               the clear can still set the bit after it,     (capture)
                               because its message is on its way.
A camera's pixel clock stops   ``CAPTURE_OVERFLOW`` is set when the clock is ``make mem-test`` (capture_stop),
right after a dropped word     found lost, within 3 us of the stop. The      "the waiting message of a
                               message, which waits in the camera's domain,  reported drop is dropped"
                               is dropped when the camera rejoins.
``WRITE_REJECTED`` and its     They cannot meet, because both are SPI
clear                          writes.
Read of a counter or of        The read returns the value before the         "UNDERFLOW_COUNT read in the
``STATUS`` in the cycle in     change, and the next read shows it. A         cycle it steps", "FRAME_COUNT
which it changes               16-bit value is taken in one cycle and is     read in the cycle it steps"
                               never torn.                                   (``STATUS`` is not tested on
                                                                             its own)
Setup write while              The write is ignored and sets                 "H_TOTAL kept while running"
``CONTROL.RUN`` is 1           ``WRITE_REJECTED``.
``SOFT_RESET`` of a domain     Words in a crossing FIFO that are not yet     reset_camera0 to reset_camera3,
while its ports carry traffic  read are lost, and both ports stay blocked    reset_sram_clk, reset_warp_clk,
                               until both sides are out of reset. A          reset_pix_clk, reset_reg_clk,
                               handshake source in reset reads busy. A       handshake_messages
                               message that reaches a receiver in reset is
                               acknowledged and dropped, except the frame
                               event to ``regbank`` (see above). No message
                               is replayed or invented.
A PLL that loses lock, with    As ``SOFT_RESET`` of that domain, held from   lock_loss_sram, lock_loss_warp,
traffic on its domain          the loss of lock until two clock edges after  lock_loss_pix, handshake_messages
                               the lock returns.
``MANUAL_GAIN[c]`` write       The page rule applies. A write while          match_manual_flip
and a page flip                ``FLIP_PENDING`` is 1 is ignored and sets
                               ``WRITE_REJECTED``. A gain written before the
                               request goes active with the flip, and in
                               manual mode it is used from the frame
                               rendered after that frame event.
``MATCH_CONTROL`` write while  The running update keeps the mode that its     match_modes
an update runs                 ``go`` carried. The new mode applies from the
                               ``go`` of the next frame event.
``MATCH_CONTROL`` write in the The order is free. The mode goes with that     match_modes
cycle in which ``go`` is sent  ``go`` or with the next one.
``MATCH_CONTROL`` write during The mode goes with the ``go`` that ends the    (not tested on its own)
the page copy                  copy, so it applies to the frame of the event
                               that started the copy.
Status read while an update's  The read can return some registers of the     match_status_read
messages arrive                new update and some of the one before, and
                               ``MATCH_STATUS`` is the last to change. The
                               procedure in "Brightness matching" gives one
                               whole update.
A camera that becomes invalid  While invalid, its gain is held exactly and   match_camera_rejoin
and rejoins during matching    its neighbours move only on their other
                               pairs. It rejoins from its held gain. If a
                               valid camera is left without a used pair,
                               ``MATCH_HELD`` is set and all gains hold.
A view that hides overlap      ``MATCH_HELD`` is set in each such frame and   match_reversing_hold
zones in auto                  no gain moves.
Reset of ``warp_clk`` alone    The update is dropped, every gain returns to  match_reset_warp, "MATCH_PARTIAL
during an update               one and the pair table is cleared.            set by an update cut after its
                               Measurement restarts at the next lane start.  gains"
                               Status messages of the dropped update that
                               were not sent are lost, so the status can
                               mix two updates until the next one, and
                               ``MATCH_PARTIAL`` is set until then if any
                               of them had arrived. The update count is
                               kept.
Frame event while the          The program restarts at the new ``go``. If    (not tested on its own)
frame-setup program runs       the old run had cleared the pair table, the
                               restarted update finds it empty, so no gain
                               moves, and in auto ``NO_PAIR`` is set for
                               every valid camera. Otherwise it repeats the
                               same update on the same table and gains. The
                               gains change only once, at the gain write of
                               the run that reaches it, and always before
                               the lane start.
Status message while the one   The newer message replaces the older one,     (not tested on its own)
before still waits for its     which is lost. The 40 cycles between
handshake                      messages are longer than a handshake, so
                               this happens only while ``reg_clk`` is
                               stopped.
Reset of ``reg_clk`` alone     The status registers keep their values, and   match_reset_reg, "MATCH_PARTIAL
                               messages that arrive during the reset are     after a reset of reg_clk that
                               dropped. If that cuts an update short,        dropped messages"
                               ``MATCH_PARTIAL`` is set until the next
                               whole update. ``MATCH_CONTROL`` keeps the
                               mode. The next update sends a whole set.
Matching pixels of both        Lane 0's is added first and lane 1's in the   ``make match-test``
bird's-eye lanes in one cycle  next cycle. None is lost, because a lane
                               sends at most one every two cycles.
``SOFT_RESET`` bit 7 in the    The rest of the transfer is ignored, and      "IRQ_ENABLE after reset in
middle of a transfer           the port waits for CS# to go high.            transfer"
A second ``SOFT_RESET`` write  They cannot meet, because a write takes 32
while the first is held        SCK periods (192 cycles) and the hold 16.
============================== ============================================= =================================
