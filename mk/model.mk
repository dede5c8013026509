# Bit-exact model, reference renderer, scenes and the lane race
MODEL_DIR := $(BUILD)/model
MODEL_CXX ?= g++
MODEL_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Imodel

# The stand-in frame_setup is built only until the real one and its generated
# microprogram are both in the tree; MODEL_FS=standin forces it.
MODEL_FS ?= auto
MODEL_FS_REAL := $(if $(filter standin,$(MODEL_FS)),,$(and $(wildcard model/frame_setup.cpp),$(wildcard model/fs_program.hpp)))
MODEL_FS_SRC := $(if $(MODEL_FS_REAL),model/frame_setup.cpp $(wildcard model/fs_*.cpp),model/standin_frame_setup.cpp)

# The stamp changes when the choice does, so the library is rebuilt.
MODEL_FS_STAMP := $(MODEL_DIR)/frame_setup_sources
$(shell mkdir -p $(MODEL_DIR) && echo '$(MODEL_FS_SRC)' | cmp -s - $(MODEL_FS_STAMP) || echo '$(MODEL_FS_SRC)' > $(MODEL_FS_STAMP))
MODEL_LIB_SRC := model/geometry.cpp model/render.cpp model/reference.cpp model/scene.cpp model/image.cpp \
                 model/race.cpp $(MODEL_FS_SRC)
