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
MODEL_INSIDE := event_lead one_lane_s0 side_lead lane_late side_heavy
MODEL_RANGE_CASES := $(MODEL_INSIDE) bev_far shared_start due_pair
# the lane term before the shares of later strips and the 128-sample blocks
MODEL_RANGE_FORMER := --range-share strip0 --range-blocks pixels
# extra svm_race options for the range checks
MODEL_RACE_FLAGS ?=

.PHONY: model-lib model-test model-full model-race match-unused-share model-race-steps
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

# Range checks at full size. The views inside must meet the bar. bev_far is
# beyond the lane term by its own tiles, shared_start by the waits of strip
# 0 and due_pair by the waits of later strips, each within the other limits,
# and side_lead_short is beyond EVENT_LEAD alone.
	$(MODEL_DIR)/svm_race --strip-lines 8 $(MODEL_RACE_FLAGS) --csv $(MODEL_DIR)/race/range.csv \
	  $(MODEL_RANGE_CASES:%=tests/cases/%.txt) > $(MODEL_DIR)/race/range.txt 2>&1 || \
	  { echo "model-test: svm_race exited $$? on the range views (see $(MODEL_DIR)/race/range.txt)"; exit 1; }
	@awk -v words=$(MODEL_RANGE_WORDS) \
	  '$$1 == "case" { for (i = 1; i <= NF; i++) at[$$i] = i; \
	    if (!at["lines"] || !at["inside"] || !at["late"] || !at["demand_max"] || !at["over"]) \
	      fail("a column is missing in the summary of svm_race"); next } \
	  at["lines"] && $$at["lines"] == 8 { inside[$$1] = $$at["inside"]; late[$$1] = $$at["late"]; \
	    demand[$$1] = $$at["demand_max"]; over[$$1] = $$at["over"] } \
	  function fail(text) { print "model-test: " text; failed = 1 } \
	  function lane_term_alone(view) { \
	    if (!(view in inside)) fail("no summary line for " view); \
	    else if (inside[view] != "no" || over[view] != "lane" || demand[view] > words) \
	      fail(view " is not beyond the lane term alone (inside " inside[view] ", over " over[view] \
	           ", demand_max " demand[view] ")") } \
	  END { n = split("$(MODEL_INSIDE)", views, " "); \
	    for (i = 1; i <= n; i++) \
	      if (inside[views[i]] != "yes" || late[views[i]] != 0) \
	        fail(views[i] " is not an on-time view inside the range (inside " inside[views[i]] ", late " late[views[i]] ")"); \
	    lane_term_alone("bev_far"); lane_term_alone("shared_start"); lane_term_alone("due_pair"); \
	    exit failed }' $(MODEL_DIR)/race/range.txt
	@awk -F, -v cycles=$(MODEL_RANGE_CYCLES) 'NR == 1 { for (i = 1; i <= NF; i++) at[$$i] = i; \
	    if (!at["case"] || !at["lane"] || !at["strip"] || !at["lane_cycles"] || !at["share_cycles"]) { \
	      print "model-test: a column is missing in the CSV of svm_race"; exit 1 } next } \
	  { view = $$at["case"]; term = $$at["lane_cycles"]; own = term - $$at["share_cycles"]; rows[view]++; \
	    if (own > worst_own[view]) worst_own[view] = own; \
	    if (own > cycles && $$at["lane"] <= 1) own_over[view]++; \
	    if (term > cycles && $$at["strip"] == 0) strip0_over[view]++; \
	    if (term > cycles && $$at["strip"] > 0) later_over[view]++ } \
	  function fail(text) { print "model-test: " text; failed = 1 } \
	  END { if (!rows["bev_far"] || !own_over["bev_far"]) \
	      fail("bev_far is not over the lane term by its own tiles in lanes 0 and 1"); \
	    if (!rows["shared_start"] || worst_own["shared_start"] > cycles || !strip0_over["shared_start"]) \
	      fail("shared_start is not over the lane term on strip 0 through the other lanes alone (lane term " \
	        "without them " worst_own["shared_start"] ", lane-strips 0 over the limit " strip0_over["shared_start"] + 0 ")"); \
	    if (!rows["due_pair"] || worst_own["due_pair"] > cycles || !later_over["due_pair"]) \
	      fail("due_pair is not over the lane term through the waits of later strips alone (lane term " \
	        "without them " worst_own["due_pair"] ", lane-strips over the limit after strip 0 " later_over["due_pair"] + 0 ")"); \
	    exit failed }' $(MODEL_DIR)/race/range.csv
	$(MODEL_DIR)/svm_race --strip-lines 8 $(MODEL_RACE_FLAGS) $(MODEL_RANGE_FORMER) tests/cases/due_pair.txt \
	  > $(MODEL_DIR)/race/due_pair_former.txt 2>&1; code=$$?; \
	  awk '$$1 == "case" { for (i = 1; i <= NF; i++) at[$$i] = i; next } \
	    at["inside"] && $$1 == "due_pair" && $$at["lines"] == 8 { inside = $$at["inside"] } \
	    END { exit inside != "yes" }' $(MODEL_DIR)/race/due_pair_former.txt && [ $$code -eq 0 -o $$code -eq 3 ] || \
	  { echo "model-test: due_pair is not inside the former lane term (exit $$code, see $(MODEL_DIR)/race/due_pair_former.txt)"; exit 1; }
	$(MODEL_DIR)/svm_race --strip-lines 8 $(MODEL_RACE_FLAGS) tests/cases/side_lead_short.txt \
	  > $(MODEL_DIR)/race/side_lead_short.txt 2>&1 || \
	  { echo "model-test: the race gave exit $$?, not 0, for side_lead at EVENT_LEAD 10 (outside the range)"; exit 1; }
	@awk '$$1 == "case" { for (i = 1; i <= NF; i++) at[$$i] = i; next } \
	  at["over"] && $$1 == "side_lead_short" && $$at["lines"] == 8 { over = $$at["over"] } \
	  END { if (over != "lead") { print "model-test: side_lead at EVENT_LEAD 10 is not beyond EVENT_LEAD alone (over: " \
	    over ")"; exit 1 } }' $(MODEL_DIR)/race/side_lead_short.txt
	$(MODEL_DIR)/svm_psnr $(MODEL_DIR)/short/bev_rear_f0_exact.ppm $(MODEL_DIR)/short/bev_rear_f0_reference.ppm 45

