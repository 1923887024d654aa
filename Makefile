# Multi-line laser tracker

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := check

TOP := mlt_tracker
CONFIG := signoff/$(TOP).toml
BUILD := build
PYTHON ?= python3
THREADS ?= 4

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include flow/flow.mk

.PHONY: check bench mutants units xcheck scan-shift cases cases-check flow-ci signoff views clean

# Run the landing checks
check: cases-check bench units xcheck flow-ci scan-shift
	@echo "check: all landing checks passed"

# Run the bench, coverage and mutants on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

# Run the unit benches
units:
	bash tests/unit/geometry/run.sh
	bash tests/unit/matcher/run.sh

# Check that no control output is unknown after reset
xcheck:
	bash scripts/xcheck/run.sh

# Shift patterns through every scan chain of the stitched database
scan-shift: $(FLOW_BUILD)/3_2_scan_stitch.odb
	bash scripts/scan_shift/run.sh $(FLOW_BUILD)/3_2_scan_stitch.odb

# Regenerate the bench cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# Check that the committed cases are what the model writes
cases-check:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases
	diff -r -q tests/cases $(BUILD)/cases
	@echo "cases-check: committed cases equal the model's"

clean:
	rm -rf $(BUILD)/*
