# Surround-view processor build and test
BUILD ?= build
SHELL := /bin/bash
export TMPDIR ?= /tmp

RTL_PKG := rtl/svm_pkg.sv
RTL_SRC := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/*.sv)))

TEST_TARGETS :=
# built once before the checks run side by side
TEST_PREREQS :=

.PHONY: test all
all: test

include $(sort $(wildcard mk/*.mk))

test:
	$(if $(strip $(TEST_PREREQS)),$(MAKE) --no-print-directory $(TEST_PREREQS))
	python3 scripts/run_checks.py $(TEST_TARGETS)
