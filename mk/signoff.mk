# Release checks around place and route and simulation
SIGNOFF_BUILD := $(BUILD)/signoff
SIMLIB := $(shell yosys-config --datdir)/simlib.v

# routed result folder read by the crossing check and the pictures
SIGNOFF_PNR ?= $(PNR_BUILD)/seed$(PNR_SEED)
SIGNOFF_NETLIST ?= $(SYNTH_BUILD)/svm_top.json
SIGNOFF_SOURCES ?= $(SYNTH_BUILD)/sources.f
# the lane bands that the run printed, so that a stray hard block fails
SIGNOFF_REGIONS ?= $(if $(filter 1,$(PNR_FLOORPLAN)),--regions $(SIGNOFF_PNR)/stdout.txt)
# largest distance in tiles from a lane multiplier to its nearest tile-cache EBR
LANE_DISTANCE_LIMIT ?= 30

.PHONY: signoff-selftest crossings sta placement-png fourstate fourstate-plant gate-smoke release

TEST_TARGETS += signoff-selftest

# The crossing check must pass a design whose crossings all go through the
# library, and fail the same design with one unsynchronized path and with
# clocks too fast for its routed delays. The setup and hold check must agree
# with nextpnr's Fmax and fail a clock that is too fast, the seed table must
# fail a seed with a hold miss or without the check, and the LSR inverter
# folding must find the reset inverters and fail when it finds too few. The floorplan must keep the lanes of
# a small design apart, and the distance check must fail a tight limit.
SELFTEST := $(SIGNOFF_BUILD)/selftest
SELFTEST_PNR := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed 1 -q
SELFTEST_RTL := rtl/reset_sync.sv rtl/cdc_sync.sv rtl/cdc_handshake.sv rtl/mem_fifo_guard.sv rtl/cdc_fifo.sv \
	tb/signoff/two_clocks.sv

