# Top-level testbench: svm_top with camera, SRAM, SPI and display models against the bit-exact model
TB_DIR := $(BUILD)/tb
TB_JOBS ?= 6
TB_SV := tb/models/cam_model.sv tb/models/nobl_sram.sv tb/models/spi_master.sv tb/models/video_sink.sv tb/top/tb_top.sv
TB_DEPS := $(RTL_SRC) sim/ecp5_cells.sv $(TB_SV) tb/top/tb_probes.svh tb/top/tb_harness.cpp $(MODEL_HDR) $(MODEL_LIB)
TB_VERILATOR = verilator --binary --timing --top-module tb_top -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	--x-assign unique --x-initial unique +incdir+tb/top \
	-CFLAGS "-O2 -std=c++17 -I$(CURDIR)/model" -LDFLAGS "$(abspath $(MODEL_LIB))"
TB_SOURCES = $(RTL_SRC) sim/ecp5_cells.sv $(TB_SV) tb/top/tb_harness.cpp

# short frames for CI, and a larger size for tb-full
TB_SHORT := +lane_width=16 +v_active=32 +cam_width=64 +cam_height=40
TB_LARGE := +lane_width=64 +v_active=64 +cam_width=128 +cam_height=80

# The bar's rates stretch the PLLs on the 25 MHz reference by 4/3, so that
# sram_clk runs at 93.75 MHz and warp_clk at 67.5 MHz. The slowed case has
# cameras of 88x55, the smallest at which release 2.2 loses lane-strips there.
TB_BAR := +pll_stretch=1.3333333333
TB_SLOW := +lane_width=16 +v_active=32 +cam_width=88 +cam_height=55 +tests=slow_reads +slow_view=8 +frames=4 $(TB_BAR)

