# Pad register cells with yosys 0.69 and nextpnr-ecp5 0.11.1

A small design with one EHXPLLL (sram_clk and its 180 degree copy), two input
pads, two output pads, two bidirectional pads and one forwarded clock was
synthesized with `read_slang` and `synth_ecp5`, then packed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8`. The primitives were read as
black boxes (`--blackboxed-module`), the way `make synth` reads them from
`sim/ecp5_cells.sv`. Each variant changed only the cells of the bidirectional
pads.

| Variant | Bidirectional pad cells | Result |
|---|---|---|
| 1 | OFS1P3DX data and OFS1P3BX enable on sram_clk, IFS1P3DX input on sram_clk_ph | refused: `IOLOGIC 'g[1].bb$IOL' has conflicting clocks 'clk' and 'clkph'` |
| 2 | as 1, input IFS1P3DX on `~clk` | refused: conflicting clocks (the inverter is a separate net) |
| 3 | as 1, input TRELLIS_FF with CLKMUX "INV" and syn_useioff | nextpnr aborts with `std::out_of_range` in `dict::at()` |
| 4 | OFS1P3DX data, OFS1P3BX enable, IDDRX1F input, all on sram_clk | packed, MODE IDDRX1_ODDRX1 with DATAMUX_OREG |
| 5 | ODDRX1F data (same bit on D0 and D1), OFS1P3BX enable, IDDRX1F input, all on sram_clk with one shared reset | packed and routed, MODE IDDRX1_ODDRX1, DATAMUX_ODDR, TRIMUX_TSREG, 7 SIOLOGIC and no fabric flop left for the pads |

IFS1P3DX inputs, OFS1P3DX outputs and the ODDRX1F forwarded clock packed in
every variant. Variant 5 is what `top_sram_dq` uses, because it keeps the
input sample at the sram_clk_ph rising edge (Q1 of IDDRX1F, the falling edge of
sram_clk) and sets the output side in the same DDR mode as the input side.
The price is one cycle of read latency, so svm_top sets `READ_LATENCY` of
`sram_ctrl` to 7. A simulation of sram_ctrl with these pads and the pin-level
SRAM model from tb/models read back 51 of 51 words at latency 7 and none at
the default 6. That stimulus put reads right after writes straight into
sram_ctrl, and the SRAM model flagged each such turnaround as DQ contention
(25 times), because the pad drives write data for a whole sram_clk cycle.
Whether pingpong keeps that gap was not part of this run.

Not checked: the pad configuration on hardware, and whether variant 4 would
have driven the output from OUTREG correctly in IDDRX1_ODDRX1 mode.
