# SRAM read capture: sram_ctrl behind the svm_top pads on the timed NoBL model
SRAM_BUILD := $(BUILD)/sram
SRAM_PAD_SRC := rtl/sram_ctrl.sv rtl/top_out_reg.sv rtl/top_clk_out.sv sim/ecp5_cells.sv tb/models/nobl_sram.sv \
                tb/unit/mem/tb_sram_pads.sv
SRAM_VERILATOR := verilator --binary --timing -Wno-lint -Wno-style -Wno-ZERODLY -Wno-INITIALDLY --timescale 1ns/1ps -j 2
SRAM_SEEDS := 1 2

.PHONY: sram-test
.PRECIOUS: $(SRAM_BUILD)/%/tb $(SRAM_BUILD)/%/top_sram_dq.sv
TEST_TARGETS += sram-test

# The design as built, and three planted faults that the testbench must
# catch: the read one cycle early, the falling-edge sample, and both (the
# capture that the design used before).
SRAM_FAULTS := latency7 fall_edge fall_edge_latency7
SRAM_LATENCY_good := 8
SRAM_LATENCY_latency7 := 7
SRAM_LATENCY_fall_edge := 8
SRAM_LATENCY_fall_edge_latency7 := 7

$(SRAM_BUILD)/%/top_sram_dq.sv: rtl/top_sram_dq.sv
	@mkdir -p $(@D)
	@case "$*" in \
	  fall_edge*) sed 's/\.Q0(dq_i\[i\]), \.Q1(fall_unused)/.Q0(fall_unused), .Q1(dq_i[i])/' $< > $@; \
	    ! cmp -s $< $@ || { echo "sram-test: the capture edge could not be planted in $<"; exit 1; } ;; \
	  *) cp $< $@ ;; \
	esac

$(SRAM_BUILD)/%/tb: $(SRAM_BUILD)/%/top_sram_dq.sv $(SRAM_PAD_SRC)
	$(SRAM_VERILATOR) --Mdir $(@D) --top-module tb_sram_pads -GREAD_LATENCY=$(SRAM_LATENCY_$*) \
	  $(SRAM_PAD_SRC) $< -o tb > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

$(SRAM_BUILD)/good.pass: $(SRAM_BUILD)/good/tb
	@set -e; rm -f $@; for seed in $(SRAM_SEEDS); do \
	  log=$(SRAM_BUILD)/good.$$seed.log; \
	  timeout 120 $< +seed=$$seed > $$log 2>&1 || { tail -20 $$log; echo "sram-test: seed $$seed FAILED"; exit 1; }; \
	  grep -q "^PASS sram_pads" $$log || { tail -20 $$log; echo "sram-test: seed $$seed gave no PASS"; exit 1; }; \
	  grep "^sram_pads" $$log; \
	done; touch $@

$(SRAM_BUILD)/%.caught: $(SRAM_BUILD)/%/tb
	@rm -f $@; log=$(SRAM_BUILD)/$*.log; \
	timeout 120 $< +seed=1 > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q "^FAIL sram_pads" $$log; then \
	  tail -20 $$log; echo "sram-test: planted fault $* was not caught (exit $$status)"; exit 1; fi; \
	echo "planted fault $*: $$(grep '^FAIL' $$log), caught as required"; touch $@

sram-test: $(SRAM_BUILD)/good.pass $(foreach fault,$(SRAM_FAULTS),$(SRAM_BUILD)/$(fault).caught)
