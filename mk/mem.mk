# Crossing library, capture, SRAM controller and bank manager
MEM_BUILD := $(BUILD)/mem
MEM_RTL := rtl/reset_sync.sv rtl/cdc_sync.sv rtl/cdc_handshake.sv rtl/mem_fifo_guard.sv \
           rtl/cdc_fifo.sv rtl/fifo_bridge.sv rtl/capture.sv rtl/sram_ctrl.sv rtl/pingpong.sv
MEM_RTL_HERE = $(wildcard $(MEM_RTL))
MEM_TB_MODELS = $(wildcard tb/unit/mem/nobl_sram.sv)
MEM_VERILATOR := verilator --binary --timing -Wno-lint -Wno-style -Wno-ZERODLY -Wno-INITIALDLY --timescale 1ns/1ps -j 4

# unit tests and their seeds
MEM_TESTS := sync cdc_handshake cdc_fifo cdc_fifo_direct cdc_fifo_limit sram_ctrl capture capture_stop pingpong
MEM_SEEDS_sync := 1
MEM_SEEDS_cdc_handshake := 1 2 3 4 5
MEM_SEEDS_cdc_fifo := 1 2 3 4 5 6
MEM_SEEDS_cdc_fifo_direct := 1 2 3
MEM_SEEDS_cdc_fifo_limit := 1 2 3
MEM_SEEDS_sram_ctrl := 1 2
MEM_SEEDS_capture := 1 2 3
MEM_SEEDS_capture_stop := 1 2 3
MEM_SEEDS_pingpong := 1 2 3

.PHONY: mem-test mem-lint mem-ooc mem-ooc-seeds
.PRECIOUS: $(MEM_BUILD)/tb_%/tb $(MEM_BUILD)/tb_pingpong_pause%/tb $(MEM_BUILD)/tb_cdc_fifo_%/tb $(MEM_BUILD)/ooc/%.json
TEST_TARGETS += mem-lint mem-test

$(MEM_BUILD)/tb_%/tb: tb/unit/mem/tb_%.sv $(RTL_PKG) $(MEM_RTL_HERE) $(MEM_TB_MODELS)
	@mkdir -p $(@D)
	$(MEM_VERILATOR) --Mdir $(@D) --top-module tb_$* $(RTL_PKG) $(MEM_RTL_HERE) $(MEM_TB_MODELS) $< -o tb > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

$(MEM_BUILD)/%.pass: $(MEM_BUILD)/tb_%/tb
	@set -o pipefail; rm -f $@; for seed in $(MEM_SEEDS_$*); do \
	  timeout 300 $< +seed=$$seed > $(MEM_BUILD)/$*.$$seed.log 2>&1 \
	    || { tail -20 $(MEM_BUILD)/$*.$$seed.log; echo "mem-test: $* seed $$seed FAILED"; exit 1; }; \
	  grep -q "^PASS" $(MEM_BUILD)/$*.$$seed.log || { echo "mem-test: $* seed $$seed gave no PASS"; exit 1; }; \
	  grep -h -E "seed|^PASS" $(MEM_BUILD)/$*.$$seed.log | head -2; \
	done; touch $@

# capture with its overflow handshake and regbank's health monitor, as svm_top wires them
MEM_STOP_RTL := rtl/spi_slave.sv rtl/regbank.sv

$(MEM_BUILD)/tb_capture_stop/tb: tb/unit/mem/tb_capture_stop.sv $(RTL_PKG) $(MEM_RTL_HERE) $(MEM_STOP_RTL)
	@mkdir -p $(@D)
	$(MEM_VERILATOR) --Mdir $(@D) --top-module tb_capture_stop $(RTL_PKG) $(MEM_RTL_HERE) $(MEM_STOP_RTL) $< -o tb > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

# cdc_fifo variants: the direct write port that capture uses, a producer at
# the limit of the early full (FULL_MARGIN = PRODUCER_DELAY + 2), and one cycle
# past it, which must lose a word at a full memory for every seed.
MEM_FIFO_FLAGS_direct := -GWRITE_STAGE=0
MEM_FIFO_FLAGS_limit  := -GPRODUCER_DELAY=6
MEM_FIFO_FLAGS_short  := -GPRODUCER_DELAY=7

