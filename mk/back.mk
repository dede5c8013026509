# blend and video_out: lint, unit tests, out-of-context timing
BACK_BUILD := $(BUILD)/back
BACK_LINT_CONFIG := tb/unit/back/lint.vlt
BACK_VERILATOR := verilator --cc --exe --build -O2 -Wall -CFLAGS "-O2 -std=c++17" -j 4

BLEND_SRC := $(RTL_PKG) rtl/ecp5_carry.sv rtl/front_delay.sv rtl/blend.sv
VIDEO_OUT_SRC := $(RTL_PKG) rtl/reorder_ring.sv rtl/video_out.sv

TEST_TARGETS += back-test

.PHONY: back-lint back-test back-ooc

back-lint:
	verilator --lint-only -Wall $(BACK_LINT_CONFIG) $(BLEND_SRC) --top-module blend -GMEASURE=0
	verilator --lint-only -Wall $(BACK_LINT_CONFIG) $(BLEND_SRC) --top-module blend -GMEASURE=1
	verilator --lint-only -Wall $(BACK_LINT_CONFIG) $(VIDEO_OUT_SRC) --top-module video_out
	mkdir -p $(BACK_BUILD)
	iverilog -g2012 -o $(BACK_BUILD)/elaborate.vvp $(RTL_PKG) rtl/ecp5_carry.sv rtl/front_delay.sv rtl/blend.sv rtl/reorder_ring.sv rtl/video_out.sv \
	  2> $(BACK_BUILD)/iverilog.log || { cat $(BACK_BUILD)/iverilog.log; exit 1; }

back-test: back-lint
	rm -rf $(BACK_BUILD)/blend $(BACK_BUILD)/blend_plain $(BACK_BUILD)/video_out
	mkdir -p $(BACK_BUILD)
	$(BACK_VERILATOR) $(BACK_LINT_CONFIG) $(BLEND_SRC) tb/unit/back/tb_blend.sv tb/unit/back/tb_blend.cpp \
	  --top-module tb_blend -Mdir $(BACK_BUILD)/blend > $(BACK_BUILD)/blend_build.log 2>&1 \
	  || { cat $(BACK_BUILD)/blend_build.log; exit 1; }
	$(BACK_VERILATOR) $(BACK_LINT_CONFIG) $(BLEND_SRC) tb/unit/back/tb_blend.sv tb/unit/back/tb_blend.cpp \
	  --top-module tb_blend -GMEASURE=0 -Mdir $(BACK_BUILD)/blend_plain > $(BACK_BUILD)/blend_plain_build.log 2>&1 \
	  || { cat $(BACK_BUILD)/blend_plain_build.log; exit 1; }
	$(BACK_VERILATOR) $(BACK_LINT_CONFIG) $(VIDEO_OUT_SRC) tb/unit/back/tb_video_out.cpp \
	  --top-module video_out -Mdir $(BACK_BUILD)/video_out > $(BACK_BUILD)/video_out_build.log 2>&1 \
	  || { cat $(BACK_BUILD)/video_out_build.log; exit 1; }
	$(BACK_BUILD)/blend/Vtb_blend +seed=1
	$(BACK_BUILD)/blend/Vtb_blend +seed=7
	$(BACK_BUILD)/blend_plain/Vtb_blend +seed=3
	$(BACK_BUILD)/video_out/Vvideo_out
	yosys -q -l $(BACK_BUILD)/blend_divide_step_equiv.log tb/unit/back/blend_divide_step_equiv.ys

# Out-of-context place and route of each unit at one third above its clock,
# outside CI. The timing-driven run fails if a clock misses its target.
BACK_PNR := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed 1 --threads 4

back-ooc:
	mkdir -p $(BACK_BUILD)/ooc
	printf 'ctx.addClock("clk", 120)\n' > $(BACK_BUILD)/ooc/blend_clocks.py
	printf 'ctx.addClock("clk", 99)\nctx.addClock("warp_clk", 120)\n' > $(BACK_BUILD)/ooc/video_out_clocks.py
	yosys -q -l $(BACK_BUILD)/ooc/blend_yosys.log \
	  -p "read_slang $(BLEND_SRC) --top blend; synth_ecp5 -top blend -json $(BACK_BUILD)/ooc/blend.json; stat"
	$(BACK_PNR) --json $(BACK_BUILD)/ooc/blend.json --pre-pack $(BACK_BUILD)/ooc/blend_clocks.py \
	  --report $(BACK_BUILD)/ooc/blend_report.json -l $(BACK_BUILD)/ooc/blend_pnr.log
	yosys -q -l $(BACK_BUILD)/ooc/blend_measure_yosys.log \
	  -p "read_slang $(BLEND_SRC) --top blend -G MEASURE=1; synth_ecp5 -top blend -json $(BACK_BUILD)/ooc/blend_measure.json; stat"
	$(BACK_PNR) --json $(BACK_BUILD)/ooc/blend_measure.json --pre-pack $(BACK_BUILD)/ooc/blend_clocks.py \
	  --report $(BACK_BUILD)/ooc/blend_measure_report.json -l $(BACK_BUILD)/ooc/blend_measure_pnr.log
	yosys -q -l $(BACK_BUILD)/ooc/video_out_yosys.log \
	  -p "read_slang $(VIDEO_OUT_SRC) --top video_out; synth_ecp5 -top video_out -json $(BACK_BUILD)/ooc/video_out.json; stat"
	$(BACK_PNR) --json $(BACK_BUILD)/ooc/video_out.json --pre-pack $(BACK_BUILD)/ooc/video_out_clocks.py \
	  --report $(BACK_BUILD)/ooc/video_out_report.json -l $(BACK_BUILD)/ooc/video_out_pnr.log
