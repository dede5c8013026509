# First pack of the whole design

Run: pack-full-1, `make pack` with every unit from rtl/ except tile_server and
tile_cache, which were not written yet and were replaced by small stand-ins
that only pass data through (a few hundred cells together).

Synthesis took 9 min 20 s and packing 35 s on one core. The pack check failed
on logic capacity:

    synth: LUT4 40927, TRELLIS_FF 60455, CCU2C 12844, DP16KD 108, MULT18X18D 107, EHXPLLL 3
    Info:           TRELLIS_IO:     242/    365    66%
    Info:              DP16KD:     108/    208    51%
    Info:          MULT18X18D:     107/    156    68%
    Info:             IOLOGIC:     156/    224    69%
    Info:            SIOLOGIC:      70/    141    49%
    Info:          TRELLIS_FF:   60232/  83640    72%
    Info:        TRELLIS_COMB:   83766/  83640   100%
    pnr_report: FAIL TRELLIS_COMB needs 83766 cells, the device has 83640

Every CCU2C takes two TRELLIS_COMB cells, so the carry chains alone fill
25,688 of them. The out-of-context records of the units account for most of
the rest: a lane (ray_gen 8,096, project 5,324 and blend 4,083 cells) takes
about 17,500, or 70,000 for four lanes, before its tile cache. The
requirements' unit table allows 40,400 LUTs for all four lanes together.

The pins, the three PLLs and all 226 pad registers packed. No place and route
of the whole design was attempted, since it cannot fit.

An earlier netlist, in which capture, sram_ctrl, pingpong, frame_setup and the
tile units were still stand-ins (72,353 TRELLIS_COMB), was placed and routed
with `scripts/pnr.sh` on seed 1 with the heap placer as a test of the flow.
Placement took 29 minutes. Its estimates after placement were 40.5 MHz for
warp_clk, 52.7 MHz for pix_clk and 64.3 MHz for sram_clk, with the camera
clocks and reg_clk passing. Those figures come from stand-ins and say nothing
about the real units. router1 started with 322,244 arcs to route and still
had 247,645 after 22 minutes, so the run was stopped there. The route parser
read the placement estimates of that log and failed it, as it should, on the
three clocks below target and on the unfinished routing.

| Run | Netlist | TRELLIS_COMB | Result |
|---|---|---|---|
| pnr-flow-1 | lanes, video_out and regbank real, rest stand-ins | 72,353 | placed in 29 min, routing stopped after 22 min |
| pack-full-1 | all real except tile_server and tile_cache | 83,766 | pack check fails on capacity |

Not run: place and route of the real design, other seeds, the static placer,
and the bitstream.