signoff-selftest:
	rm -rf $(SELFTEST)
	mkdir -p $(SELFTEST)/good $(SELFTEST)/bad $(SELFTEST)/lanes
	printf '%s\n' $(abspath $(SELFTEST_RTL)) > $(SELFTEST)/sources.f
	printf 'ctx.addClock("clk_a", 125)\nctx.addClock("clk_b", 90)\n' > $(SELFTEST)/clocks.py
	yosys -q -p "read_slang -f $(SELFTEST)/sources.f --top two_clocks; synth_ecp5 -top two_clocks -json $(SELFTEST)/good/synth.json"
	yosys -q -p "read_slang -D UNSYNCHRONIZED -f $(SELFTEST)/sources.f --top two_clocks; \
		synth_ecp5 -top two_clocks -json $(SELFTEST)/bad/synth.json"
	for design in good bad; do \
		$(SELFTEST_PNR) --json $(SELFTEST)/$$design/synth.json --pre-pack $(SELFTEST)/clocks.py \
			--write $(SELFTEST)/$$design/routed.json --report $(SELFTEST)/$$design/report.json \
			--sdf $(SELFTEST)/$$design/timing.sdf -l $(SELFTEST)/$$design/pnr.log || exit 1; \
	done
	python3 scripts/sta.py --sdf $(SELFTEST)/good/timing.sdf --routed $(SELFTEST)/good/routed.json \
		--report $(SELFTEST)/good/report.json --compare-log $(SELFTEST)/good/pnr.log --out $(SELFTEST)/good/sta.txt
	if python3 scripts/sta.py --sdf $(SELFTEST)/good/timing.sdf --routed $(SELFTEST)/good/routed.json \
		--report $(SELFTEST)/good/report.json --clock clk_a=400 --out $(SELFTEST)/good/sta_fast.txt > /dev/null; \
		then echo "signoff-selftest: a setup miss was not caught"; exit 1; fi
	grep -Eq "^clk_a +2.500 +[0-9]+ +-[0-9.]+ +[1-9]" $(SELFTEST)/good/sta_fast.txt
	if python3 scripts/sta.py --sdf $(SELFTEST)/good/timing.sdf --routed $(SELFTEST)/good/routed.json \
		--report $(SELFTEST)/good/report.json --hold-margin 1.0 --out $(SELFTEST)/good/sta_hold.txt > /dev/null; \
		then echo "signoff-selftest: a hold miss was not caught"; exit 1; fi
	grep -Eq "^clk_a +8.000 .* -[0-9.]+ +[1-9][0-9]*$$" $(SELFTEST)/good/sta_hold.txt
	for seed in met hold unchecked; do mkdir -p $(SELFTEST)/seeds/$$seed; \
		cp tb/signoff/seed_pnr.log $(SELFTEST)/seeds/$$seed/pnr.log; echo '{"fmax": {}}' > $(SELFTEST)/seeds/$$seed/report.json; done
	cp $(SELFTEST)/good/sta.txt $(SELFTEST)/seeds/met/sta.txt; echo 0 > $(SELFTEST)/seeds/met/sta_status
	cp $(SELFTEST)/good/sta_hold.txt $(SELFTEST)/seeds/hold/sta.txt; echo 1 > $(SELFTEST)/seeds/hold/sta_status
	python3 scripts/pnr_report.py seeds $(SELFTEST)/seeds/met $(SELFTEST)/seeds/hold $(SELFTEST)/seeds/met > $(SELFTEST)/seeds/met.txt
	if python3 scripts/pnr_report.py seeds $(SELFTEST)/seeds/hold $(SELFTEST)/seeds/met > $(SELFTEST)/seeds/hold.txt; \
		then echo "signoff-selftest: a seed with a hold miss was counted as met"; exit 1; fi
	grep -q "hold: .* hold endpoints of clk_a fail" $(SELFTEST)/seeds/hold.txt
	if python3 scripts/pnr_report.py seeds $(SELFTEST)/seeds/met $(SELFTEST)/seeds/unchecked > $(SELFTEST)/seeds/unchecked.txt; \
		then echo "signoff-selftest: a seed without its setup and hold check was counted as met"; exit 1; fi
	grep -q "unchecked: no setup and hold check" $(SELFTEST)/seeds/unchecked.txt
	python3 scripts/crossings.py $(SELFTEST)/good --sources $(SELFTEST)/sources.f --top two_clocks \
		--netlist $(SELFTEST)/good/synth.json --clock clk_a=125 --clock clk_b=90 --out $(SELFTEST)/good/crossings.txt
	if python3 scripts/crossings.py $(SELFTEST)/bad --sources $(SELFTEST)/sources.f --top two_clocks \
		--netlist $(SELFTEST)/bad/synth.json --clock clk_a=125 --clock clk_b=90 --out $(SELFTEST)/bad/crossings.txt; \
		then echo "signoff-selftest: the unsynchronized path was not caught"; exit 1; fi
	grep -q "seen_TRELLIS_FF_Q.*not through a listed synchronizer" $(SELFTEST)/bad/crossings.txt
	if python3 scripts/crossings.py $(SELFTEST)/good --sources $(SELFTEST)/sources.f --top two_clocks \
		--netlist $(SELFTEST)/good/synth.json --clock clk_a=1500 --clock clk_b=1500 > $(SELFTEST)/good/fast.txt; \
		then echo "signoff-selftest: a crossing over its bound was not caught"; exit 1; fi
	grep -q "Gray pointer, .* ns over 0.67 ns" $(SELFTEST)/good/fast.txt
	LSR_INVERT_MIN=1 $(SELFTEST_PNR) --json $(SELFTEST)/good/synth.json --pre-pack scripts/lsr_invert.py --pack-only \
		-l $(SELFTEST)/good/lsr.log > $(SELFTEST)/good/lsr.txt
	grep -Eq "lsr_invert: [1-9][0-9]* inverters folded" $(SELFTEST)/good/lsr.txt
	if LSR_INVERT_MIN=100000 $(SELFTEST_PNR) --json $(SELFTEST)/good/synth.json --pre-pack scripts/lsr_invert.py \
		--pack-only -l $(SELFTEST)/good/lsr_bad.log; then echo "signoff-selftest: lsr_invert took too few inverters"; exit 1; fi
	yosys -q -p "read_slang tb/signoff/lanes.sv --top lanes; synth_ecp5 -top lanes -json $(SELFTEST)/lanes/synth.json"
	$(SELFTEST_PNR) --json $(SELFTEST)/lanes/synth.json --freq 100 --pre-place scripts/floorplan.py \
		--write $(SELFTEST)/lanes/routed.json -l $(SELFTEST)/lanes/pnr.log
	python3 scripts/lane_distance.py $(SELFTEST)/lanes/routed.json --limit $(LANE_DISTANCE_LIMIT) \
		| tee $(SELFTEST)/lanes/distance.txt
	grep -q "lanes whose columns overlap: none" $(SELFTEST)/lanes/distance.txt
	if python3 scripts/lane_distance.py $(SELFTEST)/lanes/routed.json --limit 1 > /dev/null; \
		then echo "signoff-selftest: the distance limit was not enforced"; exit 1; fi
	python3 scripts/placement_png.py $(SELFTEST)/lanes/routed.json $(SELFTEST)/lanes/placement.png
	@echo "signoff-selftest: crossing check, setup and hold check, floorplan and distance check behave"

