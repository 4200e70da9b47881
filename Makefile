# tokay-corr build and test entry points

PYTHON     ?= python3
BUILD      ?= build
export PYTHONPATH := $(CURDIR)/model

RTL_PKG     = rtl/chip/tc_pkg.sv
RTL_CHIP    = $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/chip/*.sv)))
RTL_COMMON  = $(sort $(wildcard rtl/lib/common/*.sv))
RTL_GENERIC = $(sort $(wildcard rtl/lib/generic/*.sv))
RTL_ECP5    = $(sort $(wildcard rtl/lib/ecp5/*.sv))
RTL_FPGA    = $(sort $(wildcard rtl/fpga/*.sv))
SIM_ECP5    = $(sort $(wildcard sim/ecp5/*.sv sim/ecp5/*.v))

.PHONY: all test lint lint-chip lint-fpga test-model test-units test-unit-link \
        test-unit-core test-unit-stats test-unit-io test-unit-trace test-top model flag-quality \
        faults device release clean

all: test

# CI entry point
test:
	$(PYTHON) scripts/run_checks.py --jobs 4

# Lint
lint: lint-chip lint-fpga

lint-chip:
	verilator --lint-only -Wall --top-module tc_chip $(RTL_COMMON) $(RTL_GENERIC) $(RTL_CHIP)

lint-fpga:
	verilator --lint-only -Wall -Wno-fatal --top-module tc_fpga_top flow/lint.vlt $(RTL_COMMON) \
	  $(RTL_ECP5) $(RTL_CHIP) $(RTL_FPGA) $(SIM_ECP5) 2>&1 \
	  | tee $(BUILD)/lint-fpga.log; ! grep -q '^%Error' $(BUILD)/lint-fpga.log

# Model
test-model:
	$(PYTHON) scripts/unittest_summary.py tests/model

flag-quality:
	$(PYTHON) model/flag_quality.py

# Unit testbenches
test-units: test-unit-link test-unit-core test-unit-stats test-unit-io test-unit-trace

test-unit-link:
	bash tb/unit/link/run.sh

test-unit-core:
	bash tb/unit/core/run.sh

test-unit-stats:
	bash tb/unit/stats/run.sh

test-unit-io:
	bash tb/unit/io/run.sh

test-unit-trace:
	bash tb/unit/trace/run.sh

# Top-level testbench, CI subset
test-top:
	$(PYTHON) tb/top/run.py --suite ci

# Planted faults
faults:
	$(PYTHON) scripts/faults.py run --jobs 3

# Link protocol model (outside CI)
model:
	bash protocol/run.sh

include flow/flow.mk

# Every release result from committed files, outside CI
release:
	bash scripts/release.sh

clean:
	rm -rf $(BUILD)/*
