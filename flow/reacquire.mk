# Tracker revision 2 rules
# Revision 2 adds the reacquire bit of LINE_ENABLE and reads ID 0x4D4C5402. It is a patch to a copy of release
# 1.4's sources and a metal change on release 1.4's final database, so nothing here feeds release 1.4's stages.

ECO_BUILD := $(BUILD)/reacquire
ECO_CONFIG := signoff/mlt_tracker.reacquire.toml
ECO_VIEW_BUILD := $(ECO_BUILD)/views
ECO_SOURCES := eco/reacquire/revision2.patch eco/reacquire/prepare.sh design.json $(RTL_FILES) \
               $(wildcard model/*.py model/mlt_model/*.py tb/* tests/cases/*.hex)

.PHONY: reacquire-source reacquire-check reacquire-synth reacquire-registers reacquire reacquire-views reacquire-scripts \
        reacquire-port-trace

# Source copy
# Release 1.4's RTL, model, bench and cases with the patch applied, and every case written again by the patched
# model, so a patch that no longer applies or a model that no longer runs stops here.
$(eval $(call content_stamp,$(ECO_BUILD)/source.stamp,$(ECO_SOURCES)))
$(ECO_BUILD)/design.json: $(ECO_BUILD)/source.stamp
	@rm -f $@
	bash eco/reacquire/prepare.sh $(ECO_BUILD)
reacquire-source: $(ECO_BUILD)/design.json

# Bench, coverage and mutants of the patched RTL, and its four-state check
reacquire-check: $(ECO_BUILD)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(ECO_BUILD)/check -j $(THREADS)
	BUILD=$(ECO_BUILD)/xcheck bash scripts/xcheck/run.sh $(ECO_BUILD)/src/rtl

# Functional netlist: the patched RTL through release 1.4's synthesis script
$(eval $(call content_stamp,$(ECO_BUILD)/1_synth.stamp,$(FLOW_BLOCK)/synth.tcl $(FLOW_BLOCK)/setup.tcl flow/lib/views.tcl,$(ECO_BUILD)/design.json,$(ECO_BUILD)/source.stamp))
$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.stamp
	@rm -f $@
	$(call run_stage,reacquire_1_synth,env FLOW_BUILD=$(ECO_BUILD) RTL_FILES="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_BUILD)/design.json"))["files"]))')" yosys -c $(FLOW_BLOCK)/synth.tcl)
reacquire-synth: $(ECO_BUILD)/1_synth.v

# List the registers that the patch adds, removes or renames
reacquire-registers: $(FLOW_BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v
	$(PYTHON) scripts/register_diff.py $(FLOW_BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v | tee $(ECO_BUILD)/register_diff.txt

# Metal change on release 1.4's final database, which stays in its own folder beside it
$(eval $(call content_stamp,$(ECO_BUILD)/eco.stamp,$(FLOW_BLOCK)/eco_reacquire.sh $(FLOW_BLOCK)/eco_reacquire.tcl $(FLOW_BLOCK)/eco_route.tcl $(FLOW_BLOCK)/stream.sh scripts/base_digest.tcl eco/reacquire/release-1.4.digest $(FLOW_COMMON),$(FLOW_BUILD)/6_final.odb,$(FLOW_BUILD)/6_final.stamp))
$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/eco.stamp
	@rm -f $@ $(ECO_BUILD)/6_final.odb
	$(call run_stage,reacquire_eco,bash $(FLOW_BLOCK)/eco_reacquire.sh $(FLOW_BUILD)/6_final.odb $(ECO_BUILD))
	@grep -h "^eco: \(the\|[0-9]\|wrote\)" $(FLOW_BUILD)/logs/reacquire_eco.log
reacquire: $(ECO_BUILD)/6_final.gds

# Hand-off views of revision 2, whose LEF must hold release 1.4's pins and obstructions
# The revision's database is read from DEF, which lists the pins in another order, so the views are compared pin
# by pin rather than byte by byte.
$(eval $(call view_rules,$(ECO_BUILD),$(ECO_VIEW_BUILD),$(ECO_BUILD)/eco.stamp,reacquire_))
reacquire-views: $(ECO_VIEW_BUILD)/views.done $(ECO_VIEW_BUILD)/mlt_tracker_spares.tsv $(VIEW_BUILD)/views.done
	$(PYTHON) scripts/lef_compare.py $(VIEW_BUILD)/mlt_tracker.lef $(ECO_VIEW_BUILD)/mlt_tracker.lef

# Compare revision 2's ports with release 1.4's in release 1.4's bench runs, cycle by cycle
# Only ID reads and LINE_ENABLE responses that gain bit 8 may differ, each as the patched model gives it. This needs
# the repository's history, so CI does not run it.
reacquire-port-trace: $(ECO_BUILD)/design.json
	BUILD=$(ECO_BUILD)/port_trace THREADS=$(THREADS) bash scripts/port_trace/run.sh --revision $(ECO_BUILD) 3f77b8a
