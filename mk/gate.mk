# Gate-level simulation: DP16KD and MULT18X18D models, their unit test, and the netlist testbench
GATE_BUILD := $(BUILD)/gate
GATE_CELLS := $(shell yosys-config --datdir)
GATE_MODELS := tb/gate/dp16kd.sv tb/gate/mult18x18d.sv

# The yosys cell library, without its Diamond wrappers (their BB clashes with
# sim/ecp5_cells.sv) and without TRELLIS_IO, which tb/gate/trellis_io.sv
# replaces because Verilator cannot build the library's high-impedance test.
$(GATE_BUILD)/lib/cells.v: $(GATE_CELLS)/ecp5/common_sim.vh $(GATE_CELLS)/ecp5/ccu2c_sim.vh
	@mkdir -p $(@D)
	sed -e '/`include/d' -e '/^module TRELLIS_IO/,/^endmodule/d' $(GATE_CELLS)/ecp5/common_sim.vh > $@.new
	cat $(GATE_CELLS)/ecp5/ccu2c_sim.vh >> $@.new
	grep -q '^module TRELLIS_FF' $@.new && ! grep -q '^module TRELLIS_IO' $@.new
	mv $@.new $@

GATE_LIB := $(GATE_BUILD)/lib/cells.v tb/gate/trellis_io.sv $(GATE_CELLS)/simcells.v
GATE_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN

.PHONY: gate-unit gate-smoke-plant gate-smoke-collisions
TEST_TARGETS += gate-unit

# unit test: the models against RTL memories and products
GATE_UNIT := $(GATE_BUILD)/unit
GATE_UNIT_RTL := rtl/svm_pkg.sv rtl/reorder_ring.sv rtl/fs_program_rom.sv rtl/fs_trig_rom.sv tb/gate/gate_unit.sv
GATE_UNIT_SIM = $(GATE_VERILATOR) --top-module tb_gate_unit -j 3 --x-assign 0 --x-initial 0 $(GATE_UNIT_RTL) \
	$(GATE_UNIT)/gate_unit_net.v $(GATE_LIB)

$(GATE_UNIT)/gate_unit_net.v: $(GATE_UNIT_RTL)
	@mkdir -p $(@D)
	yosys -q -l $(GATE_UNIT)/synth.log -p "read_slang $(GATE_UNIT_RTL) --top gate_unit; \
		synth_ecp5 -top gate_unit -json $(GATE_UNIT)/gate_unit.json; rename gate_unit gate_unit_net; \
		delete t:\$$scopeinfo; write_verilog -noattr $@"

$(GATE_UNIT)/obj/tb: $(GATE_UNIT)/gate_unit_net.v $(GATE_LIB) $(GATE_MODELS) tb/gate/tb_gate_unit.sv
	$(GATE_UNIT_SIM) $(GATE_MODELS) tb/gate/tb_gate_unit.sv -Mdir $(@D) -o tb > $(GATE_UNIT)/build.log 2>&1 \
		|| { tail -n 30 $(GATE_UNIT)/build.log; exit 1; }

