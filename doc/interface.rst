Interface description
=====================

Top-level ports
---------------

Pins, banks and board straps are in the pin plan (doc/pins.rst). Camera
signals are packed by camera, so camera c uses ``cam_d[16c+15:16c]`` and bit c
of the single-bit buses.

=================== ====== ===== ============ =====================================
Port                Dir    Width Clock        Use
=================== ====== ===== ============ =====================================
``clk25``           in     1     ..           25 MHz oscillator, ``reg_clk`` and
                                              PLL reference for ``sram_clk`` and
                                              ``warp_clk``
``clk27``           in     1     ..           27 MHz video oscillator
``reset_n``         in     1     async        board reset, active low
``cam_pclk``        in     4     ..           camera pixel clocks
``cam_d``           in     64    cam_pclk     camera data, Y in [15:8], C in [7:0]
``cam_hsync``       in     4     cam_pclk     line valid, active high
``cam_vsync``       in     4     cam_pclk     frame start pulse, active high
``cam_trigger``     out    4     pix_clk      frame trigger, one pulse a frame
``sram_a_clk``      out    1     sram_clk     forwarded clock, SRAM A
``sram_a_addr``     out    21    sram_clk     word address
``sram_a_dq``       inout  36    sram_clk     data and parity
``sram_a_ce_n``     out    1     sram_clk     chip enable
``sram_a_we_n``     out    1     sram_clk     write enable
``sram_a_adv_ld_n`` out    1     sram_clk     advance/load, held low
``sram_b_*``        ..     ..    sram_clk     SRAM B, as SRAM A
``vid_clk``         out    1     pix_clk      forwarded pixel clock
``vid_r``           out    8     pix_clk      red
``vid_g``           out    8     pix_clk      green
``vid_b``           out    8     pix_clk      blue
``vid_de``          out    1     pix_clk      data enable
``vid_hsync``       out    1     pix_clk      horizontal sync
``vid_vsync``       out    1     pix_clk      vertical sync
``spi_sck``         in     1     reg_clk      SPI clock, at most reg_clk/6
``spi_cs_n``        in     1     reg_clk      SPI chip select
``spi_mosi``        in     1     reg_clk      SPI data in
``spi_miso``        out    1     reg_clk      SPI data out, high impedance
                                              while ``spi_cs_n`` is high
``irq_n``           out    1     reg_clk      interrupt, active low
``led``             out    4     reg_clk      status lamps
=================== ====== ===== ============ =====================================

SPI register port
-----------------

The port is SPI mode 0 (data sampled on the rising edge of SCK, changed on the
falling edge), MSB first, with 16-bit words. A transfer starts with
``spi_cs_n`` falling. Its first word is a header, bit 15 set for a read and
bits 14:0 the register address. Every following word is a data word for the
address, which then steps by one. On a read, MISO carries the register's
value during each data word. A transfer ends when ``spi_cs_n`` rises; a
partly shifted word is discarded.

Registers
---------

Registers are 16 bits wide. There are three kinds:

* Control and status registers take effect at once.
* Setup registers are written only while ``CONTROL.RUN`` is 0. A write while
  RUN is 1 is ignored and sets ``STATUS.WRITE_REJECTED``. They are static
  while the display runs.
* Page registers (0x100 to 0x1FF) are double-buffered. A write goes to the
  shadow page. Setting ``CONTROL.FLIP`` requests that the shadow page becomes
  active at the next frame event. From that request until the new page is
  active, ``STATUS.FLIP_PENDING`` reads 1 and page writes are ignored and set
  ``STATUS.WRITE_REJECTED``. A register that is not written keeps its value
  across flips. A read of a page register returns the shadow value.

A reset of ``reg_clk`` alone (``SOFT_RESET`` bit 7) clears the SPI port, the
STATUS bits, the counters and a requested flip. ``CONTROL.RUN``,
``IRQ_ENABLE``, the setup registers and both pages are cleared only by the
power-up reset, and a page copy that a frame event has already started runs
to its end, so the picture keeps running.

Control and status
~~~~~~~~~~~~~~~~~~

======= ==================== ========== ====================================================
Address Name                 Reset      Fields
======= ==================== ========== ====================================================
0x000   ``ID``               0x5356     read only
0x001   ``CONTROL``          0x0000     [0] RUN: display, triggers and rendering run;
                                        [1] FLIP: write 1 to request a page flip, reads 0