# a run passes only if its last line is the summary with no failure
define tb_run
	@mkdir -p $(2)
	@rm -f $(2)/*.ppm
	timeout $(3) $(1) +verilator+seed+7 +verilator+rand+reset+2 +verilator+quiet +out=$(2) $(4) > $(2)/run.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL) ' $(2)/run.log; \
	summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(2)/run.log | tail -n 1); \
	[ "$$(tail -n 1 $(2)/run.log)" = "$$summary" ] || summary="run ended without its summary"; echo "$$summary"; \
	if [ $$status -ne 0 ] || ! echo "$$summary" | grep -Eq '^[0-9]+ passed, 0 failed$$'; then \
	  echo "testbench failed (exit $$status), log $(2)/run.log"; exit 1; fi
endef

.PHONY: tb tb-full tb-cov tb-fullsize
TEST_TARGETS += tb
TEST_PREREQS += $(MODEL_LIB)

# The binary is removed first, because Verilator's own make does not relink
# it when only the model library has changed.
$(TB_DIR)/obj/tb_sim: $(TB_DEPS)
	@test -n "$(MODEL_LIB)" || { echo "model library target missing"; exit 1; }
	@mkdir -p $(TB_DIR)
	@rm -f $@
	$(TB_VERILATOR) -Mdir $(TB_DIR)/obj -o tb_sim $(TB_SOURCES) > $(TB_DIR)/build.log 2>&1 || \
	  { tail -n 40 $(TB_DIR)/build.log; exit 1; }

$(TB_DIR)/cov/tb_sim: $(TB_DEPS)
	@mkdir -p $(TB_DIR)
	@rm -f $@
	$(TB_VERILATOR) --coverage-line -Mdir $(TB_DIR)/cov -o tb_sim $(TB_SOURCES) > $(TB_DIR)/cov_build.log 2>&1 || \
	  { tail -n 40 $(TB_DIR)/cov_build.log; exit 1; }

# The slowed case and the reset edge case run beside the main set, each on its own core.
tb: $(TB_DIR)/obj/tb_sim
	@$(MAKE) --no-print-directory tb-slow > $(TB_DIR)/slow.out 2>&1 & slow=$$!; \
	$(MAKE) --no-print-directory tb-reset-edge > $(TB_DIR)/reset_edge.out 2>&1 & edge=$$!; \
	$(MAKE) --no-print-directory tb-short; status=$$?; wait $$slow || status=1; wait $$edge || status=1; \
	cat $(TB_DIR)/slow.out $(TB_DIR)/reset_edge.out; exit $$status

tb-full: $(TB_DIR)/obj/tb_sim
	@$(MAKE) --no-print-directory tb-slow > $(TB_DIR)/slow.out 2>&1 & slow=$$!; \
	$(MAKE) --no-print-directory tb-reset-edge > $(TB_DIR)/reset_edge.out 2>&1 & edge=$$!; \
	$(MAKE) --no-print-directory tb-large; status=$$?; wait $$slow || status=1; wait $$edge || status=1; \
	cat $(TB_DIR)/slow.out $(TB_DIR)/reset_edge.out; exit $$status

.PHONY: tb-short tb-large tb-slow tb-reset-edge
tb-short: $(TB_DIR)/obj/tb_sim
	$(call tb_run,$<,$(TB_DIR)/short,1800,$(TB_SHORT))

tb-large: $(TB_DIR)/obj/tb_sim
	$(call tb_run,$<,$(TB_DIR)/large,7200,$(TB_LARGE))

tb-slow: $(TB_DIR)/obj/tb_sim
	$(call tb_run,$<,$(TB_DIR)/slow,900,$(TB_SLOW))
	@grep -q '^PASS slow_reads' $(TB_DIR)/slow/run.log || { echo "no slow_reads result"; exit 1; }

# The power-up reset falls after time 0 here, and warp_clk runs out of reset before any lane start.
# Whether a flop without a reset still holds a random start value when the
# checks are armed depends on the start state, so the quiet spell alone runs
# again on eight more seeds.
TB_EDGE_SEEDS := 1 2 3 4 5 6 8 9

tb-reset-edge: $(TB_DIR)/obj/tb_sim
	$(call tb_run,$<,$(TB_DIR)/reset_edge,900,$(TB_SHORT) +tests=reset_edge)
	@grep -q '^PASS reset_edge_quiet' $(TB_DIR)/reset_edge/run.log || { echo "no reset_edge_quiet result"; exit 1; }
	@grep -q '^PASS reset_edge_frames' $(TB_DIR)/reset_edge/run.log || { echo "no reset_edge_frames result"; exit 1; }
	@status=0; for seed in $(TB_EDGE_SEEDS); do \
	  out=$(TB_DIR)/reset_edge_seed$$seed; mkdir -p $$out; \
	  timeout 300 $< +verilator+seed+$$seed +verilator+rand+reset+2 +verilator+quiet +out=$$out $(TB_SHORT) \
	    +tests=reset_edge_window > $$out/run.log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$out/run.log)" = "1 passed, 0 failed" ] && \
	     grep -q '^PASS reset_edge_quiet' $$out/run.log; then echo "seed $$seed: quiet spell passed"; \
	  else echo "seed $$seed: quiet spell failed (exit $$code), log $$out/run.log"; \
	    grep -m 1 -E 'Fatal|^FAIL' $$out/run.log; status=1; fi; \
	done; exit $$status

# 1920x1080 with 1280x800 cameras and the default 1080p30 timing, outside CI.
# The second run matches cameras of exposures 0.8 to 1.25 at the default
# matching setup, the third drops strip 133 of 135 in its second frame, and
# the fourth is the first at the bar's rates.
TB_FULLSIZE := +full_size +views=tests/cases/bev_rear.txt +frames=4
TB_FULLSIZE_MATCH := +full_size +views=tests/cases/match_mixes.txt +frames=4 +exposures=0.8,1.0,1.25,1.0
TB_FULLSIZE_SEEK := +full_size +views=tests/cases/bev_rear.txt +seek_last
TB_FULLSIZE_SLOW := $(TB_FULLSIZE) $(TB_BAR)

# The four runs go side by side, each on one core.
tb-fullsize: $(TB_DIR)/obj/tb_sim
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory tb-fullsize-run > $(TB_DIR)/fullsize.out 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory tb-fullsize-match-run > $(TB_DIR)/fullsize_match.out 2>&1 & second=$$!; \
	$(MAKE) --no-print-directory tb-fullsize-seek-run > $(TB_DIR)/fullsize_seek.out 2>&1 & third=$$!; \
	$(MAKE) --no-print-directory tb-fullsize-slow-run > $(TB_DIR)/fullsize_slow.out 2>&1 & fourth=$$!; \
	wait $$first; status=$$?; wait $$second || status=1; wait $$third || status=1; wait $$fourth || status=1; \
	cat $(TB_DIR)/fullsize.out $(TB_DIR)/fullsize_match.out $(TB_DIR)/fullsize_seek.out $(TB_DIR)/fullsize_slow.out; \
	echo "tb-fullsize took $$(( $$(date +%s) - start )) s for the four runs"; exit $$status

.PHONY: tb-fullsize-run tb-fullsize-match-run tb-fullsize-seek-run tb-fullsize-slow-run
tb-fullsize-run: $(TB_DIR)/obj/tb_sim
	$(call tb_run,$<,$(TB_DIR)/fullsize,21600,$(TB_FULLSIZE))
	@grep -E '^(lane [0-3]:|latency:)' $(TB_DIR)/fullsize/run.log

tb-fullsize-match-run: $(TB_DIR)/obj/tb_sim
	$(call tb_run,$<,$(TB_DIR)/fullsize_match,21600,$(TB_FULLSIZE_MATCH))
	@grep -q '^PASS full_size_match' $(TB_DIR)/fullsize_match/run.log || { echo "no full_size_match result"; exit 1; }

tb-fullsize-seek-run: $(TB_DIR)/obj/tb_sim
	$(call tb_run,$<,$(TB_DIR)/fullsize_seek,21600,$(TB_FULLSIZE_SEEK))
	@grep -q '^PASS seek_drop_second_last' $(TB_DIR)/fullsize_seek/run.log || { echo "no seek_drop_second_last result"; exit 1; }

tb-fullsize-slow-run: $(TB_DIR)/obj/tb_sim
	$(call tb_run,$<,$(TB_DIR)/fullsize_slow,21600,$(TB_FULLSIZE_SLOW))
	@grep -E '^(PASS|FAIL) bar_clocks' $(TB_DIR)/fullsize_slow/run.log | grep -q '^PASS' || { echo "clocks not at the bar's rates"; exit 1; }
	@grep -E '^(lane [0-3]:|latency:)' $(TB_DIR)/fullsize_slow/run.log

# Coverage is reported whether or not the tests pass, and the target fails below the release bar.
tb-cov: $(TB_DIR)/cov/tb_sim
	@mkdir -p $(TB_DIR)/cov_run
	rm -f $(TB_DIR)/cov_run/coverage.dat
	timeout 2700 $< +verilator+seed+7 +verilator+rand+reset+2 +verilator+quiet +out=$(TB_DIR)/cov_run \
	  +verilator+coverage+file+$(TB_DIR)/cov_run/coverage.dat $(TB_SHORT) > $(TB_DIR)/cov_run/run.log 2>&1; \
	  tail -n 1 $(TB_DIR)/cov_run/run.log
	python3 tb/top/coverage_report.py --data $(TB_DIR)/cov_run/coverage.dat --root $(CURDIR) \
	  --bar 90 $(filter-out $(RTL_PKG),$(RTL_SRC)) > $(TB_DIR)/coverage.txt; status=$$?; \
	  cat $(TB_DIR)/coverage.txt; exit $$status