MODEL_LIB_OBJ := $(patsubst model/%.cpp,$(MODEL_DIR)/obj/%.o,$(MODEL_LIB_SRC))
MODEL_HDR := $(wildcard model/*.hpp)
MODEL_LIB := $(MODEL_DIR)/libsvm_model.a
MODEL_TOOLS := $(MODEL_DIR)/svm_case $(MODEL_DIR)/svm_race $(MODEL_DIR)/svm_psnr $(MODEL_DIR)/model_test

# test views; rig_ and lens_ files are only included by them
MODEL_CASES := bev_rear overview lost_camera sweep bev_far lane_heavy event_lead one_lane one_lane_s0
MODEL_CI_CASES := bev_rear overview
MODEL_SHORT := --size 320 200 64 144
# corner_fold must show samples past the first lens maximum that only the cone rejects
MODEL_FOLD := --min-folded 1000

.PHONY: model-lib model-test model-full
TEST_TARGETS += model-test
TEST_PREREQS += $(MODEL_LIB)

$(MODEL_DIR)/obj/%.o: model/%.cpp $(MODEL_HDR)
	@mkdir -p $(dir $@)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -c $< -o $@

$(MODEL_LIB): $(MODEL_LIB_OBJ) $(MODEL_FS_STAMP)
	@rm -f $@
	ar rcs $@ $(MODEL_LIB_OBJ)

$(MODEL_DIR)/%: model/tools/%.cpp $(MODEL_LIB) $(MODEL_HDR)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $< $(MODEL_LIB) -o $@

model-lib: $(MODEL_LIB) $(MODEL_TOOLS)

model-test: model-lib
	@mkdir -p $(MODEL_DIR)/short $(MODEL_DIR)/race
	$(MODEL_DIR)/model_test
	$(MODEL_DIR)/svm_case --out $(MODEL_DIR)/short $(MODEL_SHORT) $(MODEL_CI_CASES:%=tests/cases/%.txt)
	$(MODEL_DIR)/svm_case --out $(MODEL_DIR)/short $(MODEL_SHORT) $(MODEL_FOLD) tests/cases/corner_fold.txt
	$(MODEL_DIR)/svm_race $(MODEL_SHORT) tests/cases/bev_rear.txt
	$(MODEL_DIR)/svm_race $(MODEL_SHORT) --read-mwords 3 tests/cases/bev_rear.txt > $(MODEL_DIR)/short/race_slow.txt; \
	  test $$? -eq 3 || { echo "model-test: the race let a view inside the range pass at 3 Mword/s"; exit 1; }

# lane term of the range and the EVENT_LEAD bound, at full size
	$(MODEL_DIR)/svm_race --strip-lines 8 tests/cases/lane_heavy.txt > $(MODEL_DIR)/race/lane_heavy.txt || \
	  { echo "model-test: svm_race exited $$? on lane_heavy, not 0 as for a view outside the range"; exit 1; }
	@awk '$$1 == "case" { for (i = 1; i <= NF; i++) at[$$i] = i; next } \
	  at["inside"] && $$1 == "lane_heavy" { words = $$at["demand_max"]; lane = $$at["lane_max"]; late = $$at["late"]; \
	    inside = $$at["inside"] } \
	  END { if (inside != "no") message = "svm_race did not report lane_heavy outside the range (inside: " inside ")"; \
	    else if (!(words <= 18963 && lane > 15059 && late > 0)) \
	      message = "lane_heavy no longer isolates the lane term (demand_max " words ", lane_max " lane ", late " late ")"; \
	    if (message != "") { print "model-test: " message; exit 1 } }' $(MODEL_DIR)/race/lane_heavy.txt
	$(MODEL_DIR)/svm_race --strip-lines 8 tests/cases/event_lead.txt > $(MODEL_DIR)/race/event_lead.txt || \
	  { echo "model-test: event_lead missed the bar at EVENT_LEAD 11 (svm_race exit $$?)"; exit 1; }
	@awk '$$1 == "case" { for (i = 1; i <= NF; i++) at[$$i] = i; next } \
	  at["inside"] && $$1 == "event_lead" { late = $$at["late"]; inside = $$at["inside"] } \
	  END { if (inside != "yes" || late != 0) { \
	    print "model-test: event_lead is not an on-time view inside the range (inside: " inside ", late: " late ")"; exit 1 } }' \
	  $(MODEL_DIR)/race/event_lead.txt
	$(MODEL_DIR)/svm_race --strip-lines 8 --csv $(MODEL_DIR)/race/event_lead_short.csv tests/cases/event_lead_short.txt \
	  > $(MODEL_DIR)/race/event_lead_short.txt 2>&1; code=$$?; \
	  test $$code -eq 3 || { echo "model-test: the race gave exit $$code, not 3, for event_lead at EVENT_LEAD 10"; exit 1; }
	@awk -F, 'NR == 1 { for (i = 1; i <= NF; i++) at[$$i] = i; next } \
	  at["strip"] && $$at["strip"] == 0 && $$at["done_us"] > $$at["deadline_us"] { late++ } \
	  END { if (!late) { print "model-test: strip 0 of event_lead was in time at EVENT_LEAD 10"; exit 1 } }' \
	  $(MODEL_DIR)/race/event_lead_short.csv
	$(MODEL_DIR)/svm_psnr $(MODEL_DIR)/short/bev_rear_f0_exact.ppm $(MODEL_DIR)/short/bev_rear_f0_reference.ppm 45

# Full size, outside CI. Both records are written before the status is judged.
# The race runs again for the record at the requirements' 70% SRAM
# efficiency less the margin, and at the tile server's full rate. A late
# strip (exit 3) is expected there, and only an error fails the target.
MODEL_RACE_RATES := 65.6 111.1
model-full: model-lib
	@mkdir -p $(MODEL_DIR)/full runs/model
	@set -o pipefail; status=0; \
	( echo "# Generated by make model-full: svm_case at full size, frame_setup from $(MODEL_FS_SRC)"; failed=0; \
	  $(MODEL_DIR)/svm_case --out $(MODEL_DIR)/full $(MODEL_CASES:%=tests/cases/%.txt) 2>&1 || failed=1; \
	  $(MODEL_DIR)/svm_case --out $(MODEL_DIR)/full $(MODEL_FOLD) tests/cases/corner_fold.txt 2>&1 || failed=1; \
	  exit $$failed ) | tee runs/model/quality.txt || status=1; \
	( echo "# Generated by make model-full: svm_race at full size, frame_setup from $(MODEL_FS_SRC)"; \
	  $(MODEL_DIR)/svm_race --csv $(MODEL_DIR)/full/race.csv $(MODEL_CASES:%=tests/cases/%.txt) \
	    tests/cases/corner_fold.txt 2>&1; failed=$$?; \
	  for rate in $(MODEL_RACE_RATES); do \
	    echo; $(MODEL_DIR)/svm_race --strip-lines 8 --read-mwords $$rate --csv $(MODEL_DIR)/full/race_$$rate.csv \
	      $(MODEL_CASES:%=tests/cases/%.txt) tests/cases/corner_fold.txt 2>&1; code=$$?; \
	    if [ $$code -ne 0 ] && [ $$code -ne 3 ]; then echo "svm_race failed with $$code"; failed=1; fi; \
	  done; exit $$failed ) | tee runs/model/race.txt || status=1; \
	exit $$status