# Full size, outside CI. Every record is written before the status is judged.
# The race runs again for the record at the requirements' 70% SRAM
# efficiency less the margin, and at the nominal rates (lanes at 90 MHz,
# tile_server at 125 MHz). A late strip (exit 3) is expected there, and
# only an error fails the target. The matching loop and the views with gains
# run beside the rest.
MODEL_RACE_RATES := 65.6 nominal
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
	$(MAKE) --no-print-directory model-race || status=1; \
	wait $$gains || status=1; cat $(MODEL_RECORDS)/quality_gains.txt; \
	wait $$match || status=1; cat $(MODEL_RECORDS)/match.txt; \
	exit $$status

# The race of model-full alone: 8- and 2-line strips at the bar, then the
# other rates with 8-line strips
model-race: model-lib
	@mkdir -p $(MODEL_DIR)/full $(MODEL_RECORDS)
	@set -o pipefail; \
	( echo "# Generated by make model-race (in make model-full): svm_race at full size, frame_setup from $(MODEL_FS_SRC)"; \
	  $(MODEL_DIR)/svm_race --csv $(MODEL_DIR)/full/race.csv $(MODEL_CASES:%=tests/cases/%.txt) \
	    tests/cases/corner_fold.txt 2>&1; failed=$$?; \
	  for rate in $(MODEL_RACE_RATES); do \
	    clocks="--read-mwords $$rate"; [ $$rate = nominal ] && clocks="--lane-mhz 90 --sram-mhz 125"; \
	    echo; $(MODEL_DIR)/svm_race --strip-lines 8 $$clocks --csv $(MODEL_DIR)/full/race_$$rate.csv \
	      $(MODEL_CASES:%=tests/cases/%.txt) tests/cases/corner_fold.txt 2>&1; code=$$?; \
	    if [ $$code -ne 0 ] && [ $$code -ne 3 ]; then echo "svm_race failed with $$code"; failed=1; fi; \
	  done; exit $$failed ) | tee $(MODEL_RECORDS)/race.txt

