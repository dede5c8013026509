Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each row below is a fault shown with a concrete
case, the fix that went into the plan, and the test or run that covers it.
Rows S1 to S5 come from a second review of the plan. Rows W12 to W17,
W21 to W24, W25 to W28, W29 to W34 and W36 to W40 come from reviews of the later changes
to the architecture (reset on loss of lock, the kept write bank, the overflow
message, the tag write stage, the blend averages and the supported view
range; then the camera pairs of ``ray_gen`` and the floorplan; then the
rotation per set, urgent reads and the drop of a strip on display; then the
rate on which the race takes its tile margin; then the two-word fill port
and the lane term in cycles) by reviewers who had only the
requirements, the plan and the specification. The other W rows are faults
that the work itself found, in the model runs, the unit tests, the top-level
testbench or place and route. Rows B1 to B5, from the review of the
brightness matching plan, and M1 to M9, from the review of its
specification, are in their own section below, followed by rows U1 to U5
and V1 to V4 from the reviews of the plans of releases 2.2 and 2.3. The
README names the commit at which each covering test was last run and what
it showed.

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
       (``make model-full``); testbench cases ``underflow_fill`` and
       ``underflow_restored`` (fill where the done message came late, status
       bit, count, recovery).
   * - R2
     - A blocking tile miss costs about 14 warp cycles plus 0.72 a word, so
       at three cameras a pixel a lane needs 3.20 M cycles against its
       2.90 M a frame.
     - high
     - Tag check ahead of data use, a latency FIFO of parked samples, at
       least four misses outstanding, no replacement of a tile a parked
       sample needs. The model counts pre-select passes and stalls.
     - Model race cycle counts per strip; lane busy and stall cycles per
       strip in the full-size Verilator run (``make tb-fullsize``).
   * - R3
     - A trigger that toggles once a frame starts a camera frame on every
       other frame only, so every second bank is empty and the picture
       alternates with the hatch at 15 Hz.
     - high
     - One trigger pulse per camera per frame with line, width and polarity
       registers. The trigger names no bank.
     - Testbench camera starts a frame only on the active edge; case
       ``triggers_one_frame_each`` over four frames.
   * - R4
     - The write bank was kept both by the trigger parity and in
       ``pingpong``, so a reset of one side alone split them for good.
     - high
     - ``pingpong`` alone owns the bank. Captures send frame-start and
       line-index markers. Toggle receivers load their last-seen flop at
       reset release.
     - Testbench cases ``reset_pix_clk`` and ``reset_sram_clk`` in
       mid-frame; every camera shown again within two frames;
       ``bank_separation`` checks that no SRAM is read and written between
       two frame events.
   * - R5
     - An ``sram_clk`` reset at camera line 400 restarted the row addresses,
       so rows 0 to 399 held lines 400 to 799 over an old frame that was
       still flagged complete.
     - high
     - Addresses come from the line index. A frame is complete only if
       ``pingpong`` wrote all its lines in this period, and an ``sram_clk``
       or ``pix_clk`` reset voids the frame in progress and both banks'
       flags.
     - Testbench case ``reset_sram_clk``: hatch for the affected frame,
       never old data, and an exact picture on the next.
   * - R6
     - Fills in flight at the swap were installed after invalidation with
       last frame's data. A warp reset alone split the request FIFO
       pointers and made phantom requests.
     - high
     - An epoch on every request and fill. Crossing FIFOs clear both
       pointers when either side resets.
     - Murphi models of the fill protocol and the lookup pipeline
       (``make model``); testbench cases ``underflow_recovers`` (frame
       events with misses outstanding) and ``reset_warp_clk``; ``cdc_fifo``
       unit test with one-sided resets.
   * - R7
     - With k1 = -0.30, k2 = 0.05, k3 = -0.003 the radial function folds
       back beyond r = 2.51, so a ground point 71.6 degrees off axis lands
       on the pixel of a 28 degree ray.
     - medium
     - Per-camera r2max at or below the first maximum, applied alike in the
       RTL, the model and the double-precision renderer. The pre-select
       slope is rounded up.
     - Model view ``corner_fold`` (samples beyond the first maximum are
       counted and must be rejected); exhaustive pre-select check on every
       test view. Row W1 corrects where the first maximum is.
   * - R8
     - A per-frame lane boundary register could give a lane more columns
       than its part of the ring.
     - medium
     - Lane boundaries are fixed at 480 columns. ``LANE_WIDTH`` narrows all
       lanes alike and is limited to 480.
     - ``LANE_WIDTH`` is limited to 480 by the register bank and the ring
       address uses a fixed stride of 480.
   * - R9
     - A stored overlay mask needs about 57 EBRs and cannot follow the
       steered view.
     - medium
     - The outline is a ground polygon that ``frame_setup`` maps into both
       views and ``video_out`` draws line by line.
     - Testbench case ``outline_both_views``.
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
     - ``cdc_handshake`` unit test with drifting clocks and one-sided
       resets; ray_gen unit test of the drop and jump rule; testbench
       ``underflow_fill``.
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
     - Capture unit test (missed and unarmed frames, clock stop) and
       testbench cases ``camera_vsync_drop`` and ``camera_clock_stop``.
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
     - Register bank unit test (partial update keeps unwritten values) and
       testbench case ``view_change`` (a flip with a partial page update).
   * - W1
     - With k1 = -0.30, k2 = 0.05, k3 = -0.003 the radial function has its
       first maximum at r = 1.505 (56.4 degrees), not at 2.51. Between 1.505
       and the fold three rays share a ring 2.5 px wide, so an r2max at the
       fold still blends a ghost.
     - medium
     - r2max at or below the first maximum (R2MAX 9270 in the test lens).
     - Model view ``corner_fold``: 411,997 samples beyond the first maximum
       land in the image and are rejected by the cone at full size.
   * - W2
     - The first fixed-point formats missed 45 dB: Horner stages floored at
       16 fraction bits (42.1 dB at the fold), outline slopes with 8
       fraction bits (39.7 dB on a rotated view) and a 12-bit weight that
       moved the hatch boundary (41.4 dB with a lost camera).
     - high
     - Horner stages at 20 fraction bits with one rounding, outline edges at
       16 fraction bits, a 16-bit weight for the heaviest camera.
     - ``make model-full``: every test view at 53.2 dB or more.
   * - W3
     - With 16x8-pixel tiles the cache fetched about 2.5 times the words a
       strip needs, and the main bird's-eye view missed its strip deadline
       on 233 of 540 lane-strips at the derated SRAM rate.
     - high
     - 4x4-word tiles, 4 ways, 8 misses outstanding.
     - Model race with the RTL's organisation (``make model-full``). The
       ``overview`` view stays over the bar because its fetch floor is above
       the SRAM's peak rate; it is listed in the README.
   * - W4
     - The specification both called gaps in HSYNC stalls and ended a line
       at every HSYNC pulse, so a camera that paused inside a line never
       delivered a complete frame.
     - medium
     - A camera stalls only between lines; each HSYNC high period is one
       line.
     - Capture unit test (short lines) and every top-level testbench case
       with cameras.
   * - W5
     - The first netlist needed 101.9% of the device's logic cells, so the
       design could not be placed.
     - high
     - One plane on the bird's-eye lanes, delay lines in distributed RAM,
       a 48-bit frame setup datapath, blend division only for pixels with
       several cameras, a smaller tile cache.
     - Packing report of the whole design in CI (``make pack``) and the
       place-and-route record in ``runs/pnr/``.
   * - W6
     - A register bank reset cleared RUN and the setup registers, so a
       reset of the register domain alone stopped the picture.
     - medium
     - Configuration is cleared by the power-up reset only.
     - Register bank unit test and testbench case ``reset_reg_clk``.
   * - W7
     - The data output enable of the SRAM pads is a full-cycle register, so
       a read directly after a write on one SRAM would drive the bus from
       both ends for about 3 ns.
     - medium
     - ``pingpong`` pauses three cycles before a swap, the only point where
       an SRAM turns from writes to reads.
     - Pingpong unit test with cameras streaming through the frame event:
       a pause of 0 or 1 cycle gives contention in the SRAM model, 2 is the
       minimum and 3 leaves a cycle of margin. Top-level case ``sram_bus``.

   * - W8
     - The SRAM read data was taken on the falling edge of ``sram_clk``,
       which misses setup by 0.71 ns on the SRAM timing budget's figures.
     - high
     - Rising-edge sample of the input DDR register with a read latency of
       8.
     - ``make sram-test`` (timed SRAM model, three planted capture faults)
       and ``make tb`` on the timed model.
   * - W9
     - In the placed whole design, control flops that fan out to whole
       pipelines (``project``'s advance into every ``ray_gen`` accumulator,
       ``frame_setup``'s go, the tile cache's C2 decision) take 5 to 8 ns
       of wire, although every unit meets its clock out of context.
     - high
     - A registered-ready buffer between ``ray_gen`` and ``project``, and
       kept copies of each such flop. A copy for at most about 64 loads
       stalled the placer's final legalisation, so the copies now serve
       groups of loads (six ``ray_gen`` values, one camera, four
       ``project`` enable groups), and a simulation check stops the run if
       a copy ever differs from its original.
     - ``scripts/sta.py`` on a whole-design placement (``make pnr-place``),
       ``ray_gen_ports.ys``, which counts the copies, the copy checks in
       ``make tb`` and the unit tests (a planted difference in one
       ``ray_gen`` copy stops ``front-test``), and ``runs/pnr/full_pnr_3.md``
       and ``runs/pnr/full_pnr_4.md`` for the placements.
   * - W10
     - A domain reset released from one flop reaches the SRAM pads 9.5 ns
       after its edge, and copies of it per unit stay next to the
       synchronizer.
     - high
     - Global buffers for the ``sram_clk``, ``warp_clk`` and ``pix_clk``
       resets, with their LSR inverters folded into the slices, and one pad
       clear flop per 8 pads, released a cycle after the logic.
     - Testbench case ``pad_release`` (fails when the clears are held
       into traffic), the ``lsr_invert`` part of ``make signoff-selftest``
       and ``scripts/sta.py`` on a whole-design placement.
   * - W11
     - Lane bands that hold each lane's multipliers and EBRs leave the EBRs
       and multipliers of ``frame_setup`` on sites across the whole die.
     - high
     - Bands off by default; a region for the shared units is still to be
       found.
     - ``runs/pnr/floorplan.md`` (placement of fd377f3 with and without
       bands).
   * - W12
     - The view range promised that a view whose floor is at most 9,300
       words a strip is inside it. ``bev_far`` (``bev_rear`` from 35 m at
       8 cm a pixel) has a floor of 8,447 words but a worst strip of
       24,928, 2.95 times its floor, and loses 25 lane-strips at the bar.
     - medium
     - The range is stated by the worst strip alone, and ``bev_far`` is a
       test view outside it.
     - ``make model-full`` with ``tests/cases/bev_far.txt``
       (``runs/model/race.txt``).
   * - W13
     - The range was set at 15,556 words a strip (262 MB/s), below the
       requirements' 320 MB/s (18,963 words), so ``sweep`` frames 3 to 7
       and ``lost_camera`` were declared outside although they need less
       than 320 MB/s.
     - medium
     - The range is the requirements' 18,963 words a strip. A bar that
       takes its 25% margin on the requirements' 70% SRAM efficiency (65.6
       Mword/s, 15,550 words) contradicts it, and ``sweep`` frames 2 and 3
       missed there. The bar now takes the margin on the 111.1 Mword/s that
       ``tile_server`` reads (83.3 Mword/s, 19,753 words a strip), as it
       takes the lane margin on the lanes' own clock, and every view inside
       the range meets it. The 65.6 Mword/s run stays in the record.
     - ``make server-test`` (18.00 cycles a tile with every lane waiting,
       fails above 18), ``make model-full`` (``runs/model/race.txt``), the
       specification's "Supported view range".
   * - W14
     - The late counts of the race sections did not match the race record
       they cite (52 against 54 for ``bev_rear``, 164 against 165 for
       ``overview``).
     - low
     - Counts taken again from the record of the same commit.
     - ``make model-full``.
   * - W15
     - The model's results table still showed the PSNR from before the
       4-bit blend averages (53.24 to 56.51 dB against 53.09 to 56.15 dB).
     - low
     - Table taken again from ``runs/model/quality.txt``.
     - ``make model-full``.
   * - W16
     - "Bank swap" still said that an ``sram_clk`` reset makes SRAM A the
       write bank, while the reset table and ``pingpong`` keep it, so a
       check written from that section would expect a torn frame.
     - low
     - Sentence replaced: the reset keeps the write bank.
     - ``make mem-test`` (``tb_pingpong`` resets in both banks) and case
       ``reset_sram_clk``.
   * - W17
     - A word dropped just before a camera's pixel clock stops leaves its
       overflow message waiting in the camera domain, so the bit sets when
       the camera rejoins, long after a clear, or never.
     - low
     - Since release 2.3 the health monitor reads the capture unit's pending
       flag through a synchronizer when it finds the clock lost, sets
       ``CAPTURE_OVERFLOW`` then, within 3 us of the stop, and drops the
       waiting message when the camera rejoins.
     - ``make mem-test`` (``capture_stop``: capture, handshake and
       ``regbank`` as ``svm_top`` wires them, the clock stopped right after
       a dropped word and after a drop merged behind a busy handshake);
       ``make regbank-test``.
   * - W18
     - yosys moved the clear condition of many single registers into their
       LSR pins, so 266 of 395 LSR nets drove fewer than eight flip-flops,
       and the placer's final legalisation passed on one seed out of three.
     - high
     - Synthesis unmaps synchronous resets of fewer than eight flip-flops
       back into LUTs (``scripts/srst_groups.py``), and ``make pack`` fails
       above 1,500 control sets.
     - ``make pack`` (seen failing on the 3858c3a netlist) and
       ``runs/pnr/full_pnr_4.md``.
   * - W19
     - An ``sram_clk`` reset set ``pingpong``'s write bank back to SRAM A.
       With SRAM B as the write bank, the lanes then read the bank the
       cameras were filling.
     - high
     - The write bank is cleared by the power-up reset only.
     - Cases ``reset_sram_clk``, ``bank_separation`` and ``all_frames``,
       which failed before the fix.
   * - W20
     - A PLL that lost lock alone put its domain back into the power-up
       reset, which clears one side of each handshake, so a message could
       be replayed or invented.
     - high
     - A PLL holds the power-up reset only until its first lock; a later
       loss of lock holds the domain reset alone.
     - Cases ``lock_loss_sram``, ``lock_loss_warp``, ``lock_loss_pix`` and
       the message checker on every handshake.
   * - W21
     - The two-cycle pixel pace of ``ray_gen`` makes a view inside the
       supported range miss the bar. ``sweep`` frame 4 (worst strip 16,592
       words) met it with 2.4 us to spare and now loses 6 lane-strips, and
       ``sweep`` 7 goes from 11 to 13. With about one camera a pixel a strip
       spends 7,680 of its 16,000 lane cycles on pacing, which leaves 8,320
       for cache stalls instead of 12,160.
     - medium
     - The cause was elsewhere. With ``project``'s 4-sample queue in the
       race, a queue of 64 or a pace of one cycle changes ``sweep`` 3 by no
       more than 3 lane-strips. A rotation per set, urgent reads first and
       dropping a strip once it is on display bring ``sweep`` 3, 4 and 7 to
       0 late lane-strips.
     - ``make model-full`` (``runs/model/race.txt``), options table in
       "Lane and display race".
   * - W22
     - The race model takes 253 and 526 cycles to the first sample and
       2t + 5 for a seek, each before its 43 cycles to C2, while "Ray
       stepping" gives 263 and 536 and 2t + 13 as the strip test measures
       them. The difference is under 0.1% of a strip, but no test ties the
       race's figures to the RTL.
     - low
     - The race now takes 21V + 11, 2t + 13 and the 4 cycles of a strip
       change from "Ray stepping", and the strip test compares the race
       model's figures with the counts it measures on the RTL.
     - ``make ray-gen-test`` (a seek of 2t + 14 in the race model fails
       it), ``make model-full``.
   * - W23
     - Units without a region for their logic drift from their pads. The
       seat order puts each lane's request and fill FIFOs on the middle EBR
       rows, so ``tile_server`` settled near the die centre, and the
       sram_clk estimate fell by 12 to 19 MHz on the larger netlists. The
       default rests on one netlist and on the routed seeds below.
     - medium
     - The plan stays on only while routed runs with it meet every clock on
       the committed seed and on one of the other three. Seating the lane
       FIFOs on the top EBR row is the next change to try.
     - Runs pnr-b538a40-floor-s1 to -s4 (``runs/pnr/full_pnr_4.md``).
   * - W24
     - The shared units' regions hold exactly today's hard blocks. The field
       upgrade lets capture grow by a tenth, one more EBR, but capture's
       region holds the 4 EBR sites of column X4, so the planner stops
       ("capture needs 5 DP16KD, its boxes hold 4") and ``make pnr`` fails
       before placement, although 19 EBRs were free (17 since the fill
       FIFOs of lanes 0 and 1 hold word pairs).
     - medium
     - Each shared unit takes only the sites it needs from a wider box
       (capture the three leftmost EBR columns, frame_setup one column pair
       more on each side, the register bank 8 sites by the SPI pins, the
       SRAM side 8 sites on the top row). The lanes get every site that a
       unit leaves.
     - ``make floorplan-check`` (model designs of 5 capture EBRs, one
       ``tile_server`` EBR and one ``match_update`` multiplier, and a
       capture over its widened box, which is refused).
   * - W25
     - With urgency only in each request word, a lane whose 8 requests were
       sent two strips ahead holds every miss slot with requests marked not
       urgent. While lanes 0 to 2 are late, each always has an urgent
       request waiting, so the ahead lane gets no tile, and once the display
       moves on its requests are due but still rank last. Round robin gave
       it every fourth tile.
     - medium
     - Each lane also drives the urgent flag of its sample in C2 to
       ``sram_clk`` through a two-flop synchronizer, and the server counts a
       lane's next request as urgent if its bit or the lane's level is set.
       A lane that is ahead waits at most until the display reaches its C2
       strip less one. The race models the level (``--no-urgent-level``
       without it: ``bev_rear`` 68 late lane-strips instead of 43 with the
       drop rule of W27's row).
     - ``make server-test`` (level-urgent lanes ranked over idle ones),
       ``make model-full``.
   * - W26
     - The first options table credited urgent reads with ``sweep`` 3 while
       the totals over all views hardly moved, so the reads it gave to the
       sweep frames came from views that the text did not name.
     - low
     - The table now has ``bev_rear`` beside the sweep frames and the total
       of every option, with each choice added one at a time.
     - ``svm_race --strip-lines 8 OPTIONS``, options table of "Lane and
       display race".
   * - W27
     - The message with n = 0 comes at the frame event, so strip 0 is only
       dropped at n = 1 (line 8). A lane whose strip 0 needs more than the
       1.7 strip times between its start and line 0 keeps rendering it with
       urgent reads until line 8, although fill was chosen at line 0, and
       strip 1 can then be lost as well.
     - low
     - Kept as built. The race model has the drop at a second message at
       line 0 as ``svm_race --drop-strip0-line0``, which seeks to strip 2.
       It saves no lane-strip on any test view at the bar, at 65.6 Mword/s
       or at the nominal rates, and ``shared_start`` loses one more at 65.6
       Mword/s, a strip 1 that lane 3 still ends in time after a late strip
       0. With a lane held on strip 0 it saves strip 2 only where strips 0
       and 1 cannot both end by line 8, and loses strip 1 where they can.
     - ``runs/model/strip0_drop.md`` (``svm_race --strip-lines 8`` with and
       without the option at the three rates of ``make model-race``, and
       ``--stall 0 0 CYCLES`` on ``bev_rear``); ``seek_drop_strip0`` (top
       level, every lane held past line 0, strip 0 dropped at n = 1 and
       strips 0 to 2 shown as fill).
   * - W28
     - The ``bev_rear`` options table and the ``BEV_SCALE`` table still had
       the figures of the class rotation (23,520 words, 52 late
       lane-strips, inside up to 1.5 cm), and so did the README.
     - low
     - Both tables were rerun with the race model of the rotation per set
       (inside up to 1.6 cm, bar met up to 1.4 cm).
     - ``svm_race --strip-lines 8`` on the cases named in "Supported view
       range".
   * - W29
     - A lane takes its fills at 16 words in 17 lane cycles, 15,059 words a
       strip at the bar's 67.5 MHz, but the range bounded only the four
       lanes' total. Four strips of 18,963 words in one lane's stripe load
       the shared reads to 0.77 of the ring's bound, yet that lane needs
       75,852 words in the five strip times the ring allows and its port
       takes 75,294, so a view inside the range misses the bar.
     - medium
     - The range also bounds each lane's part of a strip by 15,059 words,
       and ``svm_race`` prints it as ``lane_max``. The claim that a view
       inside the range meets the bar however its heavy strips fall is
       withdrawn. ``bev_far`` loses its strips in lane 0 for this reason.
     - ``make model-test`` (case ``lane_heavy``, outside the range by the
       lane term alone), ``make model-full`` (``runs/model/race.txt``).
       The word bound was later replaced by the lane term in cycles of
       W35, and ``lane_late`` and ``side_heavy`` now take this check.
   * - W30
     - The bar's tile margin moved from the requirements' 70% efficiency
       (65.6 Mword/s) to the rate ``tile_server`` reads (83.3 Mword/s)
       after ``sweep`` frames 2 and 3, inside the range, missed at 65.6.
       Against the plan's read figure of 20,700 words a strip the bar's
       19,753 words leave 4.6%, not 25%.
     - medium
     - No change to the bar. The requirements' 320 MB/s and 70% and the
       plan's 25% cannot all hold (75% of 20,741 words is 15,550, below the
       range's 18,963). The specification keeps the external 320 MB/s as
       the range, takes the margin on the measured rate and states the
       4.6%. The run at 65.6 Mword/s stays in the record and its misses in
       the README.
     - ``make server-test`` (18.00 cycles a tile), ``make model-full``
       (runs at 83.3 and 65.6 Mword/s in ``runs/model/race.txt``).
   * - W31
     - The underflow count of a frame saturated at 255, but a frame has 540
       lane-strips. A ``SOFT_RESET`` of ``warp_clk`` before line 0 fills
       all 540, and ``UNDERFLOW_COUNT`` grew by 255.
     - low
     - The count of a frame, the underflow message and ``regbank``'s input
       are 11 bits wide.
     - ``make back-test`` (a frame with no done message reports 540, which
       fails on the 8-bit count), ``make regbank-test``.
   * - W32
     - ``EVENT_LEAD`` had no lower bound. At a lead of 7 lines and the real rates
       a strip 0 of more than about 16,200 words shows fill although the view is inside
       the range, and the race always took a lead of 16.
     - low
     - The specification derives a lead of at least 11 lines from the
       lanes' start and the lane term of the range, the interface gives 11
       to 44, and the race takes ``EVENT_LEAD`` and ``H_TOTAL`` from each
       frame's registers.
     - ``make model-test`` (``event_lead`` and ``side_lead`` meet the bar at
       a lead of 11 lines, ``side_lead_short`` loses strip 0 of lane 2 at
       10). Since W35 lanes 0 and 1 need only 10.2 lines, so
       ``event_lead_short`` is on time at 10 and the bound is shown in lane
       2.
   * - W33
     - "Block RAMs and multipliers" gave two-line strips 3% to 18% more
       words and up to 685 late lane-strips, while "Lane and display race"
       gave 5% fewer to 10% more and 0 to 553. The EBR total rests on this
       reason (R10).
     - low
     - Both sections take the figures of one ``make model-full`` record,
       with the rate named.
     - ``make model-full`` (two-line rows of ``runs/model/race.txt``).
   * - W34
     - The race table still gave 253 and 526 cycles to the first sample, a
       seek of 2t + 5 and a strip change of one cycle more than a pixel
       step, while W22 moved the model to the counts of "Ray stepping".
     - low
     - The table gives 263 and 536, 2t + 13 and 4, the race model's
       figures.
     - ``make ray-gen-test`` (compares the race model's counts with the
       RTL's).
   * - W35
     - The two terms of the range do not make it sufficient. ``one_lane``
       (``bev_far`` at 6.7 cm, 16,704 words a strip, 14,400 in lane 0) and
       ``one_lane_s0`` (``event_lead`` at 6.6 cm) are inside the range and
       lose 5 and 6 lane-strips at the bar, all in lane 0. A lane with the
       read queue to itself reads 47 to 54 Mword/s, not the 63.5 of its
       port.
     - medium
     - The fill port of lanes 0 and 1 takes two words a cycle, 16 in 9
       cycles (section "Requests and fills"), and both views meet the bar.
       The word bound per lane is replaced by a lane term in cycles, the
       sum over blocks of the larger of the tile cycles and the pixel pace,
       because the port's time on heavy columns and the pace on light ones
       add up within a strip.
     - ``make model-full`` (``runs/model/race.txt``), ``make model-test``
       (``lane_late``, ``side_heavy``, ``shared_start``, ``side_lead``),
       ``make server-test`` and ``make cache-test`` (paired and single
       ports, seven planted faults on the pair path).
   * - W36
     - The strip 0 share of the lane term left out the other lanes' strip 1
       tiles, which are urgent at the same time before line 0. Lane 3 with
       900 tiles on strip 0 and lanes 0 to 2 with 395 each on strip 1 is
       inside the range, yet the round robin gives lane 3 a tile every 51.8
       cycles and it ends strip 0 about 25 us late at a lead of 16 lines.
     - high
     - The strip 0 share counts the other lanes' strip 0 and strip 1 tiles,
       up to the lane's own strip 0 count, and the ``EVENT_LEAD`` bound was
       derived again with the flip copy and the handshakes (still 11
       lines). The case itself could not be built from view registers,
       because the camera cones meet the ground in curves and no register
       set gives three lanes a coverage edge at line 8 and the fourth none.
     - ``make model-test`` (``shared_start``), ``make model-full``; a search
       of 550 register sets, 103 inside and none late (script not kept,
       ``runs/model/record.md``).
   * - W37
     - Lanes that fall due together share the reads on every strip, but the
       term charged each lane the whole 80 Mword/s. Lanes 0 and 1 heavy in
       the same columns for 24 strips (terms of 11,870 cycles) slip about
       2,080 cycles a strip and are late from the eighth.
     - medium
     - Each block of the term also costs its misses plus its waits for the
       other lanes of the same strip, at most min(T_j, T_k) waits from lane
       j, at 13.5 cycles each.
     - ``make model-test`` (``due_pair``, inside the former term and 2
       lane-strips late, now outside by the waits alone), ``make
       model-full``.
   * - W38
     - After a drop a lane seeks strip n + 1, which has less than one strip
       time left, so a small sustained overload beyond the range loses
       every later strip of the run. A perspective lane with 1,000 tiles a
       strip shows 118 fill strips of 133 this way, against 14 with a seek
       to n + 2.
     - medium
     - Since release 2.2 the lane seeks to n + 2, or to the last strip when
       n + 2 is past it, and holds its done report until the display has
       decided the skipped strip (rows U2 and U5). At the bar ``bev_rear``
       goes from 23 late lane-strips to 6, ``bev_far`` from 21 to 8 and
       ``overview`` from 128 to 98. ``side_lead_short``, outside the range,
       loses one more lane-strip (2 to 3), because its lane drops strip 1
       after a short overload and the seek skips strip 2, which a seek to
       n + 1 would have rendered in time.
     - ``runs/model/race.txt`` (``make model-full``); the drop cases of
       ``make model-test``, ``make ray-gen-test`` and ``make
       front-lane-test``; ``seek_*`` cases of ``make tb``.
   * - W39
     - The term cut a strip into blocks of 128 pixels, the depth of the
       latency FIFO, but the FIFO holds 128 samples. With three samples a
       pixel a block overlaps less than the term assumed (18,900 cycles a
       strip against 11,520 in the reviewer's example).
     - low
     - Blocks are cut at 128 samples. No test view has more than 2.27
       samples a pixel, so none shows the difference by more than a few
       cycles.
     - ``make model-full`` (``three_overlap``, the closest view found,
       outside the range).
   * - W40
     - The block RAM list added up to 191 EBRs with the paired fill FIFOs,
       while the table still gave 189 and 19 free.
     - low
     - The table gives 191 and 17 free.
     - Synthesis at 274e8ec in ``make release`` (191 DP16KD).

Brightness matching
-------------------

The plan of the brightness matching was reviewed in the same way, by a
reviewer who had only the requirements and the plan and who worked cases
through the update rule by hand. Rows B1 to B5 are the faults found. The
specification of the matching was then reviewed by a reviewer who had only
the requirements, the plan and the specification, and rows M1 to M9 are its
faults. The
model checks named below are parts of ``make model-full``, and the cases in
plain type are top-level testbench cases.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The update never settles. With front and rear 1% brighter than left
       and right at unit gains and a step of 1%, every camera moves the
       whole difference at once, the two sides swap, and every seam
       alternates between +1% and -1% at 15 Hz. Front and rear meet only
       left and right, so a full move maps this pattern onto its negative.
     - high
     - Each camera's target moves half of the way toward its neighbours'
       brightness.
     - ``match_alternating`` and ``match_mixes`` (every zone below 1%
       within 60 frames and for 200 more); the half move against the full
       move on a hand-made table in ``make model-test``.
   * - B2
     - Taking out the common part after the step clamp breaks the step
       limit and moves a held gain. Front, left and right at exposure 1.25
       and rear at 0.8 move the rear gain by 1.25% in one frame, and front
       at 1.25, left and right at 1.2 and rear at 0.8 by 1.5%. A lost front
       camera drifts by 2.4% to 2.7% while the others move.
     - high
     - The targets of the valid cameras are shifted so that the four gains
       sum to four, and only then is each move clamped to the step, whose
       limit is rounded down. A camera that is not valid keeps its gain
       exactly.
     - The step check on every frame of every ``make model-full`` run,
       ``match_rejoin``, the shift and the held camera in ``make
       model-test``; ``match_camera_rejoin`` (the gain reads back unchanged
       at rejoin); ``make match-test``.
   * - B3
     - A view that hides overlap zones makes the other seams worse. A
       reversing bird's-eye view shows only the rear zones, so with the
       rear camera 20% darker the loop lowers left and right to about 0.92,
       leaves the front camera at one, and the front seams of the
       perspective view step by about 8%.
     - medium
     - Every gain is held, and ``MATCH_HELD`` is set, in a frame in which a
       valid camera has no pair at or above ``MATCH_MIN_COUNT``.
     - ``match_reversing``; ``match_reversing_hold`` (gains held, bit set).
   * - B4
     - A clip test after the gain misses a clipped sensor. A camera clipped
       at 255 beside a neighbour at 184 passes a near-white level after the
       gains (199 and 224), so a mostly clipped zone drives the gain ratio to
       0.72 instead of 0.64, and a black of 16 passes a level of 20 at a
       gain of 1.37.
     - medium
     - ``Yb`` is tested against ``MATCH_CLIP_LOW`` and ``MATCH_CLIP_HIGH``
       before the gain and the product's saturation after it, with a flag
       carried through the gain stage. The update unit also drops a pixel
       where one side reaches the other camera's white level after that
       camera's gain (partner test, specification "Pair table"). Open:
       ``match_sunlit`` settles at a ratio of 0.657 against 0.640 (bar
       2%). Pixels kept by their own values are biased on a zone that
       clips: in the model, leaving the clipped pair out of the update
       (``svm_match --unused-share 4``) brings the ratio to 0.6476, and
       that zone's step on its kept pixels is still 2.37%.
     - ``match_sunlit`` (a sunlit zone that clips one camera, fails);
       ``make match-test`` (the flag at and beside each clip level and at
       the saturation, and the partner test).
   * - B5
     - The machine's own body counts as an overlap. At a corner of the
       outline front sees the bumper at Y 40 and left a panel at Y 170.
       With 4,000 such pixels beside 40,000 ground pixels the zone means are
       94.5 and 106.4, and a matched rig settles with the front gain near
       1.09 and a 12.6% step at both front seams.
     - medium
     - Matching pixels inside the footprint, the bounding box of the
       outline in bird's-eye output coordinates, are left out.
     - ``match_body`` (every gain within one step of one); ``make
       match-test`` (events on and beside each edge of the box).
   * - M1
     - Without an outline there is no footprint. With ``OUTLINE_COUNT`` 0
       and B5's body at both front corners, the rule settles with the front
       gain near 558 and both front seams about 11% apart, and matching is
       on after reset.
     - medium
     - Since release 2.2 the update holds the gains in auto when the
       measured frame had no outline, and ``MATCH_STATUS`` bit 2
       (NO_OUTLINE) says so. The outline bit is taken with the measurement
       at the lane start, so a page flip cannot change it.
     - ``match_no_outline`` (model scene, gains hold, bit set);
       ``match_no_outline`` and ``match_outline_flip`` (top level);
       NO_OUTLINE cases of ``make model-test`` and ``make match-test``.
   * - M2
     - The double-precision renderer multiplied Y by g/512 without a limit
       while the model saturates at 4095/16. A sample at Y 204 with gain 701
       gives 255.94 in the model and 279.3 in the renderer, which could
       reach the 45 dB limit on its own.
     - medium
     - The renderer limits each gained sample to 4095/16.
     - PSNR with gains in ``make model-full``.
   * - M3
     - ``HELD`` does not check that the used pairs join the cameras. With
       only front-left and rear-right used, exposures 1.25, 0.8, 1.25 and
       1.25 settle at gains 497, 642, 497 and 411, and the hidden
       front-right seam goes from 0% to 19%.
     - low
     - Since release 2.2 the update holds the gains in auto when the
       cameras with a used pair fall into more than one group joined by
       used pairs, and ``MATCH_STATUS`` bit 3 (SPLIT) says so.
     - ``match_split`` (model scene with only pairs (0,2) and (1,3) used,
       gains hold, bit set); ``match_split`` (top level); SPLIT cases of
       ``make model-test`` and ``make match-test``.
   * - M4
     - Moves rounded to the nearest step, which an interim form of the rule
       used, cycle by one step at 15 Hz in 3 of the 81 mixes.
     - low
     - The move is truncated toward zero, which never overshoots.
     - ``make model-test`` (alternating case), ``match_mixes``.
   * - M5
     - The footprint could leave its 12-bit field. With the bird's-eye view
       16 m behind the machine y1 is -136, which wraps to 3,960 and drops 20%
       of the bird's-eye half from the counts.
     - low
     - ``frame_setup`` writes an empty box when the outline lies wholly left
       of or above the view.
     - ``make model-test`` (an outline far to the left, and the program's
       box against the model's on four views); ``make fsetup-test``.
   * - M6
     - The status read procedure does not see a ``warp_clk`` reset between
       the gain messages and ``MATCH_STATUS``, which leaves new gains beside
       old counts.
     - low
     - Since release 2.3 ``STATUS.MATCH_PARTIAL`` (bit 15, in ``regbank``)
       shows a cut update. Every status message but ``MATCH_STATUS`` sets
       it, and a ``MATCH_STATUS`` clears it only after all 16 others, so it
       stays set until the next whole update. The procedure reads it with
       ``FRAME_COUNT`` after the status, and the update count shows whether
       the whole update is a new one.
     - ``make regbank-test`` (a cut update, lost messages, a ``reg_clk``
       reset in mid-update, and every reset between updates).
   * - M7
     - The reset values contradicted each other: the status registers are
       kept by every reset, yet the power-up reset was said to set every
       register to its table value.
     - low
     - The interface says that the status is kept in distributed RAM and
       cleared by no reset, and that ``MATCH_GAIN`` can show older gains
       until the first update. ``MATCH_HELD`` is cleared by the power-up
       reset only.
     - ``match_reset_reg``.
   * - M8
     - A ``MATCH_CONTROL`` write during the page copy applies to the frame
       of the event that started the copy, because the mode travels with
       ``go``.
     - low
     - Documented, with its row in "Requests that meet".
     - Not tested on its own.
   * - M9
     - The setup registers had no stated rules. With ``MATCH_STEP`` 3 the
       limit is 0 for every gain up to 341, and a minimum above the maximum
       makes the result depend on the clamp order.
     - low
     - The interface states ``MATCH_STEP * MATCH_GAIN_MIN >= 1024``,
       ``MATCH_GAIN_MIN <= MATCH_GAIN_MAX`` and a nonzero minimum count,
       not checked in hardware.
     - None (a setup rule).
   * - M10
     - Found by the unit tests of the partner test, not by the review. With
       the white level taken from the raw gain, a manual gain of 0 gives a
       level of 0, every event of its pairs is dropped, and after a change
       back to auto ``MATCH_HELD`` is set in every frame, so the gains
       ({1023, 100, 0, 300} in the test) never come into the range.
     - medium
     - The level takes the gain raised to ``MATCH_GAIN_MIN``.
     - ``make match-test`` (``partner_white``, manual gains below
       ``MATCH_GAIN_MIN`` and the change back to auto).

The design departs from the plan of the brightness matching in five places,
by its own decision and not as review findings: one pair table for both
bird's-eye lanes in the update unit, the update at ``go`` in parallel with
``frame_setup``, measurement in every mode, and the green colour product
moved into fabric to free a multiplier for the gain, and the partner test
in the update unit. The specification gives
the reasons (section "Brightness matching", "Departures from the
architecture").

Release 2.2
-----------

The plan of release 2.2 moves the brightness update into the frame-setup
program, seeks to n + 2 after a drop and restores clock margin. It was
reviewed in the same way, by a reviewer who had only the requirements and
the plan and who worked cases through it by hand. Rows U1 to U5 are the
faults found.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The blend row is still over its limit. Taking out the update's
       sequencer, divider and multiplier (about 750 LUT4) leaves the row
       near 9,330 LUT4, 175 over 9,156, before the load select, the write
       decode and the table clear are added.
     - high
     - The row was counted before the RTL. The plan's candidates saved too
       little (the green product on a multiplier 109 LUT4 for three
       multipliers, lanes 2 and 3 already without measuring logic, no
       status copy left to remove), so the blend's two dividers became
       non-restoring, which drops the select after each step and saves
       about 265 LUT4 a lane. The row then has 8,434 LUT4, 7,611
       flip-flops, 36 multipliers and no EBR.
     - ``make unit-table`` (section "Blend row at release 2.2" of the unit
       sizes document); the equivalence proof of the division step in
       ``make back-test``; ``make back-test`` and ``make match-test``
       against the model.
   * - U2
     - The seek to n + 2 can show an old strip without an underflow. Lane
       2, late on strip 40 at line 320, drops it and renders 42 into strip
       39's slot, and 42 is light and done by line 326. At line 328 the
       display starts 41, sees the lane's done number past 41 and shows
       slot 2, which still holds strip 38. A late strip 0 shows the previous
       frame's strip in the same way.
     - high
     - After a seek to strip t the lane holds back every done report until
       a need of the same frame with strip t - 1 or later has arrived, which
       the display sends only after it has chosen fill for t - 1.
     - ``seek_light_after_drop`` and ``seek_drop_strip0`` (top level, fill
       for exactly the skipped strips, counted); the lane test's display
       model in ``make front-lane-test``; the hold in the race model
       (``make model-test``).
   * - U3
     - The program does not fit its counter. 4,058 of 4,096 words are used
       and the update needs about 500, so the program would wrap after word
       4,095 and never fetch the gain write or the lane start.
     - medium
     - The counter has 13 bits and the ROM 4,608 words (one more EBR, as a
       4,096-word and a 512-word part). The generator fails when the
       program does not fit its ROM, and the model interprets the same
       width.
     - ``fsetup-fit-check`` (the generator refuses 4,544 words in a ROM of
       4,543); ``make fsetup-test``, ``make fsetup-rtl-test`` and the top
       level on the program of 4,544 words; the 12-bit counter planted in
       ``make match-faults``.
   * - U4
     - A second entry point before the frame event would apply a flip's
       gain settings a frame late, because at line 1072 it sees only frame
       n's mode and page. At ``go`` a hold on an empty footprint would read
       the new page's outline count for sums taken under the old page.
     - medium
     - The update runs at ``go`` inside the program and uses the mode that
       ``go`` carries and the new page's manual gains. V and the outline
       bit are taken with the measurement at the lane start.
     - ``match_manual_view`` and ``match_outline_flip`` (top level, the
       flipped frame against the model); the outline timing cases of
       ``make match-test``.
   * - U5
     - A drop on strip 133 also loses strip 134, because seeking to 135
       stops the lane although it had a strip time for 134.
     - low
     - When n + 2 is past the last strip the lane seeks to the last strip,
       and it stops only when n is the last strip.
     - The drop on strip 133 of 135 in ``make ray-gen-test`` and ``make
       model-test``; ``seek_drop_second_last`` (top level, on the second to
       last of the short frame's strips); ``make tb-fullsize`` (drop on
       strip 133, not run in CI).

Release 2.3
-----------

The plan of release 2.3 reads tiles back to back, moves to tiles of 2 words
by 4 lines and restores clock margin on every seed. It was reviewed in the
same way, by a reviewer who had only the requirements and the plan and who
worked cases through the tile server's queue and through the race model in a
scratch copy. Rows V1 to V4 are the faults found. The reviewer found no fault
in the banks and tiles of the taps for every alignment, the shared bank
address of a pair, the 64-set sweep, the fill FIFO bound or the 8 miss
slots, and did not check the logic and timing cost of the doubled tags.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Reads back to back cannot reach one read a cycle. ``tile_server``
       lets one queue entry out a cycle and a header is an entry of its
       own, so with every lane waiting the queue gains an entry a tile, is
       full by the 23rd tile and then runs at 9 cycles an 8-word tile (17
       for 16 words). Pushing the next header ahead of the last read puts it
       between a tile's words instead, and the parity flag of a paired lane
       then sends {B0, A7} to lane B.
     - high
     - The header leaves the queue with word 0 of its tile and is written
       while that word waits as the even word of its pair, so a tile takes
       8 output cycles. Every lane's fill port is paired.
     - ``make server-test`` measures 8.000 cycles a tile over 2,000 tiles
       with every lane waiting and with lanes 2 and 3 alone, and fails above
       8.1. In ``make server-faults`` a header written with word 2 of its
       tile is caught as a header between a tile's pairs, and a next tile
       loaded only when the server is idle by the cycles a tile (9.000). In
       the fill protocol model of ``make model`` the header queued as an
       entry of its own ahead of the last read (BUG 4) gives "header inside
       a tile". All on the working tree of abb46dd.
   * - V2
     - Lanes 2 and 3 cannot take 8-word fills fast enough. Their port takes
       one word a cycle, so a tile costs 9 lane cycles. ``side_heavy`` lane
       2 needs 1,648 tiles on strip 56, which is 14,832 port cycles and a
       lane term of 17,510 cycles against 16,000, at any read rate.
     - high
     - Every lane's fill port is paired and the single-word port is gone
       (two more EBRs), so a tile takes 5 lane cycles.
     - The race at the bar, ``side_heavy`` with no late lane-strip (2 with
       release 2.2's cache and ports, ``make model-race-steps`` on the
       working tree of abb46dd, ``runs/model/race_steps.txt``); the EBR
       count of ``make unit-table`` and ``make synth`` on the working tree
       of abb46dd, 92 in the tile cache row and 194 in the design (unit
       sizes document, section "Tile cache row at release 2.3").
   * - V3
     - The range derived again would not take in the default view. Its word
       limit, the requirements' 320 MB/s, gives 18,963 words a strip, and
       the worst strip of ``bev_rear`` needs 19,176 words with 8-word tiles.
       Its lane term is 17,498 cycles against 16,000, 7,626 of them waits.
       Only dropping the margin and reading at 125 Mword/s brings it in,
       and ``due_pair`` and ``side_heavy`` stay out even then.
     - high
     - The range keeps the external 320 MB/s. The target becomes no late
       strip in the race at the bar on every test view but ``overview``.
       The views that the rule admits are named, and the others are kept
       outside it with the term that keeps them out.
     - The race table and the range verdict of every test view from
       ``make model-race``, the race of ``make model-full``, on the working
       tree of abb46dd (``runs/model/race.txt``, specification, sections
       "Lane and display race" and "Supported view range"). No view but
       ``overview`` (80) has a late lane-strip at the bar, and ``bev_rear``
       stays outside the rule by its words (19,176) and its lane term
       (19,626 cycles in the model). The range checks of ``make
       model-test`` keep a view on each side of every limit.
   * - V4
     - Making a strip sought to n + 2 urgent at once loses more strips. In
       ``overview`` with 8-word tiles at 83.3 Mword/s, lanes 0 and 1 seek
       to strip 36 and share the reads with lanes 2 and 3, which then drop
       strip 35 and lose 36 as well. The frame goes from 94 to 102 late
       lane-strips, and the totals rise in 7 of 9 pairs of read rate and
       cache (``three_overlap`` at 65.6 Mword/s from 4 to 9).
     - medium
     - The rule stays, and a sought strip becomes urgent once it is at most
       n + 1. The race model has the other rule as an option.
     - The race model's record of both rules on every test view at three
       read rates (``make model-race-steps`` on the working tree of
       abb46dd). Over the 25 frames of the test views the other rule loses
       more lane-strips in 10 of 12 pairs of cache and read rate. With
       release 2.3's cache it gives 79 against 80 at the bar (one fewer in
       ``overview``), 172 against 168 at 65.6 Mword/s and 40 against 39 at
       125 Mword/s (``runs/model/race_steps.txt``).
