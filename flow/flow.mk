# Tracker flow rules

FLOW_BUILD := $(BUILD)/flow
GRADE_BUILD := $(BUILD)/grade
FLOW_BLOCK := flow/mlt_tracker
OPENROAD := openroad -no_init -no_splash -exit
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export FLOW_BUILD GRADE_BUILD THREADS

FLOW_COMMON := $(FLOW_BLOCK)/setup.tcl $(wildcard flow/lib/*.tcl) $(wildcard constraints/*.sdc)
GRADE_KIT := $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_*_1p[023]*V_*.lib) \
             $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x*_c2_bm_bist_*.lib) \
             $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.PHONY: grade synth floorplan place cts grt drt eco trunks finish gds views picture flow-reports flow-ci FORCE
FORCE:

# Content stamps
# A stage's stamp holds a hash of its own inputs and of the stamp before it. The file is rewritten only when that
# hash changes, so a stage reruns when the content of anything upstream changes, never because of a date.
# $(1) stamp name, $(2) input files, $(3) upstream target, $(4) upstream stamp
define content_stamp
$(1): FORCE | $(3)
	@mkdir -p $$(@D)
	@{ sha256sum $(2) /dev/null; $(if $(4),cat $(4);) } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: inputs of $$(notdir $$(basename $$@)) changed"; fi
endef

# Run one stage, timed and logged
# $(1) stage name, $(2) command
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "flow: running $(1)"
	@start=$$(date +%s); $(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/$(1).log; echo "flow: $(1) failed, see $(FLOW_BUILD)/logs/$(1).log"; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start ))" >> $(FLOW_BUILD)/logs/times.txt; \
	  echo "flow: $(1) took $$(( $$(date +%s) - start )) s"
endef

# Grade
$(eval $(call content_stamp,$(GRADE_BUILD)/grade.stamp,flow/grade/make_grade.tcl $(GRADE_KIT)))
$(GRADE_BUILD)/mlt_tracker_grade.tcl: $(GRADE_BUILD)/grade.stamp
	tclsh flow/grade/make_grade.tcl $(GRADE_BUILD)
grade: $(GRADE_BUILD)/mlt_tracker_grade.tcl

# Synthesis
$(eval $(call content_stamp,$(FLOW_BUILD)/1_synth.stamp,design.json $(RTL_FILES) $(FLOW_BLOCK)/synth.tcl $(FLOW_BLOCK)/setup.tcl flow/lib/views.tcl))
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.stamp
	@rm -f $@
	$(call run_stage,1_synth,env RTL_FILES="$(RTL_FILES)" yosys -c $(FLOW_BLOCK)/synth.tcl)
synth: $(FLOW_BUILD)/1_synth.v

# OpenROAD stages: output, script, upstream output, extra inputs
define openroad_stage
$(eval $(call content_stamp,$(FLOW_BUILD)/$(1).stamp,$(FLOW_BLOCK)/$(2) $(FLOW_COMMON) $(4),$(FLOW_BUILD)/$(3) $(GRADE_BUILD)/mlt_tracker_grade.tcl,$(FLOW_BUILD)/$(basename $(3)).stamp $(GRADE_BUILD)/grade.stamp))
$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).stamp
	@rm -f $$@
	$$(call run_stage,$(1),$(OPENROAD) $(FLOW_BLOCK)/$(2))
endef

$(eval $(call openroad_stage,2_1_floorplan,floorplan.tcl,1_synth.v,$(FLOW_BLOCK)/macro_place.tcl $(FLOW_BLOCK)/pin_order.txt))
$(eval $(call openroad_stage,2_2_scan,scan_swap.tcl,2_1_floorplan.odb))
$(eval $(call openroad_stage,2_3_pdn,pdn.tcl,2_2_scan.odb))
$(eval $(call openroad_stage,3_1_global_place,global_place.tcl,2_3_pdn.odb))
$(eval $(call openroad_stage,3_2_scan_stitch,scan_stitch.tcl,3_1_global_place.odb,$(FLOW_BLOCK)/spares.tcl))
$(eval $(call openroad_stage,3_3_repair,repair.tcl,3_2_scan_stitch.odb,$(FLOW_BLOCK)/memory.tcl))
$(eval $(call openroad_stage,3_4_place,detail_place.tcl,3_3_repair.odb,$(FLOW_BLOCK)/memory.tcl))
$(eval $(call openroad_stage,4_1_tree,clock.tcl,3_4_place.odb,$(FLOW_BLOCK)/memory.tcl))
$(eval $(call openroad_stage,4_2_size,clock_size.tcl,4_1_tree.odb,$(FLOW_BLOCK)/memory.tcl))
$(eval $(call openroad_stage,4_cts,clock_repair.tcl,4_2_size.odb,$(FLOW_BLOCK)/memory.tcl))
$(eval $(call openroad_stage,5_1_grt,global_route.tcl,4_cts.odb))
$(eval $(call openroad_stage,5_2_drt,detail_route.tcl,5_1_grt.odb))
# Routed ECO, in two rounds of one process each
$(eval $(call content_stamp,$(FLOW_BUILD)/5_3_eco.stamp,$(FLOW_BLOCK)/eco.tcl $(FLOW_BLOCK)/extract.tcl $(FLOW_BLOCK)/resize.tcl $(FLOW_COMMON),$(FLOW_BUILD)/5_2_drt.odb $(GRADE_BUILD)/mlt_tracker_grade.tcl,$(FLOW_BUILD)/5_2_drt.stamp $(GRADE_BUILD)/grade.stamp))
$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_3_eco.stamp
	@rm -f $@
	$(call run_stage,5_3_eco_round1,env ECO_ROUND=1 ECO_ROUNDS=2 $(OPENROAD) $(FLOW_BLOCK)/eco.tcl)
	$(call run_stage,5_3_eco_round2,env ECO_ROUND=2 ECO_ROUNDS=2 $(OPENROAD) $(FLOW_BLOCK)/eco.tcl)
# Trunks that break the trunk rule, routed again alone
$(eval $(call openroad_stage,5_4_trunks,trunk_repair.tcl,5_3_eco.odb,$(FLOW_BLOCK)/trunks.tcl $(FLOW_BLOCK)/routed.tcl $(FLOW_BLOCK)/resize.tcl $(FLOW_BLOCK)/extract.tcl))
$(eval $(call openroad_stage,6_final,finish.tcl,5_4_trunks.odb,$(FLOW_BLOCK)/notch.tcl $(FLOW_BLOCK)/notch_fill.py))

# GDS
$(eval $(call content_stamp,$(FLOW_BUILD)/6_gds.stamp,$(FLOW_BLOCK)/stream.sh,$(FLOW_BUILD)/6_final.odb,$(FLOW_BUILD)/6_final.stamp))
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_gds.stamp
	@rm -f $@
	$(call run_stage,6_gds,bash $(FLOW_BLOCK)/stream.sh)
floorplan: $(FLOW_BUILD)/2_1_floorplan.odb

# Stage timing in both modes at both corners
# $(1) stage
define stage_report
$(eval $(call content_stamp,$(FLOW_BUILD)/$(1)_report.stamp,$(FLOW_BLOCK)/report_timing.tcl $(FLOW_COMMON),$(FLOW_BUILD)/$(1).odb,$(FLOW_BUILD)/$(1).stamp))
$(FLOW_BUILD)/reports/$(1)_func_slow.txt: $(FLOW_BUILD)/$(1)_report.stamp
	@rm -f $$@
	$$(call run_stage,report_$(1)_shift_fast,env REPORT_STAGE=$(1) REPORT_MODE=shift REPORT_CORNER=fast $(OPENROAD) $(FLOW_BLOCK)/report_timing.tcl)
	$$(call run_stage,report_$(1)_shift_slow,env REPORT_STAGE=$(1) REPORT_MODE=shift REPORT_CORNER=slow $(OPENROAD) $(FLOW_BLOCK)/report_timing.tcl)
	$$(call run_stage,report_$(1)_func_fast,env REPORT_STAGE=$(1) REPORT_MODE=func REPORT_CORNER=fast $(OPENROAD) $(FLOW_BLOCK)/report_timing.tcl)
	$$(call run_stage,report_$(1)_func_slow,env REPORT_STAGE=$(1) REPORT_MODE=func REPORT_CORNER=slow $(OPENROAD) $(FLOW_BLOCK)/report_timing.tcl)
	@grep -h "^report:\|^max\|^min" $(FLOW_BUILD)/logs/report_$(1)_*.log
endef
$(eval $(call stage_report,3_4_place))
$(eval $(call stage_report,4_cts))
$(eval $(call stage_report,5_1_grt))

# Placement
place: $(FLOW_BUILD)/reports/3_4_place_func_slow.txt

# Clock tree, with skew and insertion against the targets and each level's transitions against its sizing targets
# CLOCK_ACTIVITY may name a sign-off run's activity file, which gives the tree's power estimate the clock gates'
# activity in the workload.
cts: $(FLOW_BUILD)/reports/4_cts_func_slow.txt
	$(call run_stage,clock_skew,$(OPENROAD) -db $(FLOW_BUILD)/4_cts.odb scripts/clock_skew.tcl)
	@grep -h "^clock skew:" $(FLOW_BUILD)/logs/clock_skew.log
	$(call run_stage,clock_tree_typical,env CLOCK_TREE_CORNER=typical $(OPENROAD) -db $(FLOW_BUILD)/4_cts.odb scripts/clock_tree.tcl)
	$(call run_stage,clock_tree_slow,env CLOCK_TREE_CORNER=slow $(OPENROAD) -db $(FLOW_BUILD)/4_cts.odb scripts/clock_tree.tcl)
	@grep -h "^clock tree: \(cells\|power\|worst\|PASS\)" $(FLOW_BUILD)/logs/clock_tree_*.log

# Global route, with the clock trunks held to the grade's rule
grt: $(FLOW_BUILD)/reports/5_1_grt_func_slow.txt
	$(call run_stage,clock_trunks,$(OPENROAD) -db $(FLOW_BUILD)/5_1_grt.odb scripts/clock_trunks.tcl)
	@grep -h "^clock trunks: \(PASS\|FAIL\|note\|reading\)" $(FLOW_BUILD)/logs/clock_trunks.log

# Detailed route
drt: $(FLOW_BUILD)/5_2_drt.odb

# Slew and hold repair on the extracted routed design
eco: $(FLOW_BUILD)/5_3_eco.odb

# Clock trunk repair
trunks: $(FLOW_BUILD)/5_4_trunks.odb

# Fill, final database and GDS
finish: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds

# Hand-off views: GDS, LEF, Liberty, netlists, SPEF and SDC by mode at both corners, then read back
# $(1) flow build folder, $(2) view folder, $(3) stamp of the final layout, $(4) log name prefix
VIEW_BUILD := $(BUILD)/views
VIEW_SCRIPT := $(FLOW_BLOCK)/views.tcl
STA := sta -no_init -no_splash -exit -threads $(THREADS)
export VIEW_BUILD
define view_rules
$(eval $(call content_stamp,$(2)/views.stamp,$(VIEW_SCRIPT) $(FLOW_COMMON) $(wildcard tests/cases/views/*),$(1)/6_final.gds,$(3)))
$(2)/views.done: $(2)/views.stamp
	@rm -f $$@
	$$(call run_stage,$(4)views_abstract,env FLOW_BUILD=$(1) VIEW_BUILD=$(2) VIEW_STEP=abstract $(OPENROAD) $(VIEW_SCRIPT))
	$$(call run_stage,$(4)views_slow,env FLOW_BUILD=$(1) VIEW_BUILD=$(2) VIEW_STEP=corner VIEW_CORNER=slow $(OPENROAD) $(VIEW_SCRIPT))
	$$(call run_stage,$(4)views_func_slow,env FLOW_BUILD=$(1) VIEW_BUILD=$(2) VIEW_STEP=constraints VIEW_CORNER=slow VIEW_MODE=func $(OPENROAD) $(VIEW_SCRIPT))
	$$(call run_stage,$(4)views_shift_slow,env FLOW_BUILD=$(1) VIEW_BUILD=$(2) VIEW_STEP=constraints VIEW_CORNER=slow VIEW_MODE=shift $(OPENROAD) $(VIEW_SCRIPT))
	$$(call run_stage,$(4)views_liberty_slow,env FLOW_BUILD=$(1) VIEW_BUILD=$(2) VIEW_STEP=liberty VIEW_CORNER=slow $(OPENROAD) $(VIEW_SCRIPT))
	$$(call run_stage,$(4)views_fast,env FLOW_BUILD=$(1) VIEW_BUILD=$(2) VIEW_STEP=corner VIEW_CORNER=fast $(OPENROAD) $(VIEW_SCRIPT))
	$$(call run_stage,$(4)views_func_fast,env FLOW_BUILD=$(1) VIEW_BUILD=$(2) VIEW_STEP=constraints VIEW_CORNER=fast VIEW_MODE=func $(OPENROAD) $(VIEW_SCRIPT))
	$$(call run_stage,$(4)views_shift_fast,env FLOW_BUILD=$(1) VIEW_BUILD=$(2) VIEW_STEP=constraints VIEW_CORNER=fast VIEW_MODE=shift $(OPENROAD) $(VIEW_SCRIPT))
	$$(call run_stage,$(4)views_liberty_fast,env FLOW_BUILD=$(1) VIEW_BUILD=$(2) VIEW_STEP=liberty VIEW_CORNER=fast $(OPENROAD) $(VIEW_SCRIPT))
	cp $(1)/6_final.gds $(2)/mlt_tracker.gds
	cmp $(1)/6_final.gds $(2)/mlt_tracker.gds
	$$(call run_stage,$(4)views_read_func_slow,env FLOW_BUILD=$(1) VIEW_BUILD=$(2) VIEW_STEP=netlist VIEW_CORNER=slow VIEW_MODE=func $(STA) $(VIEW_SCRIPT))
	$$(call run_stage,$(4)views_read_shift_slow,env FLOW_BUILD=$(1) VIEW_BUILD=$(2) VIEW_STEP=netlist VIEW_CORNER=slow VIEW_MODE=shift $(STA) $(VIEW_SCRIPT))
	$$(call run_stage,$(4)views_read_func_fast,env FLOW_BUILD=$(1) VIEW_BUILD=$(2) VIEW_STEP=netlist VIEW_CORNER=fast VIEW_MODE=func $(STA) $(VIEW_SCRIPT))
	$$(call run_stage,$(4)views_read_shift_fast,env FLOW_BUILD=$(1) VIEW_BUILD=$(2) VIEW_STEP=netlist VIEW_CORNER=fast VIEW_MODE=shift $(STA) $(VIEW_SCRIPT))
	$$(call run_stage,$(4)views_model_slow,env FLOW_BUILD=$(1) VIEW_BUILD=$(2) VIEW_STEP=model VIEW_CORNER=slow $(STA) $(VIEW_SCRIPT))
	$$(call run_stage,$(4)views_model_fast,env FLOW_BUILD=$(1) VIEW_BUILD=$(2) VIEW_STEP=model VIEW_CORNER=fast $(STA) $(VIEW_SCRIPT))
	$$(call run_stage,$(4)views_wrapper,env FLOW_BUILD=$(1) VIEW_BUILD=$(2) VIEW_STEP=wrapper $(OPENROAD) $(VIEW_SCRIPT))
	@touch $$@

# Spare cell map, from the same final database
$(eval $(call content_stamp,$(2)/spares.stamp,$(FLOW_BLOCK)/spare_map.tcl $(FLOW_BLOCK)/setup.tcl,$(1)/6_final.odb,$(3)))
$(2)/mlt_tracker_spares.tsv: $(2)/spares.stamp
	@rm -f $$@
	$$(call run_stage,$(4)views_spares,env SPARE_DATABASE=$(1)/6_final.odb VIEW_BUILD=$(2) $(OPENROAD) $(FLOW_BLOCK)/spare_map.tcl)
endef
$(eval $(call view_rules,$(FLOW_BUILD),$(VIEW_BUILD),$(FLOW_BUILD)/6_gds.stamp,))
views: $(VIEW_BUILD)/views.done $(VIEW_BUILD)/mlt_tracker_spares.tsv

# Picture of the placed design
picture: $(FLOW_BUILD)/3_4_place.odb
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(FLOW_BUILD)/3_4_place.odb $(FLOW_BUILD)/reports/placed.png

# Landing checks through global placement
# The checks fail on an unconstrained endpoint, an SDC name that matches nothing, a misplaced or overlapping
# macro and an unconnected supply pin, then hand the placed database to the early sign-off and the floorplan check.
CI_DATABASE := $(FLOW_BUILD)/3_2_scan_stitch.odb
CI_LOGS := $(patsubst %,$(FLOW_BUILD)/logs/%.log,2_1_floorplan 2_2_scan 2_3_pdn 3_1_global_place 3_2_scan_stitch check_stage)
flow-ci: $(CI_DATABASE)
	$(call run_stage,check_stage,env CHECK_DATABASE=$(CI_DATABASE) $(OPENROAD) $(FLOW_BLOCK)/check_stage.tcl)
	@grep -h "^check:" $(FLOW_BUILD)/logs/check_stage.log
	@if grep -E "WARNING STA-[0-9]+\].*(not found|no valid objects)" $(CI_LOGS); then echo "flow-ci: an SDC line matches nothing"; exit 1; fi
	signoff run $(CONFIG) --early $(CI_DATABASE)
	openroad -no_init -no_splash -exit -db $(CI_DATABASE) scripts/check_floorplan.tcl
	@echo "flow-ci: passed"
