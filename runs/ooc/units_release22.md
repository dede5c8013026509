# Out-of-context timing of the units changed for release 2.2

Each unit that release 2.2 changes was placed and routed alone with
`--out-of-context`, seed 1 unless the table says otherwise, at a third
above its clock as in the earlier records (`runs/ooc/units_13f7fd0.md`).
The runs were made on the working trees that became the commits named in
the table, in the build folders of those trees, and not again on the final
commit. `fsetup-ooc` is the exception: it ran on f0a6707 itself.

| Unit | Target | Tree | Release 2.1 (13f7fd0) | Release 2.2 | Aim |
|---|---|---|---|---|---|
| whole lane 0 | `front-lane-ooc` | b202a96 | 129.87 | 135.04 | 120 |
| whole lane 2 | `front-lane-ooc` | b202a96 | 118.82 | 120.00 | 120 |
| `ray_gen`, one plane | `front-ooc` | b202a96 | 133.62 | 160.10 | 120 |
| `ray_gen`, two planes | `front-ooc` | b202a96 | 150.63 | 150.56 | 120 |
| `project` | `front-ooc` | b202a96 | 133.71 | 133.71 | 120 |
| `match_update`, seeds 1 and 2 | `match-ooc` | 6af0be7 | 127.63, 126.63 | 141.58, 142.86 | 120 |
| `frame_setup` | `fsetup-ooc` | f0a6707 | 147.15 | 138.62 | 120 |
| `pingpong` | `mem-ooc` | cc3c97b | 198.02 | 230.52 | 167 |

Whole lane 2 meets its aim with no margin. Its worst path is no longer in
`ray_gen`. It now runs in `blend`, from the ride line's read address
through the gained sample into the weighting multiplier, 4.69 ns of routing
in 8.33 ns:

    Info:    routing  2.71  3.11 Net blender.ride_line.g_ram.read_addr[1] (65,11) -> (10,11)
    Info:      logic  0.18  3.29 Source blender.ride_line.g_ram.buffer.0.1$DPRAM_COMB1.F
    Info:    routing  1.06  4.35 Net blender.gained_ride[5] (10,11) -> (14,10)
    Info:      logic  3.07  7.42 Source blender.weighted[0]_TRELLIS_FF_Q_DI_MULT18X18D_P9.P0
    Info: 3.64 ns logic, 4.69 ns routing

The `ray_gen` change moved the selector steps out of the block RAM store,
registered the constant bus into the store and put the store output
straight into a flop, so no walk logic drives a block RAM address. Two
earlier forms of the same change gave whole lane 2 127.71 and 120.45 MHz,
so the lane figure moves by several MHz with the placement of the same
logic. Only seed 1 was run for the lanes.

`pingpong` counts each camera's words and lines in its own registers since
cc3c97b. In the full design of release 2.1 its count path was the worst
sram_clk path, from `taken_camera` next to the capture FIFOs across 35
columns into the shared count mux.

`video_out` was traced, not changed. Its drop from 141.3 to 120.57 MHz
(pix_clk, aim 99) between 77e5a5b and 13f7fd0 is placement. The worst path
on all three seeds of 13f7fd0 is a ring EBR read, with no output register
(4.26 ns clock to output), into `lane_word_c`. On seed 1 lane 2's block is
placed at (78,46) and its register at (36,8), 3.73 ns of routing. Seeds 2
and 3 of the same netlist give 137.99 and 138.73 MHz, and the video_out of
77e5a5b built with the package of 13f7fd0 gives 149.68 MHz, so unrelated
changes move the figure by about 10 MHz either way. In the full design the
ring EBRs are seated in their lane bands and this path is not the worst.
The cure would be the EBR output register, which adds a read cycle to
`reorder_ring` and the video_out pipeline, and it was not made.
