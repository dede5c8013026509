# Place and route of the 11-bit underflow count

The netlist of b481028 widens the underflow count of a frame, its message
and regbank's input from 8 to 11 bits. The run is the `pnr-seeds` step of
`make release` at 3a15c53, in a clean clone with an empty build folder
(nextpnr-ecp5 0.11.1, `--placer static`, router1, the seated floorplan,
`PNR_THREADS=3`), beside the same release run at 421d474 on the netlist of
efa6697.

| Netlist | LUT4 (synthesis) | COMB | FF | EBR | MULT | Control sets |
|---|---|---|---|---|---|---|
| efa6697 (release run at 421d474) | 26,091 | 58,202 (69%) | 46,484 (55%) | 189 | 128 | 1,086 |
| b481028 | 26,488 | 58,589 (70%) | 46,499 (55%) | 189 | 128 | 1,086 |

The count needs about 30 more cells, but abc mapped the whole design a
little differently (578 L6MUX21 against 394), so the totals moved by 387
logic cells. Every seed met every clock.

    pnr_report: committed seed and 3 of 3 others meet timing

| Clock (MHz) | Aim | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| warp_clk | 90 | 91.11 | 94.89 | 94.50 | 94.64 |
| sram_clk | 125 | 137.57 | 148.88 | 145.12 | 158.65 |
| pix_clk | 74.25 | 119.13 | 120.89 | 118.53 | 118.82 |
| cam_pclk 0 to 3 | 40 | 99.27 to 126.26 | 95.73 to 125.71 | 100.46 to 114.43 | 109.22 to 126.01 |
| clk25 | 25 | 95.90 | 109.21 | 96.83 | 102.90 |
| Time (s) | | 2,787 | 2,573 | 2,904 | 2,708 |

The committed seed keeps 1.2% on warp_clk where efa6697 had 9.7%. Its worst
path does not touch the underflow count. It runs from lane 0's strip flag
through `ray_gen`'s table address into the operand register of its setup
unit, with 8.95 of its 10.98 ns in routing, five nets of 1.0 to 1.4 ns
between columns X5 and X20:

    clk-to-q  0.40  0.40 Source lanes[0].lane.rays.strip_fresh_next_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
    ...       lanes[0].lane.rays.table_address, setup.base
    routing  1.39 10.98 Net lanes[0].lane.rays.setup.operand_TRELLIS_FF_Q_DI[20] (20,8) -> (5,11)
    setup    0.00 10.98 Source lanes[0].lane.rays.setup.operand_TRELLIS_FF_Q_27.M
    Info: 2.03 ns logic, 8.95 ns routing

The same chain, from `ray_gen`'s strip or drop decision (through
`c2_urgent` of the cache) to the table address and the setup unit's base
and operand, is the worst warp_clk path on seeds 2 and 4 as well, and on
seed 3 a similar one ends in lane 2's `rotate` register. It is 7.8 to 9.0
ns of routing on every seed, so it is the first path to register if
warp_clk needs more margin. No change was made for it, because every seed
meets the clock.

On the committed seed `make sta` gives a worst setup slack of 0.135 ns on
warp_clk and a worst hold of 0.217 ns after the 0.10 ns margin, and agrees
with nextpnr's Fmax on every clock. `make crossings` found 2,304 crossing
pins in 64 groups (three more, the wider underflow message) and 53
asynchronous input pins, 0 failed. The lane distances are 12.7 to 13.3
tiles on average and 18 at worst (limit 30), and no hard block is outside
its region. The release's `pad-timing` step failed, because the SPI pad
delays moved by up to 0.3 ns and the budget documents still held the
figures of efa6697. `make io-budget` on this run rewrote them (39 of 39
checks close), and the release was run again.

The placement picture of this run was replaced by that of the next record (`full_pnr_7.md`).
