Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each row below is a fault they showed with a
concrete case, the fix that went into the plan, and the test or run that
covers it. Rows S1 to S5 come from a second review of the plan. The status
column says whether the covering test or run exists and what it showed at the
commit named in the README.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a two-strip ring a lane has one strip time for each strip and
       nothing carries over. A view with 100 cheap strips and 35 corner
       strips of 21,700 cycles meets a per-frame budget but underflows 35
       strips a frame.
     - high
     - Three-strip ring per lane. Lanes and display exchange strip numbers,
       a missing strip shows the fill colour and sets UNDERFLOW, and a late
       lane drops its strip and jumps ahead.
     - Model race per strip on every test view with 25% margin
       (``make model-full``); testbench case ``underflow`` (fill, status bit,
       recovery on the next frame).
   * - R2
     - A blocking tile miss costs about 14 warp cycles plus 0.72 a word, so
       at three cameras a pixel a lane needs 3.20 M cycles against its
       2.90 M a frame.
     - high
     - Tag check ahead of data use, a latency FIFO of parked samples, at
       least four misses outstanding, no replacement of a tile a parked
       sample needs. The model counts pre-select passes and stalls.
     - Model race cycle counts per strip; lane busy and stall counters in
       the full-size Verilator run.
   * - R3
     - A trigger that toggles once a frame starts a camera frame on every
       other frame only, so every second bank is empty and the picture
       alternates with the hatch at 15 Hz.
     - high
     - One trigger pulse per camera per frame with line, width and polarity
       registers. The trigger names no bank.
     - Testbench camera starts a frame only on the active edge; case
       ``one_frame_per_trigger`` over four frames.
   * - R4
     - The write bank was kept both by the trigger parity and in
       ``pingpong``, so a reset of one side alone split them for good.
     - high
     - ``pingpong`` alone owns the bank. Captures send frame-start and
       line-index markers. Toggle receivers load their last-seen flop at
       reset release.
     - Testbench cases ``reset_pix`` and ``reset_sram`` in mid-frame; every
       camera shown again within two frames.
   * - R5
     - An ``sram_clk`` reset at camera line 400 restarted the row addresses,
       so rows 0 to 399 held lines 400 to 799 over an old frame that was
       still flagged complete.
     - high
     - Addresses come from the line index. A frame is complete only if
       ``pingpong`` wrote all its lines in this period, and an ``sram_clk``
       or ``pix_clk`` reset voids the frame in progress and both banks'
       flags.
     - Testbench case ``reset_sram``: hatch for the affected frame, never
       old data, and a correct picture on the next.
   * - R6
     - Fills in flight at the swap were installed after invalidation with
       last frame's data. A warp reset alone split the request FIFO
       pointers and made phantom requests.
     - high
     - An epoch on every request and fill. Crossing FIFOs clear both
       pointers when either side resets.
     - Murphi models of the fill protocol and the lookup pipeline
       (``make model``); testbench cases ``event_with_misses`` and
       ``reset_warp``.
   * - R7
     - With k1 = -0.30, k2 = 0.05, k3 = -0.003 the radial function folds
       back beyond r = 2.51, so a ground point 71.6 degrees off axis lands
       on the pixel of a 28 degree ray.
     - medium
     - Per-camera r2max at or below the first maximum, applied alike in the
       RTL, the model and the double-precision renderer. The pre-select
       slope is rounded up.
     - Model view ``corner_foldback``; exhaustive pre-select check on every
       test view.
   * - R8
     - A per-frame lane boundary register could give a lane more columns
       than its part of the ring.
     - medium
     - Lane boundaries are fixed at 480 columns. ``LANE_WIDTH`` narrows all
       lanes alike and is limited to 480.
     - Register limit in the register bank unit test.
   * - R9
     - A stored overlay mask needs about 57 EBRs and cannot follow the
       steered view.
     - medium
     - The outline is a ground polygon that ``frame_setup`` maps into both
       views and ``video_out`` draws line by line.
     - Testbench case ``outline_moves``.
   * - R10
     - The EBR total was understated and above the requirements' table
       without a reason.
     - medium
     - The memory table is recomputed and the strip-height arithmetic is
       recorded.
     - Utilization of the first place and route against the memory table.
   * - R11
     - The latency was taken from the wrong interval. The worst case is a
       first pixel just after the swap, 2,221 lines or 65.8 ms.
     - medium
     - Derivation corrected, lead at most 44 lines.
     - Full-size Verilator run that timestamps a camera frame's first pixel
       and the last display line that uses it.
   * - S1
     - Strip numbers in Gray code wrap from 134 to 0 and jump when a lane
       skips strips, so several bits change at once and a synchronizer can
       read 127 instead of 0.
     - high
     - Strip numbers cross in both directions as held data behind a toggle
       and acknowledge. Gray code stays only on FIFO pointers.
     - Crossing library unit test of ``cdc_handshake``; testbench
       ``underflow`` (jumps ahead).
   * - S2
     - Resetting a lost camera's FIFO cleared the read pointer
       asynchronously in ``sram_clk`` while ``pingpong`` used the empty flag,
       so the running arbiter could lose a word or stop every camera.
     - high
     - The running side synchronizes the reset request, blocks its port and
       only then clears its pointer. Only the domain being reset asserts
       asynchronously.
     - ``cdc_fifo`` unit test with resets of each side in mid-traffic.
   * - S3
     - A camera that misses VSYNC for one frame with its clock running was
       reset, which cleared the arm from a trigger sent 10 ms earlier, so it
       never rejoined.
     - high
     - Capture is held in reset only while its pixel clock is stopped. A
       missed frame marks the camera invalid and leaves capture and its arm
       alone.
     - Capture unit test and testbench case ``vsync_dropout``.
   * - S4
     - Resetting the sending domain of a toggle returned the toggle to 0, so
       the receiver saw a false flip, frame event or soft reset.
     - high
     - Sending toggles are cleared only at power-up. A reset of one domain
       leaves their level unchanged.
     - ``cdc_handshake`` unit test with sender resets after an odd number of
       toggles.
   * - S5
     - After a flip, a partial update was written into the page holding
       older values, so unwritten registers went back to old calibration.
     - high
     - Writes go to a shadow page that a flip copies into the active page.
       Unwritten registers keep their values, and page writes are rejected
       while a flip is pending.
     - Register bank unit test and testbench case ``partial_update``.
