# Lane front end: ray_gen, project and the lane wrapper
FRONT_BUILD := $(BUILD)/front
FRONT_RTL := rtl/svm_pkg.sv rtl/ecp5_carry.sv rtl/front_delay.sv rtl/front_mul.sv rtl/front_divide.sv \
             rtl/front_isqrt.sv rtl/ray_gen.sv rtl/project.sv
FRONT_STUBS := tb/unit/front/stubs/tile_cache.sv tb/unit/front/stubs/blend.sv
FRONT_TB := tb/unit/front/front_tb.sv tb/unit/front/front_test.cpp tb/unit/front/front_ref.hpp

TEST_TARGETS += front-lint front-test front-lane-test

# Verilator builds take make's own job count: one without -j, and every core
# with a bare -j.
VERILATOR_JOBS ?= $(or $(patsubst -j%,%,$(filter -j%,$(MAKEFLAGS))),$(if $(filter -j,$(MAKEFLAGS)),$(shell nproc)),1)

.PHONY: front-lint front-test front-lane-test front-ooc front-lane-ooc

# Each lane type is linted against stand-ins for tile_cache and blend, then
# against the real units where they exist. The second pass leaves their own
# warnings to their owners but keeps every warning in the front-end files.
FRONT_LANE_UNITS := $(foreach unit,tile_cache blend,$(or $(wildcard rtl/$(unit).sv),tb/unit/front/stubs/$(unit).sv))

front-lint:
	for lane in 0 2; do \
	  verilator --lint-only -Wall -GLANE=$$lane tb/unit/front/lint.vlt $(FRONT_RTL) rtl/lane.sv \
	    $(FRONT_STUBS) --top-module lane || exit 1; \
	  verilator --lint-only -Wall -GLANE=$$lane tb/unit/front/lint.vlt tb/unit/front/lint_units.vlt \
	    $(FRONT_RTL) rtl/lane.sv $(FRONT_LANE_UNITS) -y rtl --top-module lane || exit 1; \
	done

# unit test, once for each ray_gen plane count
$(FRONT_BUILD)/sim%/front_test: $(FRONT_RTL) $(FRONT_TB)
	mkdir -p $(@D)
	verilator --cc --exe --build -j $(VERILATOR_JOBS) -Wall -Wno-fatal -O3 -GPLANES=$* \
	  -CFLAGS "-O2 -std=c++17 -DFRONT_PLANES=$*" \
	  --Mdir $(@D) --top-module front_tb -o front_test \
	  tb/unit/front/lint.vlt $(FRONT_RTL) tb/unit/front/front_tb.sv \
	  $(abspath tb/unit/front/front_test.cpp)

front-test: $(FRONT_BUILD)/sim1/front_test $(FRONT_BUILD)/sim2/front_test
	set -o pipefail; for planes in 1 2; do \
	  timeout 120 $(FRONT_BUILD)/sim$$planes/front_test | tee $(FRONT_BUILD)/front_test$$planes.log || exit 1; \
	  grep -q '^PASSED: 0 failures' $(FRONT_BUILD)/front_test$$planes.log || exit 1; \
	done
	yosys -q -l $(FRONT_BUILD)/divide_step_equiv.log tb/unit/front/divide_step_equiv.ys

# lane wrapper against the stand-ins, one lane of each type
$(FRONT_BUILD)/lane_sim%/lane_test: $(FRONT_RTL) rtl/lane.sv $(FRONT_STUBS) tb/unit/front/lane_test.cpp mk/front.mk
	mkdir -p $(@D)
	verilator --cc --exe --build -j $(VERILATOR_JOBS) -Wno-fatal -GLANE=$* -O3 --public-flat-rw \
	  -CFLAGS "-O2 -std=c++17 -DLANE_INDEX=$*" \
	  --Mdir $(@D) --top-module lane -o lane_test \
	  $(FRONT_RTL) rtl/lane.sv $(FRONT_STUBS) $(abspath tb/unit/front/lane_test.cpp)