# Crossing check of a routed run. The place-and-route run must write
# routed.json next to its report, and arcs.json by calling scripts/crossings.py
# as its --post-route script with CROSSINGS_ARCS set, because nextpnr cannot
# reload a routed design that has global clocks.
crossings: $(SIGNOFF_PNR)/routed.json
	@mkdir -p $(SIGNOFF_BUILD)
	python3 scripts/crossings.py $(SIGNOFF_PNR) --sources $(SIGNOFF_SOURCES) --netlist $(SIGNOFF_NETLIST) \
		--lpf $(LPF) --out $(SIGNOFF_BUILD)/crossings.txt --pads $(SIGNOFF_BUILD)/pads.txt

# Setup and hold of a routed run from its SDF. nextpnr's timer reports no hold
# figure, and its Fmax must agree with this check.
sta: $(SIGNOFF_PNR)/routed.json
	@mkdir -p $(SIGNOFF_BUILD)
	python3 scripts/sta.py --sdf $(SIGNOFF_PNR)/timing.sdf --routed $< --report $(SIGNOFF_PNR)/report.json \
		--lpf $(LPF) --related sram_clk_ph=sram_clk:4.0 --compare-log $(SIGNOFF_PNR)/pnr.log \
		--out $(SIGNOFF_BUILD)/sta.txt

placement-png: $(SIGNOFF_PNR)/routed.json
	@mkdir -p $(SIGNOFF_BUILD)
	python3 scripts/placement_png.py $< $(SIGNOFF_BUILD)/placement.png $(SIGNOFF_REGIONS)
	python3 scripts/lane_distance.py $< --limit $(LANE_DISTANCE_LIMIT) $(SIGNOFF_REGIONS) \
		--out $(SIGNOFF_BUILD)/lane_distance.txt

$(SIGNOFF_PNR)/routed.json:
	@echo "$@ is missing: run make pnr first; scripts/pnr.sh must write routed.json (nextpnr --write)"; exit 1

# Four-state run. Icarus cannot read the RTL as written, so yosys turns it
# into plain Verilog first, without optimization, and the primitives keep
# their behavioural models. SYNTHESIS is left undefined, so the hand-placed
# carry cells of the dividers run as the plain sums that the other
# simulations use.
FOURSTATE := $(SIGNOFF_BUILD)/fourstate

$(FOURSTATE)/svm_top_rtl.v: $(RTL_SRC) sim/ecp5_cells.sv
	@mkdir -p $(FOURSTATE)
	printf '%s\n' $(foreach cell,$(ECP5_CELLS),--blackboxed-module $(cell)) sim/ecp5_cells.sv $(RTL_SRC) \
		> $(FOURSTATE)/sources.f
	yosys -q -l $(FOURSTATE)/yosys.log -p "read_slang -f $(FOURSTATE)/sources.f -U SYNTHESIS --top svm_top; proc; opt_clean; \
		write_verilog -noattr $@"

# the testbench comes first so that its timescale also covers the cell models
$(FOURSTATE)/sim.vvp: $(FOURSTATE)/svm_top_rtl.v tb/fourstate/tb_fourstate.sv sim/ecp5_cells.sv
	iverilog -g2012 -o $@ -s tb_fourstate tb/fourstate/tb_fourstate.sv sim/ecp5_cells.sv $< $(SIMLIB) \
		2> $(FOURSTATE)/iverilog.log || { cat $(FOURSTATE)/iverilog.log; exit 1; }

fourstate: $(FOURSTATE)/sim.vvp
	timeout 3600 vvp -n $< > $(FOURSTATE)/run.log 2>&1; status=$$?; tail -n 12 $(FOURSTATE)/run.log; \
		test $$status -eq 0 && grep -q "^PASS no unknown control output" $(FOURSTATE)/run.log \
		&& ! grep -q "^FAIL" $(FOURSTATE)/run.log

