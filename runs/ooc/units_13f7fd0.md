# Every unit out of context on the RTL of release 2.1

The out-of-context figures in the README came from the commit at which each
unit was last timed, and several units changed after that. We ran every
out-of-context target again on one tree, the working tree after efa8063,
whose RTL is that of 13f7fd0 (release 2.1):

    make BUILD=build/ooc12 -k -j3 front-ooc front-lane-ooc fsetup-ooc mem-ooc back-ooc cache-ooc regbank-ooc

with yosys 0.69 and nextpnr-ecp5 0.11.1, seed 1 in every run. `match_update`
was not run again, because its RTL is that of its own record
(`runs/ooc/match_update.txt`, 127.63 and 126.63 MHz on 13f7fd0). The paired
`tile_cache` variant is not built by these targets and was not run; its
figure stays that of 1e6b00a, and `tile_cache` has not changed since.

`fsetup-ooc` failed at first because its yosys script wrote to a fixed
folder under `build/fsetup`, so it ran only with the default build folder.
The target now gives yosys the output path of its own build folder, and the
script is gone.

| Unit | Clock | Aim (MHz) | Fmax (MHz) | Before | Result |
|---|---|---|---|---|---|
| `ray_gen`, one plane | clk | 120 | 133.62 | 162.4 at b538a40 | met |
| `ray_gen`, two planes | clk | 120 | 150.63 | 134.0 at b538a40 | met |
| `project` | clk | 120 | 133.71 | 138.8 at 4a49df7 | met |
| whole lane, lane 0 | clk | 120 | 129.87 | 125.66 at efa6697 | met |
| whole lane, lane 2 | clk | 120 | 118.82 | 119.86 at an earlier tree (`runs/ooc/lane.txt`) | **missed by 1.0%** |
| `frame_setup` | clk | 120 | 147.15 | 152.7 at e5078a7 | met |
| `tile_cache`, single fill port | clk | 120 | 140.61 | 140.61 at 1e6b00a | met |
| `tile_server` | clk | 167 | 180.51 | 180.51 at 1e6b00a | met |
| `blend`, lanes 2 and 3 | clk | 120 | 140.29 | 140.29 at 83ad844 | met |
| `blend`, lanes 0 and 1 | clk | 120 | 137.51 | 137.51 at 83ad844 | met |
| `video_out` | pix_clk, warp_clk | 99, 120 | 120.57, 169.29 | 141.3 (pix_clk) at 77e5a5b | met |
| `capture` | pclk, sram_clk | 53, 167 | 200.04, 197.01 | 183.8, 195.7 at e5078a7 | met |
| `sram_ctrl` | clk | 167 | 292.74 | 290.7 at cadb675 | met |
| `pingpong` | clk | 167 | 198.02 | 191.0 at 77e5a5b | met |
| `cdc_fifo` | wr_clk, rd_clk | 167, 167 | 242.31, 192.53 | the same at e5078a7 | met |
| `regbank` | clk | 33 | 108.80 | 109.66 at an earlier commit (`runs/ooc/regbank.txt`) | met |

Lane 2 misses the aim of a third above warp_clk on this seed. Its worst path
runs from the strip flags of `ray_gen` through its setup unit and walk phase
into the address of its constant store, mostly routing:

    Info:    routing  1.84  8.24 Net rays.store_addr[0] (44,6) -> (53,22)
    Info:      setup  0.17  8.42 Source rays.store.0.1.ADB5
    Info: 2.22 ns logic, 6.20 ns routing

This is the same part of `ray_gen` as the worst warp_clk paths of the whole
design (`runs/release_2.1.md`). The whole design meets warp_clk on all four
seeds of release 2.1, with 3.6% to 7.1% margin. A register on the store
address, or on the walk phase into it, is the change we would try first,
and it was not made here. No other seed was run for lane 2.

`video_out` lost 15% against its figure of 77e5a5b on pix_clk, and stays
22% above its aim. Its worst pix_clk path on this run has 4.44 ns of logic
and 3.85 ns of routing. The only change to its RTL since 77e5a5b is the
11-bit underflow count of b481028, and we did not trace the path further.

The placed and routed logs are in `build/ooc12` and are not committed.