0x002   ``STATUS``           0x0000     read only. [3:0] CAM_LOST; [7:4] CAM_VALID (camera
                                        complete in the frame being rendered);
                                        [8] FLIP_PENDING; [9] UNDERFLOW; [10] PARITY_A;
                                        [11] PARITY_B; [12] WRITE_REJECTED;
                                        [13] CAPTURE_OVERFLOW. Bits 9 to 13 are sticky
0x003   ``STATUS_CLEAR``     ..         write 1 to clear a sticky STATUS bit
0x004   ``IRQ_ENABLE``       0x0000     STATUS bits that drive ``irq_n``; a lost camera
                                        (bits 3:0) raises it while lost
0x005   ``SOFT_RESET``       ..         write 1 to reset a domain alone: [3:0] camera
                                        capture 0 to 3; [4] sram_clk; [5] warp_clk;
                                        [6] pix_clk; [7] reg_clk
0x006   ``FRAME_COUNT``      0x0000     read only, display frames since reset (wraps)
0x007   ``UNDERFLOW_COUNT``  0x0000     read only, strips shown as fill (saturates)
0x008   ``PARITY_COUNT_A``   0x0000     read only, parity errors read from SRAM A
0x009   ``PARITY_COUNT_B``   0x0000     read only, parity errors read from SRAM B
======= ==================== ========== ====================================================

Setup
~~~~~

======= ==================== ========== ====================================================
Address Name                 Reset      Meaning
======= ==================== ========== ====================================================
0x010   ``LANE_WIDTH``       480        columns per lane, 8 to 480, even; the active
                                        width is four times this
0x011   ``H_TOTAL``          2200       pixel clocks per line
0x012   ``H_SYNC_START``     2008       first column of HSYNC
0x013   ``H_SYNC_END``       2052       first column after HSYNC
0x014   ``V_ACTIVE``         1080       active lines, a multiple of 8, at most 1080
0x015   ``V_TOTAL``          1125       lines per frame
0x016   ``V_SYNC_START``     1084       first line of VSYNC
0x017   ``V_SYNC_END``       1089       first line after VSYNC
0x018   ``EVENT_LEAD``       16         frame event this many lines before line 0
0x019   ``SYNC_POLARITY``    0x0003     [0] HSYNC active high; [1] VSYNC active high
0x020+c ``TRIGGER_LINE[c]``  1109       display line on which camera c is triggered
0x024+c ``TRIGGER_WIDTH[c]`` 64         trigger pulse width in pixel clocks
0x028   ``TRIGGER_POLARITY`` 0x000F     bit c set: trigger c active high
0x030   ``CAM_WIDTH``        1280       camera pixels per line, even, at most 1280
0x031   ``CAM_HEIGHT``       800        camera lines per frame, at most 800
======= ==================== ========== ====================================================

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

======= ================== =========== =========================================
Address Name               Format      Meaning
======= ================== =========== =========================================
0x180   ``BEV_X``          s16, 2**-8  bird's-eye centre, metres
0x181   ``BEV_Y``          s16, 2**-8
0x182   ``BEV_SCALE``      u16, 2**-16 metres per pixel
0x183   ``BEV_ROTATION``   angle
0x188   ``EYE_X``          s16, 2**-8  perspective eye, metres
0x189   ``EYE_Y``          s16, 2**-8
0x18A   ``EYE_Z``          s16, 2**-8
0x18B   ``VIEW_YAW``       angle
0x18C   ``VIEW_PITCH``     angle
0x18D   ``VIEW_FOCAL``     u16, 2**-4  focal length in pixels
0x18E   ``BACKDROP``       u16, 2**-8  backdrop distance, metres
0x190   ``FILL_RG``        [15:8] R,   underflow fill colour
                           [7:0] G
0x191   ``FILL_B``         [7:0]
0x192   ``HATCH_RG``       as FILL     lost-camera hatch colour
0x193   ``HATCH_B``
0x194   ``UNCOVERED_RG``   as FILL     colour where no camera sees
0x195   ``UNCOVERED_B``
0x196   ``OUTLINE_RG``     as FILL     machine outline colour
0x197   ``OUTLINE_B``
0x19F   ``OUTLINE_COUNT``  0 to 8      polygon vertices, 0 draws no outline
0x1A0+2i ``OUTLINE_X[i]``  s16, 2**-8  vertex i on the ground, metres
0x1A1+2i ``OUTLINE_Y[i]``  s16, 2**-8
======= ================== =========== =========================================
