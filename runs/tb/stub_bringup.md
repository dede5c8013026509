# Testbench bring-up on a loopback stand-in

`svm_top` could not be elaborated yet (capture, pingpong, tile_server,
tile_cache and frame_setup were missing), so the testbench was built against a
throwaway stand-in of the top in `build/tb/stub/`. It has the top's ports and
reset net names, an SPI register file with the double-buffered page, display
timing and triggers from the setup registers, a solid frame in the uncovered
colour, and a write-then-read loop on SRAM A. It was built with the same
Verilator options as `make tb` and linked with `build/model/libsvm_model.a`.
The run of all 60 short frames took 26 s.

The first run showed the camera models, SPI master, video sink, flip tracking
and expectation rules working end to end, and every frame was compared with
the model's picture. The stand-in draws no picture, so every frame mismatched
as it should. Its first SRAM loop issued a read right after a write and the
SRAM model reported contention on every turn-around. With an idle cycle
between write and read, 77,522 reads came back equal with no model error.

A second copy of the stand-in had the ID off by one, HSYNC one clock long and
every trigger two clocks wide. The three checks failed as planned.

| Check | Stand-in | Bad copy |
|---|---|---|
| spi_port | PASS | FAIL, 1 read-back error |
| trigger_timing | PASS | FAIL, 44 width errors |
| video_timing | PASS, 0 errors | FAIL, 779 errors |
| sram_bus | FAIL, contention 145,145 (read after write), then PASS | |
| frame compare | FAIL on every frame (no picture) | |
| coverage_report.py | 87.5% on a toy design, fails at a 90% bar, passes at 50% | |

Lines from the stand-in runs:

    PASS outline_both_views: outline pixels 99 left, 24 right, 93 moved by the view change
    FAIL sram_bus: model errors 145145 and 0, contention 145145 and 0, parity counts 0 and 0, 290293 and 0 reads
    PASS sram_bus: model errors 0 and 0, contention 0 and 0, parity counts 0 and 0, 77522 and 0 reads
    FAIL video_timing: 779 timing errors

Not run: the testbench on the real `svm_top`, so no test has passed on the
design, the heavy view has not been shown to underflow, and no coverage figure
of the RTL exists. `make tb` currently fails at elaboration on the missing
modules.
