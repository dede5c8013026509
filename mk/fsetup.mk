# Frame setup: microprogram, model test, RTL test and out-of-context timing
FSETUP_BUILD := $(BUILD)/fsetup
FSETUP_CXX := g++ -std=c++17 -O2 -Wall -Wextra
FSETUP_GEN := rtl/fs_program_rom.sv rtl/fs_trig_rom.sv model/fs_program.hpp
FSETUP_MODEL := model/frame_setup.cpp model/fs_reference.cpp
FSETUP_HDR := model/svm_model.hpp model/svm_match.hpp model/fs_machine.hpp model/fs_program.hpp \
              model/fs_reference.hpp tb/unit/frame_setup/fs_cases.hpp
FSETUP_GENERATOR ?= scripts/gen_fs_program.py

.PHONY: fsetup-gen fsetup-gen-check fsetup-fit-check fsetup-test

# regenerate the committed program files
fsetup-gen: scripts/gen_fs_program.py
	python3 scripts/gen_fs_program.py --rom rtl/fs_program_rom.sv --trig rtl/fs_trig_rom.sv --hpp model/fs_program.hpp

# the committed program files must match their generator
fsetup-gen-check: scripts/gen_fs_program.py $(FSETUP_GEN)
	@mkdir -p $(FSETUP_BUILD)/gen
	python3 scripts/gen_fs_program.py --rom $(FSETUP_BUILD)/gen/fs_program_rom.sv --trig $(FSETUP_BUILD)/gen/fs_trig_rom.sv \
	  --hpp $(FSETUP_BUILD)/gen/fs_program.hpp
	cmp rtl/fs_program_rom.sv $(FSETUP_BUILD)/gen/fs_program_rom.sv
	cmp rtl/fs_trig_rom.sv $(FSETUP_BUILD)/gen/fs_trig_rom.sv
	cmp model/fs_program.hpp $(FSETUP_BUILD)/gen/fs_program.hpp

$(FSETUP_BUILD)/fs_test: tb/unit/frame_setup/fs_test.cpp $(FSETUP_MODEL) $(FSETUP_HDR)
	@mkdir -p $(FSETUP_BUILD)
	$(FSETUP_CXX) -Imodel -Itb/unit/frame_setup -o $@ tb/unit/frame_setup/fs_test.cpp $(FSETUP_MODEL)

# The ROM fit check must refuse the program on a ROM one word short of it and take it on one of its
# own length. FSETUP_GENERATOR can point at a generator without the check to see this target fail.
fsetup-fit-check: $(FSETUP_GENERATOR) model/fs_program.hpp
	@mkdir -p $(FSETUP_BUILD)/fit
	@words=$$(sed -n 's/^constexpr int kProgramLength = \([0-9][0-9]*\);$$/\1/p' model/fs_program.hpp); \
	test -n "$$words" || { echo "fsetup-fit-check: no kProgramLength in model/fs_program.hpp"; exit 1; }; \
	out="--rom $(FSETUP_BUILD)/fit/rom.sv --trig $(FSETUP_BUILD)/fit/trig.sv --hpp $(FSETUP_BUILD)/fit/fs_program.hpp"; \
	if python3 $(FSETUP_GENERATOR) $$out --rom-depth $$((words - 1)) > $(FSETUP_BUILD)/fit/short.txt 2>&1; then \
	  echo "fsetup-fit-check: a program of $$words words was taken by a ROM of $$((words - 1))"; exit 1; fi; \
	grep -q "program of $$words words does not fit the ROM of $$((words - 1))" $(FSETUP_BUILD)/fit/short.txt || \
	  { echo "fsetup-fit-check: the generator failed for another reason:"; cat $(FSETUP_BUILD)/fit/short.txt; exit 1; }; \
	python3 $(FSETUP_GENERATOR) $$out --rom-depth $$words > $(FSETUP_BUILD)/fit/exact.txt 2>&1 || \
	  { echo "fsetup-fit-check: a ROM of exactly $$words words was refused"; cat $(FSETUP_BUILD)/fit/exact.txt; exit 1; }; \
	echo "fsetup-fit-check: $$words words refused by a ROM of $$((words - 1)), taken by one of $$words"

fsetup-test: fsetup-gen-check fsetup-fit-check $(FSETUP_BUILD)/fs_test
	timeout 120 $(FSETUP_BUILD)/fs_test 300

# RTL
FSETUP_RTL := rtl/svm_pkg.sv rtl/fs_program_rom.sv rtl/fs_trig_rom.sv rtl/frame_setup.sv

.PHONY: fsetup-lint fsetup-rtl-test fsetup-ooc

# svm_pkg parameters belong to other units as well
fsetup-lint: $(FSETUP_RTL)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module frame_setup $(FSETUP_RTL)

$(FSETUP_BUILD)/obj/tb_frame_setup: $(FSETUP_RTL) tb/unit/frame_setup/tb_frame_setup.cpp model/frame_setup.cpp $(FSETUP_HDR)
	@mkdir -p $(FSETUP_BUILD)/obj
	verilator --cc --exe --build -j 8 -Wall -Wno-UNUSEDPARAM -O2 --top-module frame_setup -Mdir $(FSETUP_BUILD)/obj \
	  -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model -I$(CURDIR)/tb/unit/frame_setup" -o tb_frame_setup \
	  $(FSETUP_RTL) tb/unit/frame_setup/tb_frame_setup.cpp $(CURDIR)/model/frame_setup.cpp

# fsetup-test checks the program files, so the two CI targets never write the same files at once
fsetup-rtl-test: fsetup-lint $(FSETUP_BUILD)/obj/tb_frame_setup
	timeout 300 $(FSETUP_BUILD)/obj/tb_frame_setup 60

TEST_TARGETS += fsetup-test fsetup-rtl-test

# out-of-context timing at 120 MHz, outside CI
fsetup-ooc: $(FSETUP_RTL)
	@mkdir -p $(FSETUP_BUILD)/ooc
	yosys -q -l $(FSETUP_BUILD)/ooc/yosys.log \
	  -p "read_slang $(FSETUP_RTL) --top frame_setup; synth_ecp5 -top frame_setup -json $(FSETUP_BUILD)/ooc/frame_setup.json; stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120 --seed 1 \
	  --json $(FSETUP_BUILD)/ooc/frame_setup.json --report $(FSETUP_BUILD)/ooc/report.json \
	  -l $(FSETUP_BUILD)/ooc/nextpnr.log
