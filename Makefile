# Surround-view processor build and test
BUILD ?= build
SHELL := /bin/bash
export TMPDIR ?= /tmp

RTL_PKG := rtl/svm_pkg.sv
RTL_SRC := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/*.sv)))

TEST_TARGETS :=

.PHONY: test all
all: test

include $(sort $(wildcard mk/*.mk))

test: $(TEST_TARGETS)