$(MEM_BUILD)/tb_cdc_fifo_%/tb: tb/unit/mem/tb_cdc_fifo.sv $(RTL_PKG) $(MEM_RTL_HERE)
	@mkdir -p $(@D)
	$(MEM_VERILATOR) --Mdir $(@D) --top-module tb_cdc_fifo $(MEM_FIFO_FLAGS_$*) $(RTL_PKG) $(MEM_RTL_HERE) $< -o tb > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

$(MEM_BUILD)/cdc_fifo_short.pass: $(MEM_BUILD)/tb_cdc_fifo_short/tb
	@rm -f $@; for seed in $(MEM_SEEDS_cdc_fifo_limit); do \
	  log=$(MEM_BUILD)/cdc_fifo_short.$$seed.log; \
	  timeout 300 $< +seed=$$seed > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q "^FAIL cdc_fifo" $$log || ! grep -q "write lost" $$log; then \
	    tail -20 $$log; echo "mem-test: a producer past the early-full margin was not caught (seed $$seed)"; exit 1; fi; \
	  echo "cdc_fifo producer delay 7 seed $$seed: $$(grep -c 'write lost' $$log) words lost, failed as required"; \
	done; touch $@

# The swap pause has to matter: with it cut to 0 or 1 cycle, every pingpong
# seed must end in the testbench's own FAIL with DQ contention reported. The
# near capture ports add two idle cycles of their own, so this runs with them
# turned off.
MEM_SHORT_PAUSES := 0 1

$(MEM_BUILD)/tb_pingpong_pause%/tb: tb/unit/mem/tb_pingpong.sv $(RTL_PKG) $(MEM_RTL_HERE) $(MEM_TB_MODELS)
	@mkdir -p $(@D)
	$(MEM_VERILATOR) --Mdir $(@D) --top-module tb_pingpong -GPAUSE_CYCLES=$* -GNEAR_PORTS=0 $(RTL_PKG) $(MEM_RTL_HERE) $(MEM_TB_MODELS) $< -o tb > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

$(MEM_BUILD)/pingpong_pause%.pass: $(MEM_BUILD)/tb_pingpong_pause%/tb
	@rm -f $@; for seed in $(MEM_SEEDS_pingpong); do \
	  log=$(MEM_BUILD)/pingpong_pause$*.$$seed.log; \
	  timeout 300 $< +seed=$$seed > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q "^FAIL pingpong" $$log || ! grep -q "DQ contention" $$log; then \
	    tail -20 $$log; echo "mem-test: pingpong with a $*-cycle pause was not caught by the contention check (seed $$seed)"; exit 1; fi; \
	  echo "pingpong pause $* seed $$seed: $$(grep -c 'DQ contention' $$log) DQ contention errors, failed as required"; \
	done; touch $@

mem-test: $(foreach test,$(MEM_TESTS),$(MEM_BUILD)/$(test).pass) $(foreach pause,$(MEM_SHORT_PAUSES),$(MEM_BUILD)/pingpong_pause$(pause).pass) \
          $(MEM_BUILD)/cdc_fifo_short.pass

# Lint each unit with the package first; the package's own unused-parameter
# warnings are not ours, every other warning fails.
mem-lint:
	@mkdir -p $(MEM_BUILD)
	@set -e; for file in $(MEM_RTL_HERE); do \
	  top=$$(basename $$file .sv); \
	  verilator --lint-only -Wall -Wno-fatal $(RTL_PKG) $(MEM_RTL_HERE) --top-module $$top > $(MEM_BUILD)/lint_$$top.log 2>&1 || true; \
	  if grep -E "%(Warning|Error)" $(MEM_BUILD)/lint_$$top.log | grep -v -e "rtl/svm_pkg.sv" -e "Exiting due to" | grep -q .; then \
	    cat $(MEM_BUILD)/lint_$$top.log; echo "mem-lint: $$top FAILED"; exit 1; fi; \
	  grep -q "Verilator: Built" $(MEM_BUILD)/lint_$$top.log || { cat $(MEM_BUILD)/lint_$$top.log; echo "mem-lint: $$top did not run"; exit 1; }; \
	done; echo "mem-lint: $(words $(MEM_RTL_HERE)) files clean"