# the same run with an unknown forced onto the display enable must fail
fourstate-plant: $(FOURSTATE)/sim.vvp
	timeout 3600 vvp -n $< +plant_x > $(FOURSTATE)/plant.log 2>&1; tail -n 3 $(FOURSTATE)/plant.log; \
		grep -q "^FAIL unknown control outputs" $(FOURSTATE)/plant.log

# Gate-level smoke test: the synthesized netlist of svm_top in the top-level
# testbench, with the DP16KD and MULT18X18D models of tb/gate (mk/gate.mk),
# after the check of its probe stand-ins on the RTL. The netlist must also pass
# with random data on every read that meets a write in a DP16KD, and must fail
# with one bit of lane 1 held at 0. It runs in make release and not in CI,
# because it needs the 10-minute synthesis first and then takes about 40
# minutes to build and run on three cores.
gate-smoke: gate-probe-check $(GATE_SIM)
	@$(MAKE) --no-print-directory gate-smoke-run
	@$(MAKE) --no-print-directory gate-smoke-collisions
	@$(MAKE) --no-print-directory gate-smoke-plant

# Every full-size result from a clean checkout. Synthesis runs first, then
# four groups side by side, each in its own order: the model, the RTL
# simulations, place and route with the checks of its committed seed, and the
# gate-level run. Each step runs even when an earlier one failed, and the
# target fails if any did. The summary names the commit and each step's
# outcome and time.
RELEASE_GROUPS := model-full,model,tb-fullsize tb-full,tb-cov,fourstate,fourstate-plant \
	pnr-seeds,crossings,sta,placement-png,pad-timing,bitstream gate-smoke
RELEASE_SUMMARY := $(SIGNOFF_BUILD)/release_summary.txt

# The install step runs first, so that the summary shows the packages were
# there. The groups share the model library, so it is built with the netlist
# before them.
release:
	@mkdir -p $(SIGNOFF_BUILD)
	@rm -f $(SIGNOFF_BUILD)/release_*.status
	@{ echo "release of $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with local changes'), started $$(date -u '+%F %T') UTC"; } > $(RELEASE_SUMMARY)
	@start=$$(date +%s); $(MAKE) --no-print-directory deps > $(SIGNOFF_BUILD)/release_deps.log 2>&1; \
	  echo "deps $$? $$(( $$(date +%s) - start ))" > $(SIGNOFF_BUILD)/release_deps.status; tail -n 1 $(SIGNOFF_BUILD)/release_deps.log
	@start=$$(date +%s); $(MAKE) --no-print-directory synth model-lib > $(SIGNOFF_BUILD)/release_synth.log 2>&1; \
	  echo "synth $$? $$(( $$(date +%s) - start ))" > $(SIGNOFF_BUILD)/release_synth.status
	@for group in $(RELEASE_GROUPS); do \
	  ( for step in $$(echo $$group | tr , ' '); do \
	      start=$$(date +%s); echo "== release: $$step started"; \
	      $(MAKE) --no-print-directory $$step > $(SIGNOFF_BUILD)/release_$$step.log 2>&1; status=$$?; \
	      echo "$$step $$status $$(( $$(date +%s) - start ))" > $(SIGNOFF_BUILD)/release_$$step.status; \
	      echo "== release: $$step exit $$status"; tail -n 3 $(SIGNOFF_BUILD)/release_$$step.log; \
	    done ) & \
	done; wait
	@failed=""; for step in deps synth $$(echo $(RELEASE_GROUPS) | tr , ' '); do \
	  if [ -f $(SIGNOFF_BUILD)/release_$$step.status ]; then read name status seconds < $(SIGNOFF_BUILD)/release_$$step.status; \
	  else status=missing; seconds=0; fi; \
	  printf '%-15s %-8s %6d s\n' $$step $$([ "$$status" = 0 ] && echo passed || echo "failed") $$seconds >> $(RELEASE_SUMMARY); \
	  [ "$$status" = 0 ] || failed="$$failed $$step"; \
	done; \
	echo "finished $$(date -u '+%F %T') UTC" >> $(RELEASE_SUMMARY); cat $(RELEASE_SUMMARY); \
	if [ -n "$$failed" ]; then echo "release: failed:$$failed"; exit 1; fi; echo "release: every step passed"

# Pad timing and interface budgets of the release run. The crossing check
# writes its pads.txt. Every budget is judged on this run's own pad and clock
# delays, and the budget documents are written from it, so a release whose
# pads moved fails only on a budget that does not close.
.PHONY: pad-timing io-budget io-budget-check io-budget-selftest unit-table