# Planted model faults: a 9-bit word placed by the wrong address bit, and a
# signed A operand taken as unsigned. Each copy must differ from the model and
# make the unit test fail.
GATE_PLANT_dp16kd := s/return 9 \* int'(address\[3\]);/return 9 * int'(address[2]);/
GATE_PLANT_mult18x18d := s/{SIGNEDA & a\[17\], a}/{1'b0, a}/

$(GATE_UNIT)/plant_%/tb: $(GATE_UNIT)/gate_unit_net.v $(GATE_LIB) $(GATE_MODELS) tb/gate/tb_gate_unit.sv
	@mkdir -p $(@D)
	cp $(GATE_MODELS) $(@D)/
	sed -i "$(GATE_PLANT_$*)" $(@D)/$*.sv
	! cmp -s $(@D)/$*.sv tb/gate/$*.sv
	$(GATE_UNIT_SIM) $(addprefix $(@D)/,$(notdir $(GATE_MODELS))) tb/gate/tb_gate_unit.sv -Mdir $(@D) -o tb \
		> $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

gate-unit: $(GATE_UNIT)/obj/tb $(GATE_UNIT)/plant_dp16kd/tb $(GATE_UNIT)/plant_mult18x18d/tb
	timeout 300 $(GATE_UNIT)/obj/tb +seed=1 > $(GATE_UNIT)/run.log 2>&1; status=$$?; \
		grep -E "^(PASS|FAIL)|changed on" $(GATE_UNIT)/run.log; \
		test $$status -eq 0 && grep -q "^PASS gate_unit" $(GATE_UNIT)/run.log
	python3 tb/gate/cell_modes.py $(GATE_UNIT)/gate_unit.json --keys $(GATE_UNIT)/modes.txt --out $(GATE_UNIT)/modes_report.txt \
		| tail -n 1
	for plant in dp16kd mult18x18d; do \
		timeout 300 $(GATE_UNIT)/plant_$$plant/tb +seed=1 > $(GATE_UNIT)/plant_$$plant/run.log 2>&1; \
		if ! grep -q "^FAIL gate_unit" $(GATE_UNIT)/plant_$$plant/run.log; then \
			echo "gate-unit: the planted $$plant fault was not caught"; exit 1; fi; \
		echo "planted $$plant fault caught: $$(grep '^FAIL' $(GATE_UNIT)/plant_$$plant/run.log | tail -n 1)"; \
	done

# Smoke test: the netlist of svm_top in the top-level testbench. tb_top.sv is
# copied so that its include of tb_probes.svh finds the gate version first.
# Every cell is inlined (--inline-mult 0), because by default Verilator keeps
# the carry cells as separate classes and the generated header grows to 26 MB
# of class members. The 220 MB of C++ is compiled file by file with its
# precompiled header, at -O1 and -O0 for the run-once code, instead of in
# Verilator's default three groups at -O2, where one 2.7 MB file alone took
# 134 s against 61 s at -O1. The binary is removed before the build, because
# Verilator's own make does not relink it for a new model library.
GATE_NETLIST := $(GATE_BUILD)/svm_top_gate.v
GATE_SIM := $(GATE_BUILD)/obj/tb_gate
GATE_JOBS ?= 3
GATE_TB_SV := tb/models/cam_model.sv tb/models/nobl_sram.sv tb/models/spi_master.sv tb/models/video_sink.sv \
	$(GATE_BUILD)/tb_top.sv tb/gate/probe_standins.sv tb/gate/gate_probes.sv
GATE_SMOKE := +tests=smoke

$(GATE_NETLIST): $(SYNTH_BUILD)/svm_top.json
	@mkdir -p $(@D)
	yosys -q -p "read_json $<; delete t:\$$scopeinfo; write_verilog -noattr $@"

$(GATE_BUILD)/tb_top.sv: tb/top/tb_top.sv
	@mkdir -p $(@D)
	cp $< $@

# Every probe macro of the testbench must have a gate-level definition, every
# net that the probes name must exist and be driven, and every DP16KD and
# MULT18X18D mode of the netlist must be one that gate-unit checks. The
# probes name most nets through macros, so their expanded text is checked.
# The list keeps its date while its content stays, so that a new unit netlist
# alone does not rebuild the testbench.
$(GATE_BUILD)/modes.txt: $(SYNTH_BUILD)/svm_top.json $(GATE_UNIT)/gate_unit_net.v tb/gate/cell_modes.py \
		tb/gate/probe_nets.py tb/gate/gate_probes.sv tb/gate/tb_probes.svh tb/top/tb_probes.svh
	@mkdir -p $(@D)
	verilator -E tb/gate/gate_probes.sv > $(GATE_BUILD)/gate_probes_expanded.sv
	python3 tb/gate/probe_nets.py $< $(GATE_BUILD)/gate_probes_expanded.sv tb/gate/tb_probes.svh \
		--macros tb/top/tb_probes.svh tb/gate/tb_probes.svh
	python3 tb/gate/cell_modes.py $(SYNTH_BUILD)/svm_top.json --keys $@.new --out $(GATE_BUILD)/modes_report.txt \
		| tail -n 1
	python3 tb/gate/cell_modes.py $(GATE_UNIT)/gate_unit.json --covers $@.new --out $(GATE_UNIT)/covers.txt | tail -n 1
	cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

.SECONDEXPANSION:
$(GATE_SIM): $(GATE_NETLIST) $(GATE_BUILD)/modes.txt $(GATE_LIB) $(GATE_MODELS) $(GATE_TB_SV) tb/gate/tb_probes.svh \
		tb/top/tb_harness.cpp rtl/svm_pkg.sv $$(MODEL_LIB) $$(MODEL_HDR)
	@mkdir -p $(@D)
	@rm -f $@
	start=$$(date +%s); \
	$(GATE_VERILATOR) --top-module tb_top -j $(GATE_JOBS) --x-assign fast --x-initial fast --inline-mult 0 +incdir+tb/gate \
		--output-groups 0 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
		-CFLAGS "-std=c++17 -I$(CURDIR)/model" -LDFLAGS "$(CURDIR)/$(MODEL_LIB)" -Mdir $(@D) -o $(@F) \
		rtl/svm_pkg.sv $(GATE_NETLIST) $(GATE_LIB) sim/ecp5_cells.sv $(GATE_MODELS) $(GATE_TB_SV) tb/top/tb_harness.cpp \
		> $(GATE_BUILD)/build.log 2>&1 || { tail -n 40 $(GATE_BUILD)/build.log; exit 1; }; \
	echo "gate-level testbench built in $$(( $$(date +%s) - start )) s" | tee $(GATE_BUILD)/build_time.txt

# The netlist with one register bit of lane 1's blend held at 0 must fail.
gate-smoke-plant: $(GATE_SIM)
	if $(MAKE) --no-print-directory gate-smoke-run GATE_RUN_DIR=$(GATE_BUILD)/plant GATE_RUN_ARGS=+plant_stuck; \
		then echo "gate-smoke-plant: the stuck bit was not caught"; exit 1; fi
	@echo "gate-smoke-plant: the stuck bit fails the smoke test"

# The same run with random data on every DP16KD read that meets a write
gate-smoke-collisions: $(GATE_SIM)
	$(MAKE) --no-print-directory gate-smoke-run GATE_RUN_DIR=$(GATE_BUILD)/collisions \
		GATE_RUN_ARGS=+dp16kd_collision_random

# one run of a gate-level testbench on short frames
GATE_RUN_DIR ?= $(GATE_BUILD)/short
GATE_TIMEOUT ?= 3600
GATE_RUN_ARGS ?=

.PHONY: gate-smoke-run
gate-smoke-run:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory gate-smoke-check; status=$$?; \
	echo "gate-level run took $$(( $$(date +%s) - start )) s"; exit $$status

# The checks of tb_run, except that the DP16KD collision counts, which the
# models print from their final blocks, may follow the summary line.
.PHONY: gate-smoke-check
gate-smoke-check:
	@mkdir -p $(GATE_RUN_DIR)
	@rm -f $(GATE_RUN_DIR)/*.ppm
	timeout $(GATE_TIMEOUT) $(GATE_SIM) +verilator+seed+7 +verilator+rand+reset+2 +verilator+quiet +out=$(GATE_RUN_DIR) \
		$(TB_SHORT) $(GATE_SMOKE) $(GATE_RUN_ARGS) > $(GATE_RUN_DIR)/run.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL) ' $(GATE_RUN_DIR)/run.log; \
	grep -E '^DP16KD .*: [0-9]+ read-write collisions$$' $(GATE_RUN_DIR)/run.log \
		| awk '{blocks++; total += $$3} END {print blocks + 0 " DP16KD blocks with read-write collisions, " total + 0 " in all"}'; \
	summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(GATE_RUN_DIR)/run.log | tail -n 1); \
	last=$$(grep -Ev '^DP16KD .*: [0-9]+ read-write collisions$$' $(GATE_RUN_DIR)/run.log | tail -n 1); \
	[ -n "$$summary" ] && [ "$$last" = "$$summary" ] || summary="run ended without its summary"; echo "$$summary"; \
	if [ $$status -ne 0 ] || ! echo "$$summary" | grep -Eq '^[0-9]+ passed, 0 failed$$'; then \
		echo "gate-level testbench failed (exit $$status), log $(GATE_RUN_DIR)/run.log"; exit 1; fi

# The stand-ins of gate_probes checked against the RTL nets over the whole CI
# test set of the RTL testbench. GATE_STANDINS can name a planted copy of the
# stand-ins, with its own GATE_PROBE_CHECK folder, which must then fail.
.PHONY: gate-probe-check
GATE_PROBE_CHECK ?= $(GATE_BUILD)/probe_check
GATE_STANDINS ?= tb/gate/probe_standins.sv

$(GATE_PROBE_CHECK)/obj/tb_sim: $$(TB_DEPS) $(GATE_STANDINS) tb/gate/probe_check.sv
	@mkdir -p $(GATE_PROBE_CHECK)
	$(TB_VERILATOR) -Mdir $(@D) -o tb_sim $(TB_SOURCES) $(GATE_STANDINS) tb/gate/probe_check.sv \
		> $(GATE_PROBE_CHECK)/build.log 2>&1 \
		|| { tail -n 40 $(GATE_PROBE_CHECK)/build.log; exit 1; }

gate-probe-check: $(GATE_PROBE_CHECK)/obj/tb_sim
	@mkdir -p $(GATE_PROBE_CHECK)/short
	timeout 1800 $< +verilator+seed+7 +verilator+rand+reset+2 +verilator+quiet +out=$(GATE_PROBE_CHECK)/short $(TB_SHORT) \
		> $(GATE_PROBE_CHECK)/short/run.log 2>&1; status=$$?; \
		grep -E "^[0-9]+ passed, [0-9]+ failed$$|^probe_check:" $(GATE_PROBE_CHECK)/short/run.log; \
		test $$status -eq 0 && grep -Eq "^[0-9]+ passed, 0 failed$$" $(GATE_PROBE_CHECK)/short/run.log \
		&& grep -Eq "^probe_check: [1-9][0-9]* pix_clk cycles, [1-9][0-9]* handshakes, [1-9][0-9]* reset synchronizers, [1-9][0-9]* lane starts, 0 mismatches$$" \
		$(GATE_PROBE_CHECK)/short/run.log
