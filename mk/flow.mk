# Register bank test, pin plan, lint, synthesis, packing, place and route

TOP_BUILD := $(BUILD)/top
SYNTH_BUILD := $(BUILD)/synth
PNR_BUILD := $(BUILD)/pnr

# extra sources, for example stand-ins for units that are not written yet
TOP_EXTRA ?=
# primitives that synthesis keeps as cells, declared in the simulation models
ECP5_CELLS := EHXPLLL IFS1P3DX OFS1P3DX OFS1P3BX ODDRX1F IDDRX1F BB DCCA

DEVICE := --85k --package CABGA554 --speed 8
LPF := constraints/svm.lpf
PNR_SEED ?= 1
PNR_SEEDS ?= 1 2 3 4
PNR_PLACER ?= static
PNR_ROUTER ?= router1
# Regions of scripts/floorplan.py (doc/floorplan.rst): every unit's hard
# blocks in their own sites, seated there before placement, and with
# FLOORPLAN_LOGIC the logic of the shared units (shared) or of all units (1)
# in their boxes. On by default: from the netlist of b538a40 the seated plan
# raises every fast clock and its routed seed 1 meets them all
# (runs/pnr/floorplan.md, runs/pnr/full_pnr_4.md).
PNR_FLOORPLAN ?= 1
FLOORPLAN_SEAT ?= 1
FLOORPLAN_LOGIC ?= 0
FLOORPLAN_MARGIN ?= 4
# With the paired fill FIFOs and the active page in frame_setup's box, lane
# 2's band is 43 of 45 EBR sites (runs/pnr/margin_release23.md).
FLOORPLAN_FILL ?= 0.96
PNR_ATTACH ?= video_out\.g_ring\[(\d+)\]\.
PNR_ENV = PNR_FLOORPLAN=$(PNR_FLOORPLAN) FLOORPLAN_ATTACH='$(PNR_ATTACH)' FLOORPLAN_SEAT=$(FLOORPLAN_SEAT) \
	FLOORPLAN_LOGIC=$(FLOORPLAN_LOGIC) FLOORPLAN_MARGIN=$(FLOORPLAN_MARGIN) FLOORPLAN_FILL=$(FLOORPLAN_FILL)

.PHONY: pins pins-check regbank-test regbank-ooc lint synth pack pnr pnr-seeds pnr-place floorplan-check bitstream FORCE
# pack runs synthesis first, and the two are one check so that parallel
# checks never build the netlist twice at once
TEST_TARGETS += pins-check regbank-test lint pack floorplan-check

# pin plan
pins:
	python3 scripts/pins.py --lpf $(LPF) --table doc/pins_table.rst

pins-check:
	@mkdir -p $(TOP_BUILD)/pins
	python3 scripts/pins.py --lpf $(TOP_BUILD)/pins/svm.lpf --table $(TOP_BUILD)/pins/pins_table.rst
	diff -u $(LPF) $(TOP_BUILD)/pins/svm.lpf
	diff -u doc/pins_table.rst $(TOP_BUILD)/pins/pins_table.rst
	python3 scripts/pins_check.py --lpf $(LPF) --top rtl/svm_top.sv
	bash scripts/pins_selftest.sh $(LPF) $(TOP_BUILD)/pins

# register bank unit test
REGBANK_SRC := rtl/svm_pkg.sv rtl/cdc_sync.sv rtl/reset_sync.sv rtl/spi_slave.sv rtl/regbank.sv \
	tb/unit/regbank/regbank_tb.sv

regbank-test: $(TOP_BUILD)/regbank/regbank_tb
	$(TOP_BUILD)/regbank/regbank_tb

$(TOP_BUILD)/regbank/regbank_tb: $(REGBANK_SRC)
	@mkdir -p $(TOP_BUILD)/regbank
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module regbank_tb -Mdir $(TOP_BUILD)/regbank/obj -o ../regbank_tb -j 4 $(REGBANK_SRC)

# whole design
lint:
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module svm_top \
		scripts/lint.vlt $(RTL_SRC) sim/ecp5_cells.sv $(TOP_EXTRA)

