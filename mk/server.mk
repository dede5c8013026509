# tile_server alone: arbitration, fill order and restart words
SERVER_BUILD := $(BUILD)/server
SERVER_RTL   := rtl/svm_pkg.sv rtl/tile_server.sv rtl/fifo_bridge.sv

TEST_TARGETS += server-test

.PHONY: server-test

$(SERVER_BUILD)/Vtb_tile_server: $(SERVER_RTL) tb/unit/server/tb_tile_server.sv
	mkdir -p $(@D)
	verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_tile_server \
	  -Mdir $(@D)/obj $(SERVER_RTL) tb/unit/server/tb_tile_server.sv > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }
	cp $(@D)/obj/Vtb_tile_server $@

# seed:latency, with pingpong's latency and a short one each measured twice
SERVER_RUNS := 1:10 2:3 3:10 4:3

server-test: $(SERVER_BUILD)/Vtb_tile_server
	for run in $(SERVER_RUNS); do \
	  seed=$${run%:*}; latency=$${run#*:}; log=$(SERVER_BUILD)/seed$$seed.log; \
	  timeout 300 $(SERVER_BUILD)/Vtb_tile_server +seed=$$seed +latency=$$latency > $$log 2>&1; rc=$$?; \
	  grep -v '^- ' $$log | tail -28; \
	  test $$rc -eq 0 || { echo "server-test: seed $$seed failed ($$rc)"; exit 1; }; \
	  grep -q '^PASS tile_server' $$log || { echo "server-test: seed $$seed gave no summary"; exit 1; }; \
	  test $$(grep -c '^PASS cycles a tile' $$log) -eq 2 || { echo "server-test: seed $$seed measured no cycles a tile"; exit 1; }; \
	done

# Planted faults, outside CI: each copy of the RTL must fail its testbench
# with the message of the check that the fault is aimed at. Every fault
# writes its own result, so make -j runs them side by side and a miss does not
# hide the others.
.PHONY: server-faults

SERVER_FAULTS := $(shell python3 tb/unit/server/plant.py list)

server-faults: $(foreach fault,$(SERVER_FAULTS),$(SERVER_BUILD)/faults/$(fault)/result.txt)
	@cat $^
	@caught=$$(cat $^ | grep -c '^caught '); \
	echo "server-faults: $$caught of $(words $(SERVER_FAULTS)) faults caught by their own check"; \
	test $$caught -eq $(words $(SERVER_FAULTS))

# Copies of tile_server run its own testbench, copies of tile_cache the
# two-lane cache testbench.
$(SERVER_BUILD)/faults/server_%/result.txt: tb/unit/server/plant.py $(SERVER_RTL) tb/unit/server/tb_tile_server.sv
	python3 tb/unit/server/plant.py server_$* $(@D) > /dev/null
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_tile_server \
	  -Mdir $(@D)/obj $(patsubst rtl/%,$(@D)/rtl/%,$(SERVER_RTL)) tb/unit/server/tb_tile_server.sv \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }
	timeout 300 $(@D)/obj/Vtb_tile_server +seed=1 +latency=10 > $(@D)/run.log 2>&1; \
	$(call fault_verdict,server_$*,$$?)

$(SERVER_BUILD)/faults/cache_%/result.txt: tb/unit/server/plant.py $(CACHE_RTL) $(CACHE_TB)
	python3 tb/unit/server/plant.py cache_$* $(@D) > /dev/null
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -GLANES=2 --top-module tb_tile_cache \
	  -Mdir $(@D)/obj $(patsubst rtl/%,$(@D)/rtl/%,$(CACHE_RTL) $(CACHE_TB)) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }
	timeout 300 $(@D)/obj/Vtb_tile_cache +seed=1 > $(@D)/run.log 2>&1; \
	$(call fault_verdict,cache_$*,$$?)

# fault name, exit code of its run
fault_verdict = rc=$(2); \
	if [ $$rc -eq 0 ]; then echo "missed $(1): the run passed" > $@; \
	elif grep -qF -f $(@D)/message.txt $(@D)/run.log; then \
	  echo "caught $(1): $$(grep -F -f $(@D)/message.txt $(@D)/run.log | head -1)" > $@; \
	else echo "missed $(1): failed ($$rc) without \"$$(cat $(@D)/message.txt)\": $$(grep -m1 ERROR $(@D)/run.log)" > $@; fi
