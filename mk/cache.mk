# Tile cache and fill protocol: unit test, Murphi models, out-of-context timing
CACHE_BUILD := $(BUILD)/cache
CACHE_RTL   := rtl/svm_pkg.sv rtl/tile_cache.sv rtl/tile_server.sv rtl/fifo_bridge.sv
CACHE_TB    := rtl/cdc_sync.sv rtl/mem_fifo_guard.sv rtl/cdc_fifo.sv tb/unit/tile_cache/rule_check.sv \
               tb/unit/tile_cache/tb_tile_cache.sv

TEST_TARGETS += cache-test

# Verilator builds take make's own job count: one without -j, and every core
# with a bare -j.
VERILATOR_JOBS ?= $(or $(patsubst -j%,%,$(filter -j%,$(MAKEFLAGS))),$(if $(filter -j,$(MAKEFLAGS)),$(shell nproc)),1)

.PHONY: cache-lint cache-test cache-model model cache-ooc

cache-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM rtl/svm_pkg.sv rtl/tile_cache.sv
	verilator --lint-only -Wall -Wno-UNUSEDPARAM rtl/svm_pkg.sv rtl/tile_server.sv rtl/fifo_bridge.sv --top-module tile_server

# Builds are named by lane count, with _single for no paired lane. Two lanes
# run three seeds with the package's pairing (both paired) and one with none,
# and four lanes mix both. A build without a paired lane cannot hold an even
# word, so only the others must report the directed warp reset.
CACHE_RUNS := 2:1 2:2 2:3 2_single:1 4:4

$(CACHE_BUILD)/tb%/Vtb_tile_cache: $(CACHE_RTL) $(CACHE_TB)
	mkdir -p $(CACHE_BUILD)
	verilator --binary --timing -O2 -j $(VERILATOR_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  -GLANES=$(firstword $(subst _, ,$*)) $(if $(findstring _single,$*),-GPAIR_LANES=4\'b0000) \
	  --top-module tb_tile_cache -Mdir $(CACHE_BUILD)/tb$* $(CACHE_RTL) $(CACHE_TB) > $(CACHE_BUILD)/tb$*_build.log 2>&1 \
	  || { tail -30 $(CACHE_BUILD)/tb$*_build.log; exit 1; }

cache-test: cache-lint $(foreach run,$(CACHE_RUNS),$(CACHE_BUILD)/tb$(firstword $(subst :, ,$(run)))/Vtb_tile_cache)
	for run in $(CACHE_RUNS); do \
	  build=$${run%:*}; seed=$${run#*:}; log=$(CACHE_BUILD)/tb_lanes$${build}_seed$$seed.log; \
	  timeout 120 $(CACHE_BUILD)/tb$$build/Vtb_tile_cache +seed=$$seed > $$log 2>&1; rc=$$?; \
	  grep -v '^- ' $$log | tail -26; \
	  test $$rc -eq 0 || { echo "cache-test: build tb$$build, seed $$seed failed ($$rc)"; exit 1; }; \
	  grep -q '^PASS' $$log || { echo "cache-test: build tb$$build, seed $$seed gave no verdict"; exit 1; }; \
	  case $$build in *_single) ;; *) grep -q '^warp resets on a held even word: [1-9]' $$log \
	    || { echo "cache-test: build tb$$build, seed $$seed ran no warp reset on a held even word"; exit 1; };; esac; \
	done

# Murphi models: each must pass, and each planted fault must be caught
CACHE_MODELS := fill_protocol lookup_pipeline
CACHE_FAULTS := fill_protocol:1 lookup_pipeline:1 lookup_pipeline:2 lookup_pipeline:4 lookup_pipeline:5

model: cache-model

cache-model:
	@command -v rumur >/dev/null || { echo "rumur is not installed"; exit 1; }
	mkdir -p $(CACHE_BUILD)/model
	set -e; for m in $(CACHE_MODELS); do \
	  rumur --deadlock-detection off formal/murphi/$$m.m -o $(CACHE_BUILD)/model/$$m.c; \
	  cc -O2 -mcx16 -o $(CACHE_BUILD)/model/$$m $(CACHE_BUILD)/model/$$m.c -lpthread; \
	  timeout 300 $(CACHE_BUILD)/model/$$m > $(CACHE_BUILD)/model/$$m.log 2>&1 \
	    || { tail -40 $(CACHE_BUILD)/model/$$m.log; echo "model $$m failed"; exit 1; }; \
	  grep -q "No error found" $(CACHE_BUILD)/model/$$m.log || { echo "model $$m: no verdict"; exit 1; }; \
	  echo "model $$m: $$(grep 'rules fired in' $(CACHE_BUILD)/model/$$m.log | tail -1)"; \
	done
	set -e; for f in $(CACHE_FAULTS); do \
	  m=$${f%:*}; b=$${f#*:}; v=$(CACHE_BUILD)/model/$${m}_bug$$b; \
	  sed "s/^  BUG        : 0;/  BUG        : $$b;/" formal/murphi/$$m.m > $$v.m; \
	  grep -q "BUG        : $$b;" $$v.m || { echo "fault $$f not planted"; exit 1; }; \
	  rumur --deadlock-detection off $$v.m -o $$v.c; \
	  cc -O2 -mcx16 -o $$v $$v.c -lpthread; \
	  if timeout 300 $$v > $$v.log 2>&1; then echo "fault $$f was not caught"; exit 1; fi; \
	  grep -q "error trace for" $$v.log || { echo "fault $$f: no counterexample"; exit 1; }; \
	  echo "fault $$f caught: $$(grep -A2 'error trace for' $$v.log | tail -1 | tr -d '\t')"; \
	done

# out-of-context timing, tile_cache in warp_clk and tile_server in sram_clk
cache-ooc: $(CACHE_BUILD)/ooc/tile_cache.txt $(CACHE_BUILD)/ooc/tile_server.txt

CACHE_OOC_EXTRA_tile_server := rtl/fifo_bridge.sv

$(CACHE_BUILD)/ooc/%.txt: rtl/svm_pkg.sv rtl/%.sv rtl/fifo_bridge.sv
	mkdir -p $(CACHE_BUILD)/ooc
	yosys -q -l $(CACHE_BUILD)/ooc/$*_yosys.log -p "read_slang rtl/svm_pkg.sv rtl/$*.sv $(CACHE_OOC_EXTRA_$*) --top $*; \
	  synth_ecp5 -top $* -json $(CACHE_BUILD)/ooc/$*.json; tee -o $(CACHE_BUILD)/ooc/$*_stat.txt stat"
	rc=0; nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed 1 \
	  --freq $$( [ $* = tile_cache ] && echo 120 || echo 167 ) \
	  --json $(CACHE_BUILD)/ooc/$*.json --report $(CACHE_BUILD)/ooc/$*_report.json \
	  -l $(CACHE_BUILD)/ooc/$*_pnr.log || rc=$$?; \
	grep -E "Max frequency|^Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_RAMW):" \
	  $(CACHE_BUILD)/ooc/$*_pnr.log | tail -6 > $@; \
	cat $@; exit $$rc
