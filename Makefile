# Multi-line laser tracker

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := check

# A failed step leaves no target behind, so the next run repeats it
.DELETE_ON_ERROR:

TOP := mlt_tracker
CONFIG := signoff/$(TOP).toml
BUILD := build
PYTHON ?= python3
THREADS ?= 4

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include flow/flow.mk

.PHONY: check bench mutants mutant-proofs units xcheck gate-activity port-trace scan-shift cases cases-check flow-ci signoff signoff-scripts power-sources clean

# Run the landing checks
check: cases-check bench units xcheck gate-activity flow-ci scan-shift
	@echo "check: all landing checks passed"

# Run the bench, coverage and mutants on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

# Prove that the surviving mutants change no output, and that each proof fails on a changed design
# These take several minutes, so CI does not run them.
mutant-proofs:
	bash tests/mutants/run.sh --controls

# Run the unit benches
units:
	bash tests/unit/geometry/run.sh
	bash tests/unit/matcher/run.sh

# Check that no control output is unknown after reset
xcheck:
	bash scripts/xcheck/run.sh

# Hold each clock gate's enable activity in the workload window to its committed bound
gate-activity:
	BUILD=$(BUILD)/activity bash scripts/activity/run.sh --check scripts/activity/gate_bounds.tsv

# Compare the ports with release 1.1's RTL in every bench run, cycle by cycle
# The gating of release 1.2 changes no port in any cycle. This needs the repository's history, so CI does not run it.
port-trace:
	BUILD=$(BUILD)/port_trace bash scripts/port_trace/run.sh ad54aed

# Shift patterns through every scan chain of the stitched database
scan-shift: $(FLOW_BUILD)/3_2_scan_stitch.odb
	bash scripts/scan_shift/run.sh $(FLOW_BUILD)/3_2_scan_stitch.odb

# Regenerate the bench cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# Check that the committed cases are what the model writes
# The wrapper of the views and the trunk check's bad input in tests/cases are written by hand, and the front-end
# pin record by scripts/pin_positions.tcl, not by the model.
cases-check:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases
	diff -r -q -x views -x floorplan -x '*.tcl' tests/cases $(BUILD)/cases
	@echo "cases-check: committed cases equal the model's"

# Write the IR analysis feed points from the final database
power-sources: $(FLOW_BUILD)/6_final.odb
	$(OPENROAD) -db $(FLOW_BUILD)/6_final.odb scripts/power_sources.tcl

# Run the project's own checks on a routed block
# These cover the targets that the sign-off command does not measure. Every script runs, and the target fails
# after the last one if any of them failed.
# $(1) final database, $(2) log name prefix, $(3) RTL folder, $(4) feed point file to write
define own_checks
	@failed=""; \
	run() { local name=$$1; shift; echo "signoff-scripts: running $$name"; \
	        if "$$@" > $(2)_$$name.log 2>&1; then :; else failed="$$failed $$name"; fi; \
	        grep -v "^\[\|^ \|^$$" $(2)_$$name.log | tail -12; }; \
	run clock_skew $(OPENROAD) -db $(1) scripts/clock_skew.tcl; \
	run clock_trunks $(OPENROAD) -db $(1) scripts/clock_trunks.tcl; \
	run clock_tree_typical env CLOCK_TREE_CORNER=typical $(OPENROAD) -db $(1) scripts/clock_tree.tcl; \
	run clock_tree_slow env CLOCK_TREE_CORNER=slow $(OPENROAD) -db $(1) scripts/clock_tree.tcl; \
	run gate_timing_fast env GATE_TIMING_CORNER=fast $(OPENROAD) -db $(1) scripts/gate_timing.tcl; \
	run gate_timing_slow env GATE_TIMING_CORNER=slow $(OPENROAD) -db $(1) scripts/gate_timing.tcl; \
	run floorplan $(OPENROAD) -db $(1) scripts/check_floorplan.tcl; \
	run scan_shift bash scripts/scan_shift/run.sh $(1); \
	run xcheck bash scripts/xcheck/run.sh $(3); \
	run power_sources env POWER_SOURCES=$(4) $(OPENROAD) -db $(1) scripts/power_sources.tcl; \
	if ! diff -q signoff/mlt_tracker.power.toml $(4); then failed="$$failed power_sources_committed"; fi; \
	if [ -n "$$failed" ]; then echo "signoff-scripts: FAIL$$failed"; exit 1; fi; \
	echo "signoff-scripts: all passed"
endef

FINAL_DB := $(FLOW_BUILD)/6_final.odb
signoff-scripts: $(FLOW_BUILD)/6_final.gds cts
	$(call own_checks,$(FINAL_DB),$(FLOW_BUILD)/logs/final,rtl,$(FLOW_BUILD)/power_sources.toml)

# Rebuild the block to GDS and sign it off
# The sign-off command runs beside the scripts, and runs even when a script fails, so that every miss is seen in
# one pass.
signoff: $(FLOW_BUILD)/6_final.gds views
	@status=0; \
	signoff run $(CONFIG) -j $(THREADS) $(if $(RECORD),--record) > $(BUILD)/signoff_release.log 2>&1 & release=$$!; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	wait $$release || status=1; cat $(BUILD)/signoff_release.log; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