# Synthesis reruns only when the content of its inputs changes.
SYNTH_INPUTS := $(RTL_SRC) sim/ecp5_cells.sv scripts/synth.tcl $(TOP_EXTRA)

$(SYNTH_BUILD)/inputs.sha: FORCE
	@mkdir -p $(SYNTH_BUILD)
	@{ yosys -V; sha256sum $(SYNTH_INPUTS); } | sha256sum > $@.$$$$; \
	  cmp -s $@.$$$$ $@ && rm -f $@.$$$$ || mv $@.$$$$ $@

$(SYNTH_BUILD)/svm_top.json: $(SYNTH_BUILD)/inputs.sha
	printf '%s\n' $(foreach cell,$(ECP5_CELLS),--blackboxed-module $(cell)) \
		sim/ecp5_cells.sv $(RTL_SRC) $(TOP_EXTRA) > $(SYNTH_BUILD)/sources.f
	SYNTH_BUILD=$(SYNTH_BUILD) yosys -q -l $(SYNTH_BUILD)/synth.log -c scripts/synth.tcl
	python3 scripts/pnr_report.py synth $(SYNTH_BUILD)/synth.log

synth: $(SYNTH_BUILD)/svm_top.json

# A netlist with 1,836 control sets stalled the placer's final legalisation
# for hours, while 1,299 and 1,407 passed it in minutes.
CONTROL_SETS_MAX ?= 1500

pack: $(SYNTH_BUILD)/svm_top.json
	@mkdir -p $(PNR_BUILD)
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only -q -l $(PNR_BUILD)/pack.log
	python3 scripts/pnr_report.py pack $(PNR_BUILD)/pack.log --lpf $(LPF)
	python3 scripts/pnr_report.py sets $< --max $(CONTROL_SETS_MAX)

# full place and route, outside CI
pnr: $(PNR_BUILD)/seed$(PNR_SEED)/svm.config

$(PNR_BUILD)/seed%/svm.config: $(SYNTH_BUILD)/svm_top.json $(LPF)
	$(PNR_ENV) bash scripts/pnr.sh $< $(LPF) $* $(PNR_PLACER) $(PNR_ROUTER) $(PNR_BUILD)/seed$*

pnr-seeds: $(SYNTH_BUILD)/svm_top.json
	for seed in $(PNR_SEEDS); do \
		$(PNR_ENV) bash scripts/pnr.sh $< $(LPF) $$seed $(PNR_PLACER) $(PNR_ROUTER) $(PNR_BUILD)/seed$$seed \
			> /dev/null 2>&1 & \
	done; wait
	python3 scripts/pnr_report.py seeds $(foreach seed,$(PNR_SEEDS),$(PNR_BUILD)/seed$(seed))

# placement alone: the placer's estimates, lane distances and a picture
pnr-place: $(SYNTH_BUILD)/svm_top.json
	$(PNR_ENV) PNR_STAGE=place bash scripts/pnr.sh $< $(LPF) $(PNR_SEED) $(PNR_PLACER) none \
		$(PNR_BUILD)/place$(PNR_SEED)

floorplan-check:
	python3 scripts/floorplan.py --self-test

bitstream: $(PNR_BUILD)/seed$(PNR_SEED)/svm.config
	ecppack --compress $< $(PNR_BUILD)/svm.bit

FORCE:

# register bank alone, out of context at a third above reg_clk
REGBANK_RTL := rtl/svm_pkg.sv rtl/cdc_sync.sv rtl/spi_slave.sv rtl/regbank.sv

regbank-ooc: $(REGBANK_RTL)
	@mkdir -p $(TOP_BUILD)/ooc
	yosys -q -l $(TOP_BUILD)/ooc/synth.log -p "read_slang $(REGBANK_RTL) --top regbank; \
		synth_ecp5 -top regbank -json $(TOP_BUILD)/ooc/regbank.json"
	nextpnr-ecp5 $(DEVICE) --json $(TOP_BUILD)/ooc/regbank.json --out-of-context --freq 33 --seed 1 \
		-q -l $(TOP_BUILD)/ooc/pnr.log
	grep -E "Max frequency|TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|MULT18X18D:" $(TOP_BUILD)/ooc/pnr.log
