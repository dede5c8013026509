Floorplan
=========

Every EBR and multiplier of the design has a region on the LFE5U-85F. Each
of the four warp lanes owns a full-height band of columns that holds its
multipliers and its EBRs (tile cache, ray tables, request and fill FIFOs and
its part of the reorder ring). frame_setup sits between the lane bands in the
middle of the die, together with the register bank's active page, which it
reads. The capture FIFOs lie along the left edge by the camera pads, and the
register bank's shadow page in the bottom right corner by the SPI pins.
Before placement each hard block is seated on a site of its region, so the
placer starts from a legal arrangement of the hard blocks and pulls each
unit's logic towards them. ``scripts/floorplan.py`` works the plan out from
the netlist and the device and applies it as the ``--pre-place`` script of
nextpnr-ecp5 (``PNR_FLOORPLAN=1``, the default). On the larger netlists of
the earlier commits it lowered the sram_clk estimate, but on the netlist of
b538a40, at 69% of the logic cells, it raises every fast clock, and the
routed run of seed 1 with it meets every clock (see "Results").

Device
------

The hard blocks of the LFE5U-85F lie in rows across the whole die, so we cut
the lanes as column bands. A band that spans every row keeps each multiplier
within 12 rows of an EBR row.

============ ======================================== ========= =========
Resource     Sites                                    Design    Share
============ ======================================== ========= =========
MULT18X18D   156: rows Y10, Y34 and Y58, X4 to X119   128       82%
DP16KD       208: rows Y22, Y46, Y70 and Y82, X4-X120 192       92%
TRELLIS_COMB 83,640: X2 to X124, Y2 to Y93            58,425    70%
TRELLIS_FF   83,640, with the same tiles               47,990    57%
============ ======================================== ========= =========

The design counts are those of the release 2.2 netlist as packed on the
committed seed of ``make release`` at 57592de (``runs/release_2.2.md``).
nextpnr prints the shares truncated (82% MULT, 92% DP16KD, 69% COMB), and
the table rounds them. The release 2.1 netlist had 129 multipliers, 191
EBRs, 60,198 logic cells and 47,721 flip-flops.
The pads that pull on the placement are the following (tile coordinates, Y0
at the top):

=============== ==================================================
Pads            Tiles
=============== ==================================================
Cameras         left edge X0, Y11 to Y92 (banks 6 and 7)
SRAM A          top edge Y0, address X4-X54, data X71-X121
SRAM B          right edge X126, address Y17-Y44, data Y50-Y86
Video           top edge X56-X65 (blue, VSYNC), right edge Y11-Y17
                (red, clock, DE, HSYNC) and Y89-Y92 (green)
SPI, reset      bottom edge Y95, X112-X121
=============== ==================================================

Regions
-------

============ ================================ ================ =====================
Unit         Hard-block box                   Used of box      Logic box (optional)
============ ================================ ================ =====================
lane 0       band X0-X31                      30/39 MULT,      X0-X35, all rows
                                              43/48 EBR
lane 1       band X32-X59                     30/37, 43/47     X28-X63
lane 2       band X60-X94                     30/36, 42/46     X56-X98
lane 3       band X95-X126                    30/36, 42/46     X91-X126
frame_setup  EBR X55-X78 on Y46 and Y70,      8/14 MULT,       X50-X82, Y28-Y86
             MULT X49-X79 on Y58              17/20 EBR
capture      EBR columns X4, X6 and X8        4/12 EBR         X2-X13, Y2-Y93
regbank      EBR X114-X120 on Y70 and Y82     1/8 EBR          X96-X124, Y72-Y93
SRAM side    EBR X105-X120 on Y22             0/8 EBR          X40-X124, Y2-Y20 and
                                                               X106-X124, Y2-Y93
video_out    none                             -                X48-X100, Y2-Y26 and
                                                               X108-X124, Y2-Y24
============ ================================ ================ =====================

The lane figures are those of the release 2.2 netlist, with the active page
still by the SPI pins. On the netlist of the release 2.3 working tree (194
EBRs, every fill FIFO paired) the planner gives the lanes 43 of 48, 46, 45
and 47 EBR sites, frame_setup 17 of its 20 and the register bank 1 of its 8.

