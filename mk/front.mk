# Lane front end: ray_gen, project and the lane wrapper
FRONT_BUILD := $(BUILD)/front
FRONT_RTL := rtl/svm_pkg.sv rtl/front_delay.sv rtl/front_mul.sv rtl/front_divide.sv \
             rtl/front_isqrt.sv rtl/ray_gen.sv rtl/project.sv
FRONT_STUBS := tb/unit/front/stubs/tile_cache.sv tb/unit/front/stubs/blend.sv
FRONT_TB := tb/unit/front/front_tb.sv tb/unit/front/front_test.cpp tb/unit/front/front_ref.hpp

TEST_TARGETS += front-lint front-test front-lane-test

.PHONY: front-lint front-test front-lane-test front-ooc

# lane is linted against stand-ins for tile_cache and blend
front-lint:
	verilator --lint-only -Wall tb/unit/front/lint.vlt $(FRONT_RTL) rtl/lane.sv $(FRONT_STUBS) \
	  --top-module lane

$(FRONT_BUILD)/sim/front_test: $(FRONT_RTL) $(FRONT_TB)
	mkdir -p $(FRONT_BUILD)/sim
	verilator --cc --exe --build -j 4 -Wall -Wno-fatal -O3 -CFLAGS "-O2 -std=c++17" \
	  --Mdir $(FRONT_BUILD)/sim --top-module front_tb -o front_test \
	  tb/unit/front/lint.vlt $(FRONT_RTL) tb/unit/front/front_tb.sv \
	  $(abspath tb/unit/front/front_test.cpp)

front-test: $(FRONT_BUILD)/sim/front_test
	set -o pipefail; timeout 120 $< | tee $(FRONT_BUILD)/front_test.log
	grep -q '^PASSED: 0 failures' $(FRONT_BUILD)/front_test.log

# lane wrapper against the stand-ins, lane 2
$(FRONT_BUILD)/lane_sim/lane_test: $(FRONT_RTL) rtl/lane.sv $(FRONT_STUBS) tb/unit/front/lane_test.cpp
	mkdir -p $(FRONT_BUILD)/lane_sim
	verilator --cc --exe --build -j 4 -Wno-fatal -GLANE=2 -O3 -CFLAGS "-O2 -std=c++17" \
	  --Mdir $(FRONT_BUILD)/lane_sim --top-module lane -o lane_test \
	  $(FRONT_RTL) rtl/lane.sv $(FRONT_STUBS) $(abspath tb/unit/front/lane_test.cpp)

front-lane-test: $(FRONT_BUILD)/lane_sim/lane_test
	set -o pipefail; timeout 120 $< | tee $(FRONT_BUILD)/lane_test.log
	grep -q '^PASSED: 0 failures' $(FRONT_BUILD)/lane_test.log

# out-of-context place and route at 120 MHz, outside CI
FRONT_OOC_UNITS := ray_gen project

front-ooc: $(addprefix $(FRONT_BUILD)/ooc/,$(addsuffix /report.json,$(FRONT_OOC_UNITS)))

$(FRONT_BUILD)/ooc/%/report.json: $(FRONT_RTL)
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang $(filter-out rtl/ray_gen.sv rtl/project.sv,$(FRONT_RTL)) \
	  rtl/$*.sv --top $*; synth_ecp5 -top $* -json $(@D)/$*.json; tee -o $(@D)/stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120 --seed 1 \
	  --json $(@D)/$*.json --report $@ -l $(@D)/nextpnr.log