# Late lane-strips of release 2.2's organisation, the two steps between it
# and release 2.3, and release 2.3's own, at the bar, at 65.6 Mword/s and at
# the nominal rates, each with both urgency rules after a seek. Outside CI
# and the release; writes race_steps.txt.
MODEL_STEP_CACHES := release22 header16 header8 release23
MODEL_STEP_RATES := bar 65.6 nominal
MODEL_STEP_JOBS ?= 3
model-race-steps: model-lib
	@mkdir -p $(MODEL_DIR)/steps $(MODEL_RECORDS)
	@rm -f $(MODEL_DIR)/steps/*.txt $(MODEL_DIR)/steps/runs
	@for cache in $(MODEL_STEP_CACHES); do \
	  case $$cache in \
	    release22) shape="--release22";; \
	    header16) shape="--release22 --server-extra 1";; \
	    header8) shape="--tile 2 4 --sets 64 --server-extra 1 --fill-words 2 2 1 1";; \
	    release23) shape="";; \
	  esac; \
	  for rate in $(MODEL_STEP_RATES); do \
	    case $$rate in \
	      bar) clocks="";; \
	      65.6) clocks="--read-mwords 65.6";; \
	      nominal) clocks="--lane-mhz 90 --sram-mhz 125";; \
	    esac; \
	    for rule in n+1 seek; do \
	      urgency=$$([ $$rule = seek ] && echo --seek-urgent); \
	      echo "$$cache $$rate $$rule svm_race --strip-lines 8 $$shape $$clocks $$urgency" >> $(MODEL_DIR)/steps/runs; \
	    done; \
	  done; \
	done
	@set -o pipefail; cut -d' ' -f1-3 $(MODEL_DIR)/steps/runs | tr ' ' '_' | paste -d' ' - $(MODEL_DIR)/steps/runs | \
	  sed 's/  */ /g; s/ $$//' | \
	  xargs -P $(MODEL_STEP_JOBS) -L 1 sh -c 'name=$$0; shift 4; \
	    $(MODEL_DIR)/svm_race "$$@" $(MODEL_CASES:%=tests/cases/%.txt) > $(MODEL_DIR)/steps/$$name.txt 2>&1; \
	    echo "svm_race exit $$?" >> $(MODEL_DIR)/steps/$$name.txt'
	@( echo "# Generated by make model-race-steps on $$(git log -1 --format=%h)$$(git diff --quiet HEAD -- model mk || echo ' with uncommitted changes'): svm_race at full size, late lane-strips with 8-line strips"; \
	  echo "# caches: release22 = --release22; header16 = --release22 --server-extra 1; header8 = --tile 2 4 --sets 64 --server-extra 1 --fill-words 2 2 1 1; release23 = the defaults"; \
	  echo "# rates: bar = lanes 67.5 MHz, tile_server at 93.75 MHz; 65.6 = --read-mwords 65.6; nominal = --lane-mhz 90 --sram-mhz 125"; \
	  echo "# rules: n+1 = a strip is urgent once it is at most n + 1 (default); seek = --seek-urgent"; \
	  awk '$$1 == "case" { for (i = 1; i <= NF; i++) at[$$i] = i; next } \
	    at["late"] && $$2 ~ /^[0-9]+$$/ && $$3 == 8 { \
	      view = $$1 " " $$2; if (!(view in seen)) { seen[view] = 1; order[++views] = view } \
	      name = FILENAME; sub(/.*\//, "", name); sub(/\.txt$$/, "", name); late[view, name] = $$at["late"] } \
	    /^svm_race exit/ { name = FILENAME; sub(/.*\//, "", name); sub(/\.txt$$/, "", name); code[name] = $$3 } \
	    END { n = split("$(MODEL_STEP_CACHES)", caches, " "); m = split("$(MODEL_STEP_RATES)", rates, " "); \
	      printf "%-18s", "case frame"; \
	      for (c = 1; c <= n; c++) for (r = 1; r <= m; r++) for (u = 1; u <= 2; u++) \
	        printf " %s", caches[c] "_" rates[r] "_" (u == 1 ? "n+1" : "seek"); \
	      printf "\n"; \
	      for (v = 1; v <= views; v++) { printf "%-18s", order[v]; \
	        for (c = 1; c <= n; c++) for (r = 1; r <= m; r++) for (u = 1; u <= 2; u++) { \
	          name = caches[c] "_" rates[r] "_" (u == 1 ? "n+1" : "seek"); \
	          printf(" %" length(name) "s", ((order[v], name) in late) ? late[order[v], name] : "-") } \
	        printf "\n" } \
	      for (c = 1; c <= n; c++) for (r = 1; r <= m; r++) for (u = 1; u <= 2; u++) { \
	        name = caches[c] "_" rates[r] "_" (u == 1 ? "n+1" : "seek"); \
	        if (code[name] != 0 && code[name] != 3) { print "model-race-steps: " name " ended with exit " code[name]; bad = 1 } } \
	      exit bad }' $(MODEL_DIR)/steps/*.txt; status=$$?; \
	  while read cache rate rule command; do \
	    echo; echo "## $$cache $$rate $$rule: $$command"; \
	    grep -E '^(cache:|late strips|svm_race)' $(MODEL_DIR)/steps/$${cache}_$${rate}_$$rule.txt; \
	  done < $(MODEL_DIR)/steps/runs; exit $$status ) > $(MODEL_RECORDS)/race_steps.txt
	@cat $(MODEL_RECORDS)/race_steps.txt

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