A lane band holds every EBR and multiplier site between its edges except the
sites that the shared units take. The logic boxes are only used
with ``FLOORPLAN_LOGIC`` (see "Logic boxes" below), and a lane's box is its
band widened by four columns on each side (``FLOORPLAN_MARGIN``) so that
neighbouring lanes can trade a few columns of logic.

Shared units
~~~~~~~~~~~~

A shared unit's hard box is wider than its blocks today. The unit takes
only the sites that it needs from its box, and every site that it leaves
goes to the lane band around it, so a box costs the lanes nothing until the
unit grows. The sites are taken in a fixed order that keeps today's plan:

============ ==============================================================
Unit         Order
============ ==============================================================
frame_setup  Whole columns outwards from X67, on the EBR rows in the order
             Y46, Y70
capture      Column X4 first, then X6 and X8, each from the middle of the
             camera pads (Y51.5) outwards
regbank      Row Y82 first, then Y70, each from the right
SRAM side    Row Y22 from the right
============ ==============================================================

X67 lies in the gap without hard blocks at X65-X68 in the middle of the die,
one column right of the gap's centre so that no two columns tie. Ties that
are left are broken by X and then Y.

The boxes are sized for growth as follows. Capture holds the three leftmost
EBR columns (12 sites), three times its 4 EBRs, by the camera pads. The
field upgrade needs one more, and the fifth EBR goes to X6/Y46.
frame_setup's boxes are one column pair wider on each side than before (20
EBR and 14 multiplier sites), because 15 of 16 EBR and 8 of 10 multiplier
sites left no room for ``match_update`` and a further table. The register
bank's box holds the four columns above the SPI pins on the two bottom EBR
rows (8 sites), which covers the 4 EBRs that the requirements allow the
register bus. The SRAM side had no box, so a ``tile_server`` EBR stopped the
planner. It now has the top EBR row from X105 to X120 (8 sites), inside its
logic box and between the SRAM A data pads and the SRAM B address pads.