# Out-of-context timing at one third above each unit's clock, outside CI.
# The unit name picks its files and clocks.
MEM_OOC_UNITS := capture sram_ctrl pingpong cdc_fifo
MEM_OOC_FILES_capture   := rtl/cdc_sync.sv rtl/mem_fifo_guard.sv rtl/cdc_fifo.sv rtl/capture.sv
MEM_OOC_FILES_sram_ctrl := rtl/sram_ctrl.sv
MEM_OOC_FILES_pingpong  := rtl/fifo_bridge.sv rtl/pingpong.sv
MEM_OOC_FILES_cdc_fifo  := rtl/cdc_sync.sv rtl/mem_fifo_guard.sv rtl/cdc_fifo.sv
MEM_OOC_CLOCKS_capture   := pclk:53 sram_clk:167
MEM_OOC_CLOCKS_sram_ctrl := clk:167
MEM_OOC_CLOCKS_pingpong  := clk:167
MEM_OOC_CLOCKS_cdc_fifo  := wr_clk:167 rd_clk:167

$(MEM_BUILD)/ooc/%.json: $(RTL_PKG) $(MEM_RTL_HERE)
	@mkdir -p $(@D)
	yosys -q -l $(MEM_BUILD)/ooc/$*.synth.log -p "read_slang $(RTL_PKG) $(MEM_OOC_FILES_$*) --top $*; synth_ecp5 -top $* -json $@"

$(MEM_BUILD)/ooc/%.route.log: $(MEM_BUILD)/ooc/%.json
	@rm -f $(MEM_BUILD)/ooc/$*.clocks.py
	@for clock in $(MEM_OOC_CLOCKS_$*); do \
	  echo "ctx.addClock('$${clock%%:*}', $${clock##*:})" >> $(MEM_BUILD)/ooc/$*.clocks.py; done
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed 1 \
	  --json $< --pre-pack $(MEM_BUILD)/ooc/$*.clocks.py --log $@ --report $(MEM_BUILD)/ooc/$*.report.json > /dev/null 2>&1 \
	  || { tail -20 $@; exit 1; }

mem-ooc: $(foreach unit,$(MEM_OOC_UNITS),$(MEM_BUILD)/ooc/$(unit).route.log)
	@for unit in $(MEM_OOC_UNITS); do echo "== $$unit"; \
	  grep -E "Total (LUT4s|DFFs):|DP16KD:|MULT18X18D:" $(MEM_BUILD)/ooc/$$unit.route.log; \
	  clocks=$$(grep -c addClock $(MEM_BUILD)/ooc/$$unit.clocks.py); \
	  grep -E "Max frequency for clock" $(MEM_BUILD)/ooc/$$unit.route.log | tail -$$clocks; done

# The same netlists placed and routed with seeds 2 and 3
MEM_OOC_SEEDS := 2 3

mem-ooc-seeds: mem-ooc
	@set -e; for unit in $(MEM_OOC_UNITS); do for seed in $(MEM_OOC_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed $$seed \
	    --json $(MEM_BUILD)/ooc/$$unit.json --pre-pack $(MEM_BUILD)/ooc/$$unit.clocks.py \
	    --log $(MEM_BUILD)/ooc/$$unit.seed$$seed.log > /dev/null 2>&1 \
	    || { tail -20 $(MEM_BUILD)/ooc/$$unit.seed$$seed.log; echo "mem-ooc-seeds: $$unit seed $$seed FAILED"; exit 1; }; \
	  clocks=$$(grep -c addClock $(MEM_BUILD)/ooc/$$unit.clocks.py); \
	  echo "== $$unit seed $$seed"; grep -E "Max frequency for clock" $(MEM_BUILD)/ooc/$$unit.seed$$seed.log | tail -$$clocks; \
	done; done