# The run is named by the last commit that changed what place and route
# reads, so that a commit of the documents alone keeps the name. Inputs that
# differ from HEAD make it the working tree of HEAD.
PNR_INPUTS = $(SYNTH_INPUTS) $(LPF) scripts/pnr.sh scripts/floorplan.py scripts/lsr_invert.py mk/flow.mk
PNR_COMMIT = $(shell git log -1 --format=%h -- $(PNR_INPUTS) 2> /dev/null)
PNR_CHANGED = $(shell git status --porcelain -- $(PNR_INPUTS) 2> /dev/null)
PNR_RUN_NAME = $(if $(PNR_CHANGED),working tree of $(shell git rev-parse --short HEAD),$(PNR_COMMIT)) seed $(PNR_SEED)
SIGNOFF_RUN_NAME = $(or $(RUN_NAME),$(if $(PNR_COMMIT),$(PNR_RUN_NAME)))

pad-timing:
	$(MAKE) --no-print-directory io-budget RUN=$(SIGNOFF_PNR) IO_PADS=$(SIGNOFF_BUILD)/pads.txt \
		RUN_NAME="$(SIGNOFF_RUN_NAME)"

# The committed budget documents against the run that they name: every
# generated block, the run's name among them, must equal this run's. It is
# not a release step, because pad-timing has just written the documents there.
io-budget-check:
	$(MAKE) --no-print-directory io-budget RUN=$(SIGNOFF_PNR) IO_PADS=$(SIGNOFF_BUILD)/pads.txt IO_CHECK=1 \
		RUN_NAME="$(SIGNOFF_RUN_NAME)"

# Timing budgets of every external interface from a routed run of the whole
# design: RUN is its folder (timing.sdf, and pads.txt unless IO_PADS names
# it) and RUN_NAME its commit and seed as the documents give them. The
# generated tables of the two budget documents are rewritten, and the target
# fails when a budget in use does not close or a figure cannot be read.
# IO_CHECK=1 only compares the documents with the run.
RUN ?= $(SIGNOFF_PNR)
RUN_NAME ?=
IO_PADS ?= $(RUN)/pads.txt
IO_BUDGET := $(SIGNOFF_BUILD)/io_budget
# sram_clk_ph trails sram_clk by (4 - 2 + 4/8) VCO cycles of 1.6 ns
SRAM_PHASE_NS := 4.0

io-budget:
	@test -n "$(RUN_NAME)" || { echo "io-budget: give RUN_NAME, the commit and seed of $(RUN)"; exit 1; }
	@mkdir -p $(IO_BUDGET)
	python3 scripts/io_budget.py $(RUN) --pads $(IO_PADS) --lpf $(LPF) --run-name "$(RUN_NAME)" \
		--phase $(SRAM_PHASE_NS) --doc doc/io_budget.rst --doc doc/sram_budget.rst $(if $(filter 1,$(IO_CHECK)),--check) \
		--out $(IO_BUDGET)/report.txt

TEST_TARGETS += io-budget-selftest

# The budget script must read a complete run and fail on a missing file, an
# unparsed line, a missing pad, a pads.txt of another run and a budget that
# misses.
# The unit table must read a hierarchical statistic and fail on a broken one.
io-budget-selftest:
	@mkdir -p $(SIGNOFF_BUILD)/io_selftest
	python3 tb/signoff/io_budget_test.py --lpf $(LPF) --work $(SIGNOFF_BUILD)/io_selftest
	python3 tb/signoff/unit_table_test.py --work $(SIGNOFF_BUILD)/io_selftest

# Cells of every unit from a synthesis that keeps the hierarchy, beside the
# requirements' unit table, with the total of the flattened synthesis. The
# script rewrites the table of the unit document.
UNITS_BUILD := $(SIGNOFF_BUILD)/units

unit-table: $(SYNTH_BUILD)/svm_top.json
	@mkdir -p $(UNITS_BUILD)
	yosys -q -l $(UNITS_BUILD)/yosys.log -p "read_slang -f $(SYNTH_BUILD)/sources.f --top svm_top --keep-hierarchy; \
		hierarchy -check -top svm_top; synth_ecp5 -noflatten -top svm_top; tee -o $(UNITS_BUILD)/stat.txt stat"
	python3 scripts/unit_table.py $(UNITS_BUILD)/stat.txt --flat $(SYNTH_BUILD)/utilization.txt --doc doc/units.rst