With the field upgrade (a fifth capture EBR, one ``tile_server`` EBR and
``match_update``'s multiplier) the planner gives capture X4 and X6/Y46, the
SRAM side X120/Y22 and frame_setup nine multipliers from X58 to X78 on Y58.
A unit that outgrows its box still stops the planner, for example
"capture needs 13 DP16KD, its boxes hold 12".

The register bank's active page is an EBR that the page copy writes on
``reg_clk`` and frame_setup reads on ``warp_clk``. frame_setup addresses it
straight from its program ROM, an EBR without an output register, so the
read address has little time left to travel. Seated with the register bank
by the SPI pins, the page was about 50 tiles from the ROM. On the netlist
with the paired fill FIFOs this path was the worst of seed 1, at 96.61 MHz
with 4.15 ns of routing from X71/Y48 to X118/Y82, and with the page seated
by the ROM it no longer shows below 105 MHz (``runs/pnr/margin_release23.md``).
The active page therefore goes with frame_setup and takes one more site of
its box. The long route is now on the write port, at the 33 MHz of
``reg_clk``, and the shadow page stays by the SPI pins.

Units and cells
~~~~~~~~~~~~~~~

The script finds the lanes as the indexed instance array with the most
multipliers (``lanes[0]`` to ``lanes[3]``), and ``FLOORPLAN_ATTACH`` adds
each lane's part of the reorder ring (``video_out.g_ring[N]``). Everything
under ``lanes[N]`` belongs to lane N, including its request and fill FIFOs
and its crossings. The shared units are found by instance name:

* frame_setup: ``frame_setup``, ``go_to_frame_setup``,
  ``swap_done_to_frame_setup``, ``setup_to_warp``, ``match_update``, and
  the register bank's active page ``regbank.active``
* capture: ``cam[N]``, ``trigger_pads``
* regbank: the rest of ``regbank``, the crossings into it and
  ``match_status_to_regbank``
* SRAM side: ``sram_a``, ``sram_b``, ``sram_reset``, ``pingpong``,
  ``tile_server``, ``cam_size_to_sram``, ``event_to_pingpong``
* video_out: ``video_out`` (less the ring EBRs), ``overlay_to_video``,
  ``setup_to_pix``, ``run_pix``, ``pix_reset``

For the logic boxes, a crossing or FIFO has cells on two clocks, and each
side goes where its clock's users are. A flip-flop of a lane or capture FIFO on ``sram_clk`` goes
to the SRAM side, a lane flip-flop on ``pix_clk`` (the ring's read side) to
video_out, and the ``warp_clk`` side of the crossings into video_out and the
register bank to frame_setup. A logic cell takes the clock of the flip-flop
it feeds, or else of the flip-flop that feeds it, and a carry chain takes the
clock of its first member so that it stays in one region. The EBRs always
stay with their unit, so a FIFO's block RAM sits in its lane and only its
``sram_clk`` pointers and flags move to the SRAM side. Cells in no unit (the
reset synchronizers, the lamp and interrupt logic, about 5,000 cells) are
left free. Every EBR and multiplier must belong to a unit, and the script
stops with an error when one does not.

Band sizes
~~~~~~~~~~

On the release 1.2 netlist the shared units take 15 EBR and 8 multiplier
sites for frame_setup, 4 EBR sites for capture and 2 for the register bank.
That leaves 187 EBR sites for the lanes' 170 EBRs (91%) and 148 multiplier
sites for their 120 multipliers. EBR columns hold 4 sites, so the bands can
only be cut in steps of 4 sites, and a band of 44 sites would be 95% full.
frame_setup's EBRs therefore sit on the two middle rows of the eight columns
around the die's centre (X58 to X75), and those columns keep 2 or 3 sites
each for the lanes. The script tries every cut between site columns and keeps
the one whose fullest band is least full, then whose next fullest is, and so
on. Cuts often tie on the fullest band alone, and without the second rule a
site freed by a shared unit could move a band edge for nothing. The plan is
48, 47, 46 and 46 EBR sites (90% to 91% full) and 39, 37, 36 and 36
multiplier sites (77% to 83%). It refuses a plan in which a lane needs more
than 96% of its band's sites (``FLOORPLAN_FILL``). The limit was 95% until
release 2.3, whose paired fill FIFOs and active page leave lane 2 with 43 EBRs
in a band of 45 sites (95.6%). Seed 1 of that plan placed and routed without
trouble, and the other seeds have not been run with it.

Placement
---------

The static placer of nextpnr does not see regions in its solver. It spreads
all cells, moves the EBRs and multipliers into their regions once their
overlap has fallen below 15%, fixes them, spreads the logic again around
them, and finally legalises the logic and anneals. At 91% EBR use that first
step can take very long, because the solver struggles to spread the EBRs,
and in one of our runs it had not come after 33 minutes
(``runs/pnr/floorplan.md``). We
therefore seat every hard block before placement (``FLOORPLAN_SEAT=1``). The
solver then treats the blocks as fixed from its first step and the lane logic
gathers around them from the start. The blocks are bound weakly, so the
annealer can still swap them within their region.

The seat order follows a lane's data path from the top of its band down. The
multipliers go in the order ray generator, projection, blend, and the EBRs
in the order ray tables, tile cache, fill and request FIFOs, reorder ring,
each kind filling its rows from the top, left to right and back. In lane 0,
for example, the 4 ray and 9 of the 17 projection multipliers fill row Y10,
the rest of the projection and 5 of the 9 blend multipliers fill row Y34,
and the tile cache takes rows Y22 and Y46 beside them. The reorder ring ends
on rows Y70 and Y82, below the last blend multipliers. The shared units'
blocks are seated in name order.

Logic boxes
~~~~~~~~~~~

``FLOORPLAN_LOGIC`` also puts logic cells into boxes: ``shared`` those of the
shared units, ``1`` those of every unit, where a lane's box is its band
widened by four columns on each side (``FLOORPLAN_MARGIN``). A box on a
logic cell only acts in the final legaliser and the annealer, which search
outwards from wherever the solver left the cell. The default is ``0``,
because no run with boxes got through the final legalisation (see the
results below).

Results
-------

The runs are placements only, with the estimates of ``scripts/sta.py`` on
the placer's delays. Their commands, the two netlists and the runs that did
not finish are in ``runs/pnr/floorplan.md``. Netlist N is a synthesis of the
current RTL, netlist K the ``nokeep4`` netlist of e5078a7.

========== ======= ==== ================ =============== ================ =================
Run        Netlist Seed Regions          warp_clk (90)   sram_clk (125)   pix_clk (74.25)
========== ======= ==== ================ =============== ================ =================
base-s1    N       1    none             54.53 MHz       105.80 MHz       90.57 MHz
seat-s1    N       1    seated           68.12 MHz       92.43 MHz        97.00 MHz
nokeep4    K       1    none             49.63 MHz       93.78 MHz        77.10 MHz
nk-hard-s1 K       1    regions only     47.52 MHz       88.00 MHz        67.88 MHz
nk-seat-s1 K       1    seated           57.45 MHz       81.88 MHz        76.23 MHz
nk-base-s2 K       2    none             57.42 MHz       103.23 MHz       73.99 MHz
nk-seat-s2 K       2    seated           33.41 MHz       84.45 MHz        71.81 MHz
========== ======= ==== ================ =============== ================ =================

The floorplan does what it is for inside the lanes. The worst distance from
a lane multiplier to its own cache EBR falls from 56-82 tiles to 14-18
(base-s1 against seat-s1), 84% to 98% of each lane's logic cells sit in its
own band against 14% to 38% before, and no hard block leaves its region. The
warp_clk estimate rises from 54.53 to 68.12 MHz on netlist N, with 1,679
failing endpoints against 2,649, and the worst lane path improves from -5.98
to -2.96 ns. What is left on warp_clk is frame_setup's multiplexer tree
(-3.57 ns, 2 endpoints) and the reset release into ``overlay_to_video``
(-2.55 ns, 1,019 endpoints), which the lane bands do not address.

sram_clk gets worse in every seated run, from 105.80 to 92.43 MHz on
netlist N and by 12 and 19 MHz on the two seeds of netlist K. Without logic boxes the SRAM side settles in the
middle of the die (in seat-s1 the middle 80% of ``tile_server``'s logic lies
in X55-X72, Y50-Y59, and of ``pingpong``'s in X7-X49, Y62-Y71), far from
its pads on the top and right edges. The lane FIFOs' EBRs are seated on rows
Y46 and Y70 of four bands across the whole width, so ``tile_server`` reaches
across the die. The worst paths are inside the FIFOs' ``sram_clk`` side and
in ``event_to_pingpong``. video_out likewise follows the ring EBRs on the
bottom rows to the bottom of the die (Y78-Y91), although pix_clk still
improves.

On seed 2 of netlist K the seated plan also loses warp_clk, from 57.42 to
33.41 MHz, through a single endpoint: frame_setup's ``x2_msb`` multiplexer
tree (ten levels of L6MUX21 and PFUMX) was spread out with nets of 4.5 to
6.0 ns and misses by 18.82 ns. The next path misses by 4.58 ns, inside a
lane. Without a logic box nothing holds frame_setup's logic together around
its seated blocks. Because sram_clk loses on every seated run and warp_clk on
one of the two seeds of netlist K, the floorplan was left off by default
for those netlists. The netlist of b538a40 changed that (next paragraph),
and ``PNR_FLOORPLAN ?= 1`` is now the default.

On the netlist of b538a40 (57,814 logic cells, 46,453 flip-flops) the seated
plan raised the estimates of all three fast clocks on both seeds tried:
seed 1 warp_clk 63.07 to 78.57 MHz, sram_clk 94.35 to 115.81 MHz and pix_clk
72.63 to 91.53 MHz, seed 2 69.28 to 74.39, 122.99 to 124.77 and 78.26 to
90.00 MHz. Seed 1 with the seated plan routed in 40 minutes with every clock
met: warp_clk 99.11 MHz, sram_clk 141.72 MHz and pix_clk 127.52 MHz
(``runs/pnr/full_pnr_4.md``).

Since the shared units take only what they need, the planner gives the
release 1.2 netlist the same bands as before and moves 17 of its 319 seats
(the planner alone, stopped before placement, on the netlist of 1e6b00a with
the script of c3730cd and that of the working tree on it). frame_setup's 8
multipliers move from X53-X70 to X58-X74 on Y58, nearer the middle. Its EBR
seats are unchanged. The site X58/Y70 that frame_setup left empty goes to
lane 1, and 9 of lane 1's ring EBRs each move one site along Y70 and Y82.
The netlist of 83ad844, with the brightness matching and
``match_update``'s multiplier in frame_setup's box, was placed and routed
with the new plan on four seeds, and every seed met every clock
(``runs/pnr/full_pnr_8.md``).

============================ =================== ===================
Item                         Before              After
============================ =================== ===================
Lane 1 sites                 35 MULT, 46 EBR     37 MULT, 47 EBR
frame_setup region           10 MULT, 16 EBR     8 MULT, 15 EBR
frame_setup multiplier seats X53-X70 on Y58      X58-X74 on Y58
frame_setup EBR seats        15 on X58-X75       same sites
capture seats                X4, Y22-Y82         same sites
regbank seats                X118 and X120, Y82  same sites
Seats moved                  -                   17 of 319
============================ =================== ===================

Regions alone, without seats, placed worse than no regions on netlist K
(nk-hard-s1), and their first legalisation step can stall. No run with logic
boxes got through the final legalisation: logic-s1 (every unit) and
seatshared-s1 (shared units) on netlist N were still in it after 54 and 15
minutes, where seat-s1 on the same seed got through, and nk-seatshared-s1
after 19 minutes. That legalisation also stalls without regions on netlist N
(seeds 2 and 3), so the boxes are not its only cause. Netlist K shares 79 flip-flop
bits between lanes, among them lane 0's copy of the constant bus, which
feeds all four lanes and stretches across the bands. Netlist N shares 8,
so the K runs understate what the bands give.

.. figure:: ../runs/pnr/floorplan_seat_s1.png

   Placement of run seat-s1, one square a tile, Y0 at the top. Lanes 0 to 3
   are red, orange, green and blue, capture purple, the SRAM side cyan,
   video_out pink, frame_setup olive and the register bank brown. Hard
   blocks have a dark border. The dashed black lines are the left edges of
   the lane bands, and the dotted outlines in a unit's colour are its logic
   boxes, which this run did not use. ``scripts/placement_png.py`` drew it
   from the run's ``placed.json``.

.. figure:: ../runs/pnr/placement_511349f_seed1.png

   Routed placement of the committed seed of release 2.3 (the netlist of
   511349f, with 8-word tiles in 64 sets), the shared units taking only the
   sites they need (every clock met, hold too), in the same colours. The
   lanes keep their bands, the worst distance from a lane multiplier to its
   nearest tile cache EBR is 18 tiles, and no hard block is outside its
   region (``make placement-png`` in ``make release`` at d1287e1). The same
   picture of release 2.2 is ``runs/pnr/placement_cc3c97b_seed1.png``, of
   release 2.1 ``runs/pnr/placement_13f7fd0_seed1.png``, of release 2.0
   ``runs/pnr/placement_83ad844_seed1.png`` and of release 1.2
   ``runs/pnr/placement_1e6b00a_seed1.png``.

Checks
------

``make floorplan-check`` runs the planner on a model of the device's hard
block rows and model designs with the unit names of ``svm_top``. Today's
design must keep today's bands and shared sites and frame_setup's EBR seats.
The field upgrade's blocks (a fifth capture EBR, a ``tile_server`` EBR and a
``match_update`` multiplier), one at a time and together, must be accepted
with each block on the site given above. Every accepted plan must give every
hard block a region and every site exactly one region, give each shared unit
exactly its demand inside its boxes, and print boxes that hold exactly each
shared unit's sites, because ``lane_distance.py`` reads them back. The check
also sends FIFO and crossing cells to the unit of their clock, puts the
active page with frame_setup and the shadow page with the register bank,
seats blocks in data path order, and must refuse nine bad designs, each for
its own reason: a hard block in no unit, ring EBRs with no lane pattern, frame_setup
over its box, capture over its box, full bands, a low fill limit, more
multipliers than the device, a ring of a lane that does not exist, and no
lane array.

After a placement, ``scripts/lane_distance.py --regions`` reads the plan
that nextpnr printed and fails when any EBR or multiplier is outside its
region. It also gives, for each lane, the mean and worst distance from a
multiplier to the nearest tile-cache EBR of the same lane, and for each
shared unit the share of its logic cells inside its boxes.