front-lane-test: $(FRONT_BUILD)/lane_sim0/lane_test $(FRONT_BUILD)/lane_sim2/lane_test
	set -o pipefail; for lane in 0 2; do \
	  timeout 120 $(FRONT_BUILD)/lane_sim$$lane/lane_test | tee $(FRONT_BUILD)/lane_test$$lane.log || exit 1; \
	  grep -q '^PASSED: 0 failures' $(FRONT_BUILD)/lane_test$$lane.log || exit 1; \
	done

# out-of-context place and route at 120 MHz, outside CI
FRONT_OOC_UNITS := ray_gen_1 ray_gen_2 project

front-ooc: $(addprefix $(FRONT_BUILD)/ooc/,$(addsuffix /report.json,$(FRONT_OOC_UNITS)))

$(FRONT_BUILD)/ooc/ray_gen_%/report.json: $(FRONT_RTL)
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang $(FRONT_RTL) --top ray_gen -G PLANES=$*; \
	  synth_ecp5 -top ray_gen -json $(@D)/ray_gen.json; tee -o $(@D)/stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120 --seed 1 --threads 1 \
	  --json $(@D)/ray_gen.json --report $@ -l $(@D)/nextpnr.log

$(FRONT_BUILD)/ooc/project/report.json: $(FRONT_RTL)
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang $(FRONT_RTL) --top project; \
	  synth_ecp5 -top project -json $(@D)/project.json; tee -o $(@D)/stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120 --seed 1 --threads 1 \
	  --json $(@D)/project.json --report $@ -l $(@D)/nextpnr.log

# Whole lanes with the real tile_cache and blend, one of each type, outside
# CI. LANE_FREQ=90 shows the Fmax that a lane reaches when placed for its own
# clock.
LANE_FREQ ?= 120

front-lane-ooc: $(FRONT_BUILD)/ooc/lane_0/report.json $(FRONT_BUILD)/ooc/lane_2/report.json

$(FRONT_BUILD)/ooc/lane_%/report.json: $(FRONT_RTL) rtl/lane.sv rtl/tile_cache.sv rtl/blend.sv
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang $(FRONT_RTL) rtl/lane.sv rtl/tile_cache.sv rtl/blend.sv \
	  --top lane -G LANE=$*; synth_ecp5 -top lane -json $(@D)/lane.json; tee -o $(@D)/stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq $(LANE_FREQ) --seed 1 --threads 1 \
	  --json $(@D)/lane.json --report $@ -l $(@D)/nextpnr.log

# ray_gen strip changes and seeks with their exact cycle counts, the proof of
# the setup schedule, and registered outputs
TEST_TARGETS += ray-gen-test
.PHONY: ray-gen-test

$(FRONT_BUILD)/strip%/ray_gen_strip_test: $(FRONT_RTL) $(FRONT_TB) tb/unit/front/ray_gen_strip_test.cpp $(wildcard model/*.hpp)
	mkdir -p $(@D)
	verilator --cc --exe --build -j $(VERILATOR_JOBS) -Wall -Wno-fatal -O3 -GPLANES=$* -CFLAGS "-O2 -std=c++17 -DFRONT_PLANES=$*" \
	  --Mdir $(@D) --top-module front_tb -o ray_gen_strip_test tb/unit/front/lint.vlt $(FRONT_RTL) \
	  tb/unit/front/front_tb.sv $(abspath tb/unit/front/ray_gen_strip_test.cpp)

ray-gen-test: $(FRONT_BUILD)/strip1/ray_gen_strip_test $(FRONT_BUILD)/strip2/ray_gen_strip_test
	set -o pipefail; for planes in 1 2; do \
	  timeout 120 $(FRONT_BUILD)/strip$$planes/ray_gen_strip_test | tee $(FRONT_BUILD)/ray_gen_strip$$planes.log || exit 1; \
	  grep -q '^PASSED: 0 failures' $(FRONT_BUILD)/ray_gen_strip$$planes.log || exit 1; \
	done
	yosys -q -l $(FRONT_BUILD)/ray_step_equiv.log tb/unit/front/ray_step_equiv.ys
	yosys -q -l $(FRONT_BUILD)/ray_gen_ports.log tb/unit/front/ray_gen_ports.ys
