# Brightness matching: blend's gain product, clip flag and events, match_update, and the update
# through frame_setup's program
MATCH_BUILD := $(BUILD)/match
MATCH_TB    := tb/unit/match
# planted faults point this at a copy of rtl/
MATCH_RTL   ?= rtl

MATCH_BLEND_RTL  = $(RTL_PKG) $(MATCH_RTL)/ecp5_carry.sv $(MATCH_RTL)/front_delay.sv $(MATCH_RTL)/blend.sv
MATCH_UPDATE_RTL = $(RTL_PKG) $(MATCH_RTL)/match_update.sv
MATCH_PATH_RTL   = $(RTL_PKG) $(MATCH_RTL)/fs_program_rom.sv $(MATCH_RTL)/fs_trig_rom.sv $(MATCH_RTL)/frame_setup.sv \
                   $(MATCH_RTL)/match_update.sv
MATCH_HEADERS    := $(MATCH_TB)/match_reference.hpp
MATCH_MODEL_LIB  := $(BUILD)/model/libsvm_model.a

# The harnesses link the model library for its blend, update and program run.
MATCH_VERILATOR = verilator --cc --exe --build -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -CFLAGS "-O2 -std=c++17 -I$(CURDIR)/model -I$(CURDIR)/$(MATCH_TB) -I$(CURDIR)/tb/unit/frame_setup" \
  -LDFLAGS "$(CURDIR)/$(MATCH_MODEL_LIB)"

# plant.py is run, never imported, but no byte-code folder is wanted either way
MATCH_PLANT = PYTHONDONTWRITEBYTECODE=1 python3 $(MATCH_TB)/plant.py

TEST_TARGETS += match-test

.PHONY: match-test match-faults

$(MATCH_BUILD)/blend%/Vblend_tb: $(MATCH_BLEND_RTL) $(MATCH_TB)/blend_tb.sv $(MATCH_TB)/blend_test.cpp \
                                 $(MATCH_HEADERS) $(MATCH_MODEL_LIB)
	mkdir -p $(@D)
	$(MATCH_VERILATOR) -GMEASURE=$* --top-module blend_tb -Mdir $(@D) \
	  $(MATCH_BLEND_RTL) $(MATCH_TB)/blend_tb.sv $(MATCH_TB)/blend_test.cpp > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

$(MATCH_BUILD)/update/Vmatch_update_tb: $(MATCH_UPDATE_RTL) $(MATCH_TB)/match_update_tb.sv \
                                        $(MATCH_TB)/update_test.cpp $(MATCH_HEADERS) $(MATCH_MODEL_LIB)
	mkdir -p $(@D)
	$(MATCH_VERILATOR) --top-module match_update_tb -Mdir $(@D) \
	  $(MATCH_UPDATE_RTL) $(MATCH_TB)/match_update_tb.sv $(MATCH_TB)/update_test.cpp > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

$(MATCH_BUILD)/path/Vupdate_path_tb: $(MATCH_PATH_RTL) $(MATCH_TB)/update_path_tb.sv $(MATCH_TB)/update_path_test.cpp \
                                    $(MATCH_HEADERS) tb/unit/frame_setup/fs_cases.hpp $(MATCH_MODEL_LIB)
	mkdir -p $(@D)
	$(MATCH_VERILATOR) --top-module update_path_tb -Mdir $(@D) \
	  $(MATCH_PATH_RTL) $(MATCH_TB)/update_path_tb.sv $(MATCH_TB)/update_path_test.cpp > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

# Each run is a program and its arguments, joined by +. The update groups
# run apart, so that the state a failure leaves behind reaches no other group.
MATCH_RUNS := blend1/Vblend_tb+seed=1 blend0/Vblend_tb+seed=2+measure=0 \
              $(foreach group,load write message intake reset,update/Vmatch_update_tb+seed=1+groups=$(group)) \
              update/Vmatch_update_tb+seed=2+groups=load,write,message,reset \
              path/Vupdate_path_tb+seed=1+frames=1500 path/Vupdate_path_tb+seed=2+frames=1500

match-test: $(sort $(foreach run,$(MATCH_RUNS),$(MATCH_BUILD)/$(firstword $(subst +, ,$(run)))))
	failed=0; for run in $(MATCH_RUNS); do \
	  program=$(MATCH_BUILD)/$${run%%+*}; arguments=$$(echo "+$${run#*+}" | sed 's/+/ +/g'); \
	  log=$(MATCH_BUILD)/$$(echo "$$run" | tr '/+=,' '____').log; \
	  timeout 300 $$program $$arguments > $$log 2>&1; rc=$$?; \
	  echo "== $${run%%+*}$$arguments"; grep -E '^(PASS|FAIL|events|update path|%)' $$log; \
	  if [ $$rc -ne 0 ] || ! tail -1 $$log | grep -q '^PASS'; then \
	    echo "match-test: $${run%%+*}$$arguments failed (exit $$rc, log $$log)"; failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "PASS match-test"; else echo "FAIL match-test: $$failed of $(words $(MATCH_RUNS)) runs failed"; exit 1; fi

