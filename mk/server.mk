# tile_server alone: arbitration, fill order and restart words
SERVER_BUILD := $(BUILD)/server
SERVER_RTL   := rtl/svm_pkg.sv rtl/tile_server.sv rtl/fifo_bridge.sv

TEST_TARGETS += server-test

.PHONY: server-test

$(SERVER_BUILD)/Vtb_tile_server: $(SERVER_RTL) tb/unit/server/tb_tile_server.sv
	mkdir -p $(SERVER_BUILD)
	verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_tile_server \
	  -Mdir $(SERVER_BUILD)/obj $(SERVER_RTL) tb/unit/server/tb_tile_server.sv > $(SERVER_BUILD)/build.log 2>&1 \
	  || { tail -30 $(SERVER_BUILD)/build.log; exit 1; }
	cp $(SERVER_BUILD)/obj/Vtb_tile_server $@

# two read latencies, the pingpong figure and a short one
server-test: $(SERVER_BUILD)/Vtb_tile_server
	for run in 1:10 2:3; do \
	  seed=$${run%:*}; latency=$${run#*:}; log=$(SERVER_BUILD)/seed$$seed.log; \
	  timeout 300 $(SERVER_BUILD)/Vtb_tile_server +seed=$$seed +latency=$$latency > $$log 2>&1; rc=$$?; \
	  tail -30 $$log; \
	  test $$rc -eq 0 || { echo "server-test: seed $$seed failed ($$rc)"; exit 1; }; \
	  grep -q '^PASS tile_server' $$log || { echo "server-test: seed $$seed gave no summary"; exit 1; }; \
	done

# Planted faults, outside CI: each copy of the RTL must fail its testbench
# with the message of the check that the fault is aimed at.
.PHONY: server-faults

server-faults:
	mkdir -p $(SERVER_BUILD)/faults
	set -e; for fault in $$(python3 tb/unit/server/plant.py list); do \
	  dir=$(SERVER_BUILD)/faults/$$fault; \
	  python3 tb/unit/server/plant.py $$fault $$dir; \
	  case $$fault in \
	    server_*) verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_tile_server \
	                -Mdir $$dir/obj $(patsubst rtl/%,$$dir/rtl/%,$(SERVER_RTL)) tb/unit/server/tb_tile_server.sv \
	                > $$dir/build.log 2>&1 || { tail -30 $$dir/build.log; exit 1; }; \
	              run="$$dir/obj/Vtb_tile_server +seed=1 +latency=10";; \
	    *)        verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style -GLANES=2 --top-module tb_tile_cache \
	                -Mdir $$dir/obj $(patsubst rtl/%,$$dir/rtl/%,$(CACHE_RTL) $(CACHE_TB)) \
	                > $$dir/build.log 2>&1 || { tail -30 $$dir/build.log; exit 1; }; \
	              run="$$dir/obj/Vtb_tile_cache +seed=1";; \
	  esac; \
	  if timeout 300 $$run > $$dir/run.log 2>&1; then echo "fault $$fault was not caught"; exit 1; fi; \
	  grep -qF -f $$dir/message.txt $$dir/run.log || { tail -20 $$dir/run.log; echo "fault $$fault: not caught by its check"; exit 1; }; \
	  echo "fault $$fault caught: $$(grep -F -f $$dir/message.txt $$dir/run.log | head -1)"; \
	done
