# Place and route of the brightness matching

The netlist of 83ad844 adds the brightness matching: a gain product on the
multiplier that the green colour product leaves in every `blend`, the clip
flag and matching event in lanes 0 and 1, the update unit `match_update`
(one multiplier, seated with `frame_setup`) and the new registers. The
floorplan lets each shared unit take only the sites it needs from a wider
box (9f7fd84). The run is `make pnr-seeds` on the working tree of 83ad844,
before its release run (nextpnr-ecp5 0.11.1, `--placer static`, router1,
the seated floorplan).

| Netlist | LUT4 (synthesis) | COMB | FF | EBR | MULT | Control sets |
|---|---|---|---|---|---|---|
| 1e6b00a (release 1.2) | 26,380 | 58,503 (69%) | 46,798 (55%) | 191 (91%) | 128 | 1,089 |
| 83ad844 | 26,357 | 59,460 (71%) | 47,703 (57%) | 191 (91%) | 129 | 1,167 |

Every seed met every clock.

    pnr_report: committed seed and 3 of 3 others meet timing

| Clock (MHz) | Aim | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| warp_clk | 90 | 99.70 | 96.04 | 98.56 | 100.76 |
| sram_clk | 125 | 155.71 | 149.14 | 139.04 | 148.77 |
| pix_clk | 74.25 | 107.49 | 119.33 | 115.11 | 113.44 |
| cam_pclk 0 to 3 | 40 | 100.53 to 109.31 | 93.44 to 119.80 | 91.73 to 115.15 | 88.61 to 124.56 |
| clk25 | 25 | 102.40 | 89.75 | 92.15 | 98.55 |
| Time (s) | | 3,205 | 3,191 | 3,303 | 3,098 |

The worst warp_clk path of the committed seed is again in `ray_gen`'s walk
control, in lane 0 this time, from the target register into the setup
unit's operand register (10.03 ns, 2.63 ns logic and 7.40 ns routing). The
gains reach the four lanes straight from `match_update`'s registers, and
none of those paths is near the limit.

An earlier run of seed 1, on the first form of `match_update` (1,482
counted LUT4, never committed), missed warp_clk at 85.62 MHz. `scripts/sta.py`
on it, with warp_clk set to 98 MHz, found only paths inside `match_update`
failing, from its state decode through the table address into the status
RAM write. The committed form registers that path and closes out of context
at 121.54 MHz (`runs/ooc/match_update.txt`).

`make crossings` on seed 1 found 2,391 crossing pins in 65 groups and 53
asynchronous input pins, 0 failed (2,306 in 64 groups before: the status
crossing of the matching is the new group). `make io-budget` on the same
seed rewrote the interface budgets (39 of 39 checks close, bb60101).

`make release` at bb60101 (release 2.0) placed and routed the same netlist
again and repeated every clock figure above, with run times of 2,464 to
2,693 s. On its committed seed `make sta` gives a worst setup slack of
1.081 ns on warp_clk and a worst hold of 0.217 ns after the 0.10 ns margin,
the lane distances are 18 tiles at worst (limit 30), and no hard block is
outside its region.

![placement](placement_83ad844_seed1.png)