# Planted faults, outside CI. Each copy of the RTL with one fault runs the
# harness group of its check, and the fault counts as caught only if that
# check fails there and passes on the unchanged RTL. Two faults build at once.
MATCH_FAULTS_DIR = $(MATCH_BUILD)/faults

.PHONY: match-fault-one

match-faults: $(MATCH_BUILD)/blend1/Vblend_tb $(MATCH_BUILD)/update/Vmatch_update_tb $(MATCH_BUILD)/path/Vupdate_path_tb
	mkdir -p $(MATCH_FAULTS_DIR)
	set -e; for run in $$($(MATCH_PLANT) runs); do \
	  timeout 300 $(MATCH_BUILD)/$${run%%+*} $$(echo "+$${run#*+}" | sed 's/+/ +/g') \
	    > $(MATCH_FAULTS_DIR)/baseline_$$(echo "$$run" | tr '/+=,' '____').log 2>&1 || true; \
	done
	$(MATCH_PLANT) list | tr ' ' '\n' | \
	  xargs -P 2 -I{} $(MAKE) --no-print-directory -s match-fault-one FAULT={} > $(MATCH_FAULTS_DIR)/summary.txt; \
	cat $(MATCH_FAULTS_DIR)/summary.txt; \
	caught=$$(grep -c '^caught ' $(MATCH_FAULTS_DIR)/summary.txt); \
	total=$$($(MATCH_PLANT) list | wc -w); \
	if [ $$caught -eq $$total ]; then echo "PASS match-faults: $$caught of $$total caught"; \
	else echo "FAIL match-faults: $$caught of $$total caught"; exit 1; fi

match-fault-one:
	@dir=$(MATCH_FAULTS_DIR)/$(FAULT); \
	$(MATCH_PLANT) $(FAULT) $$dir > /dev/null || { echo "missed $(FAULT): not planted"; exit 0; }; \
	run=$$(cat $$dir/run.txt); check=$$(cat $$dir/check.txt); \
	$(MAKE) --no-print-directory -s MATCH_RTL=$$dir/rtl MATCH_BUILD=$$dir $$dir/$${run%%+*} > $$dir/build_all.log 2>&1 \
	  || { echo "missed $(FAULT): does not build"; exit 0; }; \
	timeout 300 $$dir/$${run%%+*} $$(echo "+$${run#*+}" | sed 's/+/ +/g') > $$dir/run.log 2>&1; \
	baseline=$(MATCH_FAULTS_DIR)/baseline_$$(echo "$$run" | tr '/+=,' '____').log; \
	if ! grep -q "^PASS $$check:" $$baseline; then echo "missed $(FAULT): $$check does not pass on the unchanged RTL"; \
	elif grep -q "^FAIL $$check:" $$dir/run.log; then \
	  echo "caught $(FAULT) by $$check: $$(grep -m1 "^FAIL $$check: " $$dir/run.log | cut -c1-150)"; \
	else echo "missed $(FAULT): $$check passed ($$(grep -m1 '%Fatal\|%Error' $$dir/run.log | cut -c1-100))"; fi

# Out-of-context place and route of the update unit at one third above
# warp_clk, outside CI
.PHONY: match-ooc
match-ooc:
	mkdir -p $(MATCH_BUILD)/ooc
	printf 'ctx.addClock("clk", 120)\n' > $(MATCH_BUILD)/ooc/clocks.py
	yosys -q -l $(MATCH_BUILD)/ooc/yosys.log \
	  -p "read_slang $(MATCH_UPDATE_RTL) --top match_update; synth_ecp5 -top match_update -json $(MATCH_BUILD)/ooc/match_update.json; stat"
	for seed in 1 2; do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed $$seed --threads 1 \
	    --json $(MATCH_BUILD)/ooc/match_update.json --pre-pack $(MATCH_BUILD)/ooc/clocks.py \
	    -l $(MATCH_BUILD)/ooc/pnr_seed$$seed.log > /dev/null 2>&1 || exit 1; \
	  grep "Max frequency for clock" $(MATCH_BUILD)/ooc/pnr_seed$$seed.log | tail -n 1; \
	done
