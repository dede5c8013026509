# tile_server alone: arbitration, fill order and restart words
SERVER_BUILD := $(BUILD)/server
SERVER_RTL   := rtl/svm_pkg.sv rtl/tile_server.sv rtl/fifo_bridge.sv

TEST_TARGETS += server-test

.PHONY: server-test

# default keeps the package's pairing, and pairsNNNN sets PAIR_LANES (lane 3 first)
$(SERVER_BUILD)/%/Vtb_tile_server: $(SERVER_RTL) tb/unit/server/tb_tile_server.sv
	mkdir -p $(@D)
	verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_tile_server \
	  $(if $(filter pairs%,$*),-GPAIR_LANES=4\'b$(patsubst pairs%,%,$*)) \
	  -Mdir $(@D)/obj $(SERVER_RTL) tb/unit/server/tb_tile_server.sv > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }
	cp $(@D)/obj/Vtb_tile_server $@

# The package's pairing at two read latencies, the pingpong figure and a short
# one, then two complementary pairings, so that every lane runs both ways.
SERVER_RUNS := default:1:10 default:2:3 pairs0101:3:10 pairs1010:4:3

server-test: $(foreach run,$(SERVER_RUNS),$(SERVER_BUILD)/$(firstword $(subst :, ,$(run)))/Vtb_tile_server)
	for run in $(SERVER_RUNS); do \
	  build=$${run%%:*}; rest=$${run#*:}; seed=$${rest%:*}; latency=$${rest#*:}; \
	  log=$(SERVER_BUILD)/$$build/seed$$seed.log; \
	  timeout 300 $(SERVER_BUILD)/$$build/Vtb_tile_server +seed=$$seed +latency=$$latency > $$log 2>&1; rc=$$?; \
	  tail -32 $$log; \
	  test $$rc -eq 0 || { echo "server-test: $$build, seed $$seed failed ($$rc)"; exit 1; }; \
	  grep -q '^PASS tile_server' $$log || { echo "server-test: $$build, seed $$seed gave no summary"; exit 1; }; \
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
