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

# lanes:seed, two lanes for three seeds and four lanes for one
CACHE_RUNS := 2:1 2:2 2:3 4:4

$(CACHE_BUILD)/tb%/Vtb_tile_cache: $(CACHE_RTL) $(CACHE_TB)
	mkdir -p $(CACHE_BUILD)
	verilator --binary --timing -O2 -j $(VERILATOR_JOBS) -Wno-fatal -Wno-lint -Wno-style -GLANES=$* \
	  --top-module tb_tile_cache -Mdir $(CACHE_BUILD)/tb$* $(CACHE_RTL) $(CACHE_TB) > $(CACHE_BUILD)/tb$*_build.log 2>&1 \
	  || { tail -30 $(CACHE_BUILD)/tb$*_build.log; exit 1; }

cache-test: cache-lint $(foreach run,$(CACHE_RUNS),$(CACHE_BUILD)/tb$(firstword $(subst :, ,$(run)))/Vtb_tile_cache)
	for run in $(CACHE_RUNS); do \
	  build=$${run%:*}; seed=$${run#*:}; log=$(CACHE_BUILD)/tb_lanes$${build}_seed$$seed.log; \
	  timeout 120 $(CACHE_BUILD)/tb$$build/Vtb_tile_cache +seed=$$seed > $$log 2>&1; rc=$$?; \
	  grep -v '^- ' $$log | tail -32; \
	  test $$rc -eq 0 || { echo "cache-test: build tb$$build, seed $$seed failed ($$rc)"; exit 1; }; \
	  grep -q '^PASS' $$log || { echo "cache-test: build tb$$build, seed $$seed gave no verdict"; exit 1; }; \
	  grep -q '^warp resets on a held even word: [1-9]' $$log \
	    || { echo "cache-test: build tb$$build, seed $$seed ran no warp reset on a held even word"; exit 1; }; \
	  grep -q '^sram resets on a held even word: [0-9]*, first pair of the held lane checked after its restart word [1-9]' $$log \
	    || { echo "cache-test: build tb$$build, seed $$seed checked no first pair after an sram reset on a held even word"; exit 1; }; \
	  grep -q "^pending tag writes met by one tag in another set: $$((5 * build)) of $$((5 * build)) directed cases" $$log \
	    || { echo "cache-test: build tb$$build, seed $$seed missed a pending tag write case"; exit 1; }; \
	  grep -q '^tap alignments checked: 81 of 81' $$log \
	    || { echo "cache-test: build tb$$build, seed $$seed left tap alignments unchecked"; exit 1; }; \
	  grep -q '^placement checked on 256000 tiles' $$log \
	    || { echo "cache-test: build tb$$build, seed $$seed checked the placement of too few tiles"; exit 1; }; \
	done

# Murphi models: each must pass with every cover reached, and each planted
# fault must be caught. A run may set constants of its model (+NAME=value).
CACHE_MODELS := fill_protocol lookup_pipeline lookup_pipeline+SECOND_SET=1
CACHE_FAULTS := fill_protocol:1 fill_protocol:2 fill_protocol:3 fill_protocol:4 fill_protocol:5 \
                lookup_pipeline:1 lookup_pipeline:2 lookup_pipeline:4 lookup_pipeline:5 \
                lookup_pipeline:6+SECOND_SET=1

# 0 lets each checker take every hardware thread
MODEL_THREADS ?= 0

# model_copy <source> <copy> <NAME=value ...>
model_copy = cp $(1) $(2).m; for c in $(3); do \
	  sed -i "s/^\(  $${c%=*} *: \)[0-9]*;/\1$${c\#*=};/" $(2).m; \
	  grep -q "^  $${c%=*} *: $${c\#*=};" $(2).m || { echo "$(2): constant $$c not set"; exit 1; }; \
	done; \
	rumur --deadlock-detection off --threads $(MODEL_THREADS) $(2).m -o $(2).c; \
	cc -O2 -mcx16 -o $(2) $(2).c -lpthread

model: cache-model

cache-model:
	@command -v rumur >/dev/null || { echo "rumur is not installed"; exit 1; }
	mkdir -p $(CACHE_BUILD)/model
	set -e; for r in $(CACHE_MODELS); do \
	  m=$${r%%+*}; consts=$$(echo "$$r+" | cut -d+ -f2- | tr + ' '); \
	  v=$(CACHE_BUILD)/model/$$(echo $$r | tr -c 'A-Za-z0-9_\n' _); \
	  $(call model_copy,formal/murphi/$$m.m,$$v,$$consts); \
	  timeout 900 $$v > $$v.log 2>&1 || { tail -40 $$v.log; echo "model $$r failed"; exit 1; }; \
	  grep -q "No error found" $$v.log || { echo "model $$r: no verdict"; exit 1; }; \
	  echo "model $$r: $$(grep 'rules fired in' $$v.log | tail -1 | tr -d '\t')"; \
	  grep 'cover ".*" hit' $$v.log || true; \
	done
	set -e; for f in $(CACHE_FAULTS); do \
	  m=$${f%%:*}; b=$$(echo $${f#*:} | cut -d+ -f1); consts="BUG=$$b $$(echo "$${f#*:}+" | cut -d+ -f2- | tr + ' ')"; \
	  v=$(CACHE_BUILD)/model/$${m}_bug$$b; \
	  $(call model_copy,formal/murphi/$$m.m,$$v,$$consts); \
	  if timeout 900 $$v > $$v.log 2>&1; then echo "fault $$f was not caught"; exit 1; fi; \
	  msg=$$(grep -m1 -A2 'error trace for' $$v.log | tail -1 | tr -d '\t'); \
	  test -n "$$msg" || msg=$$(grep -m1 'property ".*" violated' $$v.log | tr -d '\t'); \
	  test -n "$$msg" || { echo "fault $$f: no counterexample"; exit 1; }; \
	  echo "fault $$f caught: $$msg ($$(grep 'rules fired in' $$v.log | tail -1 | tr -d '\t'))"; \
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
