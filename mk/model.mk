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
                 model/race.cpp model/match.cpp $(MODEL_FS_SRC)
MODEL_LIB_OBJ := $(patsubst model/%.cpp,$(MODEL_DIR)/obj/%.o,$(MODEL_LIB_SRC))
MODEL_HDR := $(wildcard model/*.hpp)
MODEL_LIB := $(MODEL_DIR)/libsvm_model.a
MODEL_TOOLS := $(MODEL_DIR)/svm_case $(MODEL_DIR)/svm_race $(MODEL_DIR)/svm_psnr $(MODEL_DIR)/model_test \
               $(MODEL_DIR)/svm_match

# test views; rig_ and lens_ files are only included by them
MODEL_CASES := bev_rear overview lost_camera sweep bev_far lane_heavy event_lead one_lane one_lane_s0 \
               side_lead side_heavy lane_late shared_start event_lead_short side_lead_short due_pair three_overlap
MODEL_CI_CASES := bev_rear overview
MODEL_SHORT := --size 320 200 64 144
# corner_fold must show samples past the first lens maximum that only the cone rejects
MODEL_FOLD := --min-folded 1000

# supported view range at full size: worst strip in tile words, lane term in lane cycles
MODEL_RANGE_WORDS := 18963
MODEL_RANGE_CYCLES := 16000
MODEL_INSIDE := event_lead one_lane_s0 side_lead
MODEL_RANGE_CASES := $(MODEL_INSIDE) lane_late side_heavy shared_start due_pair
# the lane term before the shares of later strips and the 128-sample blocks
MODEL_RANGE_FORMER := --range-share strip0 --range-blocks pixels
# extra svm_race options for the range checks
MODEL_RACE_FLAGS ?=

.PHONY: model-lib model-test model-full match-unused-share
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
	$(MODEL_DIR)/svm_match --threads $(MODEL_MATCH_THREADS) $(MODEL_MATCH_CI) > $(MODEL_DIR)/short/match_holds.txt 2>&1 || \
	  { cat $(MODEL_DIR)/short/match_holds.txt; echo "model-test: a hold check of svm_match failed"; exit 1; }
	$(MODEL_DIR)/svm_race $(MODEL_SHORT) tests/cases/bev_rear.txt
	$(MODEL_DIR)/svm_race $(MODEL_SHORT) --read-mwords 3 tests/cases/bev_rear.txt > $(MODEL_DIR)/short/race_slow.txt; \
	  test $$? -eq 3 || { echo "model-test: the race let a view inside the range pass at 3 Mword/s"; exit 1; }

# Range checks at full size. The views inside must meet the bar, and each
# view outside must be over exactly one limit and late.
	$(MODEL_DIR)/svm_race --strip-lines 8 $(MODEL_RACE_FLAGS) --csv $(MODEL_DIR)/race/range.csv \
	  $(MODEL_RANGE_CASES:%=tests/cases/%.txt) > $(MODEL_DIR)/race/range.txt 2>&1 || \
	  { echo "model-test: svm_race exited $$? on the range views (see $(MODEL_DIR)/race/range.txt)"; exit 1; }
	@awk -v words=$(MODEL_RANGE_WORDS) -v cycles=$(MODEL_RANGE_CYCLES) \
	  '$$1 == "case" { for (i = 1; i <= NF; i++) at[$$i] = i; \
	    if (!at["lines"] || !at["inside"] || !at["late"] || !at["demand_max"] || !at["lane_cycles"] || \
	        !at["worst_lane"]) fail("a column is missing in the summary of svm_race"); next } \
	  at["lines"] && $$at["lines"] == 8 { inside[$$1] = $$at["inside"]; late[$$1] = $$at["late"]; \
	    demand[$$1] = $$at["demand_max"]; lane[$$1] = $$at["lane_cycles"]; in_lane[$$1] = $$at["worst_lane"] } \
	  function fail(text) { print "model-test: " text; failed = 1 } \
	  function over_lane_term(view, first, last) { \
	    if (!(view in inside)) fail("no summary line for " view); \
	    else if (inside[view] != "no" || demand[view] > words || lane[view] <= cycles || late[view] == 0 || \
	             in_lane[view] < first || in_lane[view] > last) \
	      fail(view " is not a late view outside by the lane term alone in lanes " first " to " last \
	           " (inside " inside[view] ", demand_max " demand[view] ", lane_cycles " lane[view] " in lane " \
	           in_lane[view] ", late " late[view] ")") } \
	  END { n = split("$(MODEL_INSIDE)", views, " "); \
	    for (i = 1; i <= n; i++) \
	      if (inside[views[i]] != "yes" || late[views[i]] != 0) \
	        fail(views[i] " is not an on-time view inside the range (inside " inside[views[i]] ", late " late[views[i]] ")"); \
	    over_lane_term("lane_late", 0, 1); over_lane_term("side_heavy", 2, 3); \
	    if (inside["shared_start"] != "no" || demand["shared_start"] > words || late["shared_start"] == 0) \
	      fail("shared_start is not a late view outside the range (inside " inside["shared_start"] ", late " \
	           late["shared_start"] ")"); \
	    exit failed }' $(MODEL_DIR)/race/range.txt
	@awk -F, -v cycles=$(MODEL_RANGE_CYCLES) 'NR == 1 { for (i = 1; i <= NF; i++) at[$$i] = i; next } \
	  !at["share_cycles"] || $$at["case"] != "shared_start" { next } \
	  { own = $$at["lane_cycles"] - $$at["share_cycles"]; if (own > worst_own) worst_own = own; \
	    if ($$at["strip"] == 0 && $$at["lane_cycles"] > cycles && \
	        ($$at["dropped"] == 1 || $$at["done_us"] > $$at["deadline_us"])) late_by_share++ } \
	  END { if (!late_by_share || worst_own > cycles) { \
	    print "model-test: shared_start is not late on strip 0 through the other lanes alone (lane term without them " \
	      worst_own ", late lane-strips over the limit " late_by_share + 0 ")"; exit 1 } }' $(MODEL_DIR)/race/range.csv
	@awk -F, -v cycles=$(MODEL_RANGE_CYCLES) 'NR == 1 { for (i = 1; i <= NF; i++) at[$$i] = i; next } \
	  !at["share_cycles"] || $$at["case"] != "due_pair" { next } \
	  { own = $$at["lane_cycles"] - $$at["share_cycles"]; if (own > worst_own) worst_own = own; \
	    if ($$at["strip"] > 0 && $$at["lane_cycles"] > cycles) over_later++; \
	    if ($$at["dropped"] == 1 || $$at["done_us"] > $$at["deadline_us"]) late++ } \
	  END { if (!late || !over_later || worst_own > cycles) { \
	    print "model-test: due_pair is not a late view outside the range through the shares of later strips alone " \
	      "(lane term without them " worst_own ", lane-strips over the limit after strip 0 " over_later + 0 \
	      ", late lane-strips " late + 0 ")"; exit 1 } }' $(MODEL_DIR)/race/range.csv
	$(MODEL_DIR)/svm_race --strip-lines 8 $(MODEL_RACE_FLAGS) $(MODEL_RANGE_FORMER) tests/cases/due_pair.txt \
	  > $(MODEL_DIR)/race/due_pair_former.txt 2>&1; \
	  test $$? -eq 3 || { echo "model-test: due_pair is not inside the former lane term and late (see $(MODEL_DIR)/race/due_pair_former.txt)"; exit 1; }
	$(MODEL_DIR)/svm_race --strip-lines 8 $(MODEL_RACE_FLAGS) --csv $(MODEL_DIR)/race/side_lead_short.csv \
	  tests/cases/side_lead_short.txt > $(MODEL_DIR)/race/side_lead_short.txt 2>&1 || \
	  { echo "model-test: the race gave exit $$?, not 0, for side_lead at EVENT_LEAD 10 (outside the range)"; exit 1; }
	@awk '$$1 == "case" { for (i = 1; i <= NF; i++) at[$$i] = i; next } \
	  at["inside"] && $$1 == "side_lead_short" { inside = $$at["inside"] } \
	  END { if (inside != "no") { print "model-test: side_lead at EVENT_LEAD 10 is not outside the range (inside: " \
	    inside ")"; exit 1 } }' $(MODEL_DIR)/race/side_lead_short.txt
	@awk -F, 'NR == 1 { for (i = 1; i <= NF; i++) at[$$i] = i; next } \
	  at["strip"] && at["lane"] && at["dropped"] && at["done_us"] && at["deadline_us"] && $$at["strip"] == 0 && \
	  $$at["lane"] >= 2 && ($$at["dropped"] == 1 || $$at["done_us"] > $$at["deadline_us"]) { late++ } \
	  END { if (!late) { print "model-test: strip 0 of side_lead was in time at EVENT_LEAD 10"; exit 1 } }' \
	  $(MODEL_DIR)/race/side_lead_short.csv
	$(MODEL_DIR)/svm_psnr $(MODEL_DIR)/short/bev_rear_f0_exact.ppm $(MODEL_DIR)/short/bev_rear_f0_reference.ppm 45

# Full size, outside CI. Every record is written before the status is judged.
# The race runs again for the record at the requirements' 70% SRAM
# efficiency less the margin, and at the tile server's full rate. A late
# strip (exit 3) is expected there, and only an error fails the target.
# The matching loop and the views with gains run beside the rest.
MODEL_RACE_RATES := 65.6 111.1
MODEL_RECORDS ?= runs/model
MODEL_MATCH_CHECKS := match_mixes match_alternating match_body match_sunlit match_reversing match_rejoin \
                      match_no_outline match_split
# the holds of the update on whole scenes, short enough for CI
MODEL_MATCH_CI := match_no_outline match_split
# views of the matching scenes with a single frame
MODEL_MATCH_VIEWS := match_mixes match_alternating match_body match_sunlit match_reversing
# settled gains of the mix 1.25 0.8 1.25 0.8 in match_mixes
MODEL_GAINS := 401 623 402 622
model-full: model-lib
	@mkdir -p $(MODEL_DIR)/full $(MODEL_DIR)/full_gains $(MODEL_RECORDS)
	@set -o pipefail; status=0; \
	( echo "# Generated by make model-full: svm_match at full size, frame_setup from $(MODEL_FS_SRC)"; \
	  $(MODEL_DIR)/svm_match --threads $(MODEL_MATCH_THREADS) $(MODEL_MATCH_CHECKS) 2>&1 ) > $(MODEL_RECORDS)/match.txt & match=$$!; \
	( echo "# Generated by make model-full: svm_case at full size with gains $(MODEL_GAINS), frame_setup from $(MODEL_FS_SRC)"; \
	  $(MODEL_DIR)/svm_case --out $(MODEL_DIR)/full_gains --gains $(MODEL_GAINS) \
	    $(MODEL_CASES:%=tests/cases/%.txt) tests/cases/corner_fold.txt $(MODEL_MATCH_VIEWS:%=tests/cases/%.txt) 2>&1 ) \
	  > $(MODEL_RECORDS)/quality_gains.txt & gains=$$!; \
	( echo "# Generated by make model-full: svm_case at full size, frame_setup from $(MODEL_FS_SRC)"; failed=0; \
	  $(MODEL_DIR)/svm_case --out $(MODEL_DIR)/full $(MODEL_CASES:%=tests/cases/%.txt) 2>&1 || failed=1; \
	  $(MODEL_DIR)/svm_case --out $(MODEL_DIR)/full $(MODEL_FOLD) tests/cases/corner_fold.txt 2>&1 || failed=1; \
	  exit $$failed ) | tee $(MODEL_RECORDS)/quality.txt || status=1; \
	( echo "# Generated by make model-full: svm_race at full size, frame_setup from $(MODEL_FS_SRC)"; \
	  $(MODEL_DIR)/svm_race --csv $(MODEL_DIR)/full/race.csv $(MODEL_CASES:%=tests/cases/%.txt) \
	    tests/cases/corner_fold.txt 2>&1; failed=$$?; \
	  for rate in $(MODEL_RACE_RATES); do \
	    echo; $(MODEL_DIR)/svm_race --strip-lines 8 --read-mwords $$rate --csv $(MODEL_DIR)/full/race_$$rate.csv \
	      $(MODEL_CASES:%=tests/cases/%.txt) tests/cases/corner_fold.txt 2>&1; code=$$?; \
	    if [ $$code -ne 0 ] && [ $$code -ne 3 ]; then echo "svm_race failed with $$code"; failed=1; fi; \
	  done; exit $$failed ) | tee $(MODEL_RECORDS)/race.txt || status=1; \
	wait $$gains || status=1; cat $(MODEL_RECORDS)/quality_gains.txt; \
	wait $$match || status=1; cat $(MODEL_RECORDS)/match.txt; \
	exit $$status

# The matching loop with an option of the model alone (the specification,
# "Verification"): a pair is left out of the update in a frame in which more
# than MODEL_UNUSED_SHARE/16 of its candidates are left out of its sums. A
# record outside CI and outside the release: a check that fails is written
# down, and an error, a check that cannot be computed or a missing result
# line fails the target.
MODEL_UNUSED_SHARE ?= 4
MODEL_MATCH_THREADS ?= 4
match-unused-share: model-lib
	@mkdir -p $(MODEL_RECORDS)
	@( echo "# Generated by make match-unused-share on $$(git log -1 --format=%h)$$(git diff --quiet HEAD -- model mk || echo ' with uncommitted changes'): svm_match --unused-share $(MODEL_UNUSED_SHARE) at full size, frame_setup from $(MODEL_FS_SRC)"; \
	  $(MODEL_DIR)/svm_match --threads $(MODEL_MATCH_THREADS) --unused-share $(MODEL_UNUSED_SHARE) $(MODEL_MATCH_CHECKS) 2>&1; \
	  echo "svm_match exit $$?" ) > $(MODEL_RECORDS)/match_unused_share.txt
	@cat $(MODEL_RECORDS)/match_unused_share.txt
	@grep -Eq '^svm_match exit [01]$$' $(MODEL_RECORDS)/match_unused_share.txt || { echo "match-unused-share: svm_match ended with an error"; exit 1; }
	@! grep -q 'cannot be computed' $(MODEL_RECORDS)/match_unused_share.txt || { echo "match-unused-share: a check could not be computed"; exit 1; }
	@for check in $(MODEL_MATCH_CHECKS); do \
	  grep -Eq "^$$check +(pass|FAIL) " $(MODEL_RECORDS)/match_unused_share.txt || { echo "match-unused-share: no result for $$check"; exit 1; }; \
	done
