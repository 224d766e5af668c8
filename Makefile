SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# speed grade: empty for the 1.0 GHz grade, 1g2 for the 1.2 GHz grade (make GRADE=1g2 ...)
# derivative: compact for the compact derivative of the 1.0 GHz grade (make DERIVATIVE=compact ...), laid out
# from release 1.4's RTL in an outline of its own, with no metal-only change
# Each grade and derivative has its configuration, its sign-off configuration and build folders of its own.
GRADE ?=
DERIVATIVE ?=
$(if $(and $(GRADE),$(DERIVATIVE)),$(error give GRADE or DERIVATIVE, not both))
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))$(if $(DERIVATIVE),_$(DERIVATIVE))
DESIGN_CONFIG := $(abspath flow/config$(GRADE_SUFFIX).mk)
SIGNOFF_CONFIG := signoff/dunoon_mpp$(GRADE_SUFFIX).toml
$(if $(wildcard $(DESIGN_CONFIG)),,$(error GRADE=$(GRADE) DERIVATIVE=$(DERIVATIVE): no configuration flow/config$(GRADE_SUFFIX).mk))
$(if $(wildcard $(SIGNOFF_CONFIG)),,$(error GRADE=$(GRADE) DERIVATIVE=$(DERIVATIVE): no sign-off configuration $(SIGNOFF_CONFIG)))
VARIABLES_BEFORE_CONFIG := $(.VARIABLES)
include $(DESIGN_CONFIG)
CONFIG_VARIABLES := $(filter-out $(VARIABLES_BEFORE_CONFIG) VARIABLES_BEFORE_CONFIG,$(.VARIABLES))

# The layout flow reads the configuration afresh, so none of it is passed down from here.
unexport $(CONFIG_VARIABLES)

# the functional constraints, which a level with pins of its own reads through a file that adds their budgets,
# and those of synthesis, which such a level may tighten
FUNC_SDC ?= constraints/func.sdc
FUNC_SDC_FILES = constraints/func.sdc $(filter-out constraints/func.sdc,$(FUNC_SDC))
SYNTH_SDC_FILE ?= $(FUNC_SDC)

VARIANT = $(or $(FLOW_VARIANT),base)
RESULTS_DIR = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(VARIANT)
LOG_DIR = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(VARIANT)
REPORTS_DIR = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(VARIANT)
OBJECTS_DIR = $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NAME)/$(VARIANT)
SYNTH_DIR = $(WORK_HOME)/synth
FLOORPLAN_DIR = $(WORK_HOME)/floorplan
EQUIV_DIR = $(WORK_HOME)/equivalence
SUMS = $(WORK_HOME)/sums
FLOW_VARS = $(OBJECTS_DIR)/vars.sh

# release 1.4: the mode header in the bit limit, a metal-only change on the grade's release 1.3 layout
# The patched RTL, its synthesis and its proof have folders of their own, and the base's inputs stay as they are.
MODE_HEADER_DIR = build/mode_header
MODE_HEADER_SOURCE = $(MODE_HEADER_DIR)/source
MODE_HEADER_FUNCTION_PATCH = eco/mode_header_function.patch
MODE_HEADER_RTL = $(addprefix $(MODE_HEADER_SOURCE)/,$(RTL_FILES))
MODE_HEADER_SYNTH_DIR = $(MODE_HEADER_DIR)/synth$(GRADE_SUFFIX)
MODE_HEADER_EQUIV_DIR = $(MODE_HEADER_DIR)/equivalence$(GRADE_SUFFIX)
MODE_HEADER_NAME = mode_header$(GRADE_SUFFIX)
MODE_HEADER_PATCH = eco/$(MODE_HEADER_NAME).patch
MODE_HEADER_HOME = $(abspath build/eco_$(MODE_HEADER_NAME))
MODE_HEADER_RESULTS = $(MODE_HEADER_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(MODE_HEADER_NAME)

RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])' 2>/dev/null)
RTL_INCLUDE := $(shell python3 -c 'import json; print(*(json.load(open("design.json")).get("inc") or []))' 2>/dev/null)
RTL_DEFINES := $(shell python3 -c 'import json; d = json.load(open("design.json")).get("defines") or []; \
  print(*(d if isinstance(d, list) else [f"{k}={v}" for k, v in d.items()]))' 2>/dev/null)

# A derivative is built from release 1.4's RTL, the patched copy that make mode-header-source writes, so its
# synthesis, proof and RTL checks read that copy. The copy is made again when the RTL or the patch changes.
RELEASE_RTL_FILES := $(RTL_FILES)
ifneq ($(DERIVATIVE),)
RTL_FILES := $(addprefix $(MODE_HEADER_SOURCE)/,$(RELEASE_RTL_FILES))
endif
# The wide-word derivative reads its own row memory in place of the copy's.
ifeq ($(DERIVATIVE),wide)
RTL_FILES := $(patsubst $(MODE_HEADER_SOURCE)/rtl/mpp_row_memory.sv,rtl_wide/mpp_row_memory.sv,$(RTL_FILES))
endif
# The wide-word derivative with the memory test reads its sources, the test logic patched in, from a folder
# of its own.
ifeq ($(DERIVATIVE),wide_mbist)
RTL_FILES := $(addprefix build/wide_mbist/source/,$(RELEASE_RTL_FILES) rtl/mpp_mbist.sv)
endif

# content stamps
# A stamp changes only when the text of its file does, so a rewritten but equal file starts nothing.
content = $(foreach file,$(1),$(SUMS)/$(patsubst /%,root/%,$(file)).sum)

define update_stamp
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SUMS)/root/%.sum: /%
	@mkdir -p $(@D)
	@sha1sum $< > $@.new
	$(update_stamp)

$(SUMS)/%.sum: %
	@mkdir -p $(@D)
	@sha1sum $< > $@.new
	$(update_stamp)

# settings by stage
# A setting that is listed for no stage counts for all of them.
FLOORPLAN_MK_VARIABLES := $(shell sed -nE 's/^\s*(export\s+)?([A-Za-z_0-9]+)\s*[:?+]?=.*/\2/p' \
  $(FLOORPLAN_DIR)/floorplan.mk 2>/dev/null)
FLOORPLAN_VARIABLES = $(filter-out $(FLOORPLAN_MK_VARIABLES),IO_CONSTRAINTS POST_FLOORPLAN_TCL PDN_TCL \
  MAX_ROUTING_LAYER TNS_END_PERCENT $(filter CORE_% DIE_% MACRO_% TAPCELL_% TAP_% PLACE_SITE FLOORPLAN_% PDN_% \
  HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN,$(CONFIG_VARIABLES)))
PLACE_VARIABLES = $(filter %_GLOBAL_PLACE_TCL %_GLOBAL_PLACE_SKIP_IO_TCL %_IO_PLACEMENT_TCL %_RESIZE_TCL \
  %_DETAIL_PLACE_TCL PLACE_DENSITY% IO_PLACER_% PLACE_PINS_ARGS GPL_% CELL_PAD_% DETAIL_PLACEMENT_% DPO_% \
  ENABLE_DPO GLOBAL_PLACEMENT_ARGS EARLY_SIZING_CAP_RATIO PIN_LIST SPARE_PLAN_FILE,$(CONFIG_VARIABLES))
CTS_VARIABLES = $(filter %_CTS_TCL CTS_% SKIP_CTS_REPAIR_TIMING LAYOUT_SDC,$(CONFIG_VARIABLES)) CTS_ARGS CTS_SKEW_BOUND_PS
GRT_VARIABLES = $(filter %_GLOBAL_ROUTE_TCL GLOBAL_ROUTE_ARGS ROUTING_LAYER_ADJUSTMENT FASTROUTE_TCL \
  SKIP_INCREMENTAL_REPAIR SKIP_ANTENNA_% MAX_REPAIR_ANTENNAS_ITER_GRT,$(CONFIG_VARIABLES)) HOLD_REPAIR_MISSED_ONLY
DRT_VARIABLES = $(filter %_DETAIL_ROUTE_TCL DETAILED_ROUTE_% MAX_REPAIR_ANTENNAS_ITER_DRT OR_SEED OR_K,$(CONFIG_VARIABLES))
ECO_VARIABLES = $(filter ECO_%,$(CONFIG_VARIABLES)) HOLD_REPAIR_MISSED_ONLY
FINISH_VARIABLES = $(filter FILL_CELLS %_FILLCELL_TCL %_DENSITY_FILL_TCL USE_FILL %_FINAL_REPORT_TCL \
  PWR_NETS_VOLTAGES GND_NETS_VOLTAGES GDS_%,$(CONFIG_VARIABLES))
LATE_VARIABLES = $(CTS_VARIABLES) $(GRT_VARIABLES) $(DRT_VARIABLES) $(ECO_VARIABLES) $(FINISH_VARIABLES)
SYNTH_VARIABLES = $(filter-out $(FLOORPLAN_MK_VARIABLES) $(FLOORPLAN_VARIABLES) $(PLACE_VARIABLES) $(LATE_VARIABLES) \
  FLOW_DIR PROJECT_DIR,$(CONFIG_VARIABLES)) SYNTH_EFFORT

define settings_stamp
$(SUMS)/$(1).vars: FORCE
	@mkdir -p $$(@D)
	$$(file >$$@.new,$$(foreach name,$$(sort $(2)),$$(name) = $$(value $$(name))$$(newline)))
	$$(update_stamp)
endef

define newline


endef

$(eval $(call settings_stamp,rtl,RTL_FILES RTL_INCLUDE RTL_DEFINES))
$(eval $(call settings_stamp,outline,FLOORPLAN_OUTLINE SRAM_MASTER $(if $(FLOORPLAN_CHANNEL),FLOORPLAN_CHANNEL)))
$(eval $(call settings_stamp,synth,$(SYNTH_VARIABLES)))
$(eval $(call settings_stamp,floorplan,$(FLOORPLAN_VARIABLES)))
$(eval $(call settings_stamp,place,$(PLACE_VARIABLES)))
$(eval $(call settings_stamp,cts,$(CTS_VARIABLES)))
$(eval $(call settings_stamp,grt,$(GRT_VARIABLES)))
$(eval $(call settings_stamp,drt,$(DRT_VARIABLES)))
$(eval $(call settings_stamp,eco,$(ECO_VARIABLES)))
$(eval $(call settings_stamp,finish,$(FINISH_VARIABLES)))

.PHONY: FORCE
FORCE:

include tools/flow.mk

# the flow's own settings, as its scripts see them
$(FLOW_VARS): $(call content,flow/config.mk $(DESIGN_CONFIG))
	$(ORFS_MAKE) vars

# synthesis
.PHONY: synth
synth: $(RESULTS_DIR)/1_2_yosys.v

# copied only when it differs, so that an equal netlist keeps the layout
$(RESULTS_DIR)/1_2_yosys.v: $(SYNTH_DIR)/netlist.v
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

$(RESULTS_DIR)/1_2_yosys.sdc: $(call content,$(SDC_FILE) $(FUNC_SDC_FILES))
	@mkdir -p $(@D)
	echo "source $(SDC_FILE)" > $@

$(RESULTS_DIR)/1_synth.odb: $(RESULTS_DIR)/1_2_yosys.v $(RESULTS_DIR)/1_2_yosys.sdc $(SUMS)/synth.vars
	$(ORFS_MAKE) do-1_synth

# floorplan
FLOORPLAN_GENERATOR = flow/floorplan.py

$(FLOORPLAN_DIR)/done: $(call content,$(FLOORPLAN_GENERATOR) $(SYNTH_DIR)/netlist.v) $(SUMS)/outline.vars
	@mkdir -p $(@D)
	python3 $(FLOORPLAN_GENERATOR) --netlist $(SYNTH_DIR)/netlist.v --out $(FLOORPLAN_DIR) \
	  $(if $(FLOORPLAN_OUTLINE),--outline $(FLOORPLAN_OUTLINE)) --sram $(SRAM_MASTER) \
	  $(if $(FLOORPLAN_CHANNEL),--channel $(FLOORPLAN_CHANNEL))
	touch $@

$(SUMS)/floorplan.mk.sum $(SUMS)/macros.tcl.sum: $(SUMS)/%.sum: $(FLOORPLAN_DIR)/done
	@mkdir -p $(@D)
	@sha1sum $(FLOORPLAN_DIR)/$* > $@.new
	$(update_stamp)

FLOORPLAN_HOOKS = $(sort $(wildcard flow/pins.tcl flow/scan_swap.tcl $(patsubst $(CURDIR)/%,%,$(IO_CONSTRAINTS))))

$(RESULTS_DIR)/2_1_floorplan.odb: $(RESULTS_DIR)/1_synth.odb $(SUMS)/floorplan.vars $(SUMS)/floorplan.mk.sum \
  $(call content,$(FLOORPLAN_HOOKS))
	$(ORFS_MAKE) do-2_1_floorplan

$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(RESULTS_DIR)/2_1_floorplan.odb $(SUMS)/macros.tcl.sum
	$(ORFS_MAKE) do-2_2_floorplan_macro

$(RESULTS_DIR)/2_3_floorplan_tapcell.odb: $(RESULTS_DIR)/2_2_floorplan_macro.odb
	$(ORFS_MAKE) do-2_3_floorplan_tapcell

$(RESULTS_DIR)/2_4_floorplan_pdn.odb: $(RESULTS_DIR)/2_3_floorplan_tapcell.odb $(call content,$(wildcard flow/pdn.tcl))
	$(ORFS_MAKE) do-2_4_floorplan_pdn

$(RESULTS_DIR)/2_floorplan.odb: $(RESULTS_DIR)/2_4_floorplan_pdn.odb
	$(ORFS_MAKE) do-2_floorplan do-2_floorplan.sdc

.PHONY: floorplan
floorplan: $(RESULTS_DIR)/2_floorplan.odb

# placement
# the spare plan and the pin list of the outline, relative to the project
SPARE_PLAN = $(if $(SPARE_PLAN_FILE),$(patsubst $(CURDIR)/%,%,$(SPARE_PLAN_FILE)),flow/spare_plan.txt)
PIN_LIST_FILE = $(if $(PIN_LIST),$(patsubst $(CURDIR)/%,%,$(PIN_LIST)),flow/pins_release.txt)

$(RESULTS_DIR)/3_1_place_gp_skip_io.odb: $(RESULTS_DIR)/2_floorplan.odb $(SUMS)/place.vars \
  $(call content,flow/first_placement.tcl flow/spares.tcl $(SPARE_PLAN) flow/scan_stitch.tcl)
	$(ORFS_MAKE) do-3_1_place_gp_skip_io

$(RESULTS_DIR)/3_2_place_iop.odb: $(RESULTS_DIR)/3_1_place_gp_skip_io.odb \
  $(call content,flow/pins_keep.tcl $(PIN_LIST_FILE))
	$(ORFS_MAKE) do-3_2_place_iop

$(RESULTS_DIR)/3_3_place_gp.odb: $(RESULTS_DIR)/3_2_place_iop.odb $(call content,flow/port_nets.tcl)
	$(ORFS_MAKE) do-3_3_place_gp

$(RESULTS_DIR)/3_4_place_resized.odb: $(RESULTS_DIR)/3_3_place_gp.odb
	$(ORFS_MAKE) do-3_4_place_resized

$(RESULTS_DIR)/3_5_place_dp.odb: $(RESULTS_DIR)/3_4_place_resized.odb \
  $(call content,flow/clone_broadcast.tcl scripts/broadcast_report.tcl)
	$(ORFS_MAKE) do-3_5_place_dp

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/3_5_place_dp.odb
	$(ORFS_MAKE) do-3_place do-3_place.sdc

.PHONY: place
place: $(RESULTS_DIR)/3_place.odb

# clock tree
CTS_HOOKS = $(wildcard flow/cts_*.tcl) flow/check_trees.tcl flow/scan_stitch.tcl

$(RESULTS_DIR)/4_1_cts.odb: $(RESULTS_DIR)/3_place.odb $(SUMS)/cts.vars \
  $(call content,$(CTS_HOOKS) $(SDC_FILE) $(FUNC_SDC_FILES))
	$(ORFS_MAKE) do-4_1_cts

$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/4_1_cts.odb
	$(ORFS_MAKE) do-4_cts

.PHONY: cts
cts: $(RESULTS_DIR)/4_cts.odb

# routing
GRT_HOOKS = $(wildcard flow/grt_*.tcl) $(GRT_TOOL_HOOKS)
DRT_HOOKS = $(wildcard flow/drt_*.tcl)

$(RESULTS_DIR)/5_1_grt.odb: $(RESULTS_DIR)/4_cts.odb $(SUMS)/grt.vars $(call content,$(GRT_HOOKS))
	$(ORFS_MAKE) do-5_1_grt

# The router's database is kept as 5_2_drt.odb, and the ECO stage writes the 5_2_route.odb that fill reads.
$(RESULTS_DIR)/5_2_drt.odb: $(RESULTS_DIR)/5_1_grt.odb $(SUMS)/drt.vars $(call content,$(DRT_HOOKS))
	$(ORFS_MAKE) do-5_2_route
	mv $(RESULTS_DIR)/5_2_route.odb $@

# post-route ECO
# It repairs only what lies below its margins, and copies the routed database unchanged when nothing does.
ECO_SCRIPTS = flow/eco.tcl $(SDC_FILE) $(FUNC_SDC_FILES)

$(RESULTS_DIR)/5_2_route.odb: $(RESULTS_DIR)/5_2_drt.odb $(SUMS)/eco.vars $(call content,$(ECO_SCRIPTS)) \
  | $(FLOW_VARS)
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	rm -f $@
	. $(FLOW_VARS) && ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" \
	  ECO_HOLD_MEND=$(ECO_HOLD_MEND) \
	  ECO_IN=$< ECO_SDC=$(RESULTS_DIR)/5_1_grt.sdc ECO_OUT=$@.new ECO_REPORT=$(REPORTS_DIR)/5_2_eco.rpt ECO_DRC=$(REPORTS_DIR)/5_2_eco_drc.rpt \
	  ECO_SPEF=$(RESULTS_DIR)/5_2_eco.spef $(LAYOUT_TCL) flow/eco.tcl > $(LOG_DIR)/5_2_eco.log 2>&1 \
	  || { tail -30 $(LOG_DIR)/5_2_eco.log; exit 1; }
	mv $@.new $@
	cat $(REPORTS_DIR)/5_2_eco.rpt

.PHONY: grt drt eco route
grt: $(RESULTS_DIR)/5_1_grt.odb
drt: $(RESULTS_DIR)/5_2_drt.odb
eco route: $(RESULTS_DIR)/5_2_route.odb

# fill and final report
FINISH_HOOKS = $(wildcard flow/finish_*.tcl) flow/check_trees.tcl

$(RESULTS_DIR)/5_route.odb: $(RESULTS_DIR)/5_2_route.odb $(SUMS)/finish.vars
	$(ORFS_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS_DIR)/6_final.def: $(RESULTS_DIR)/5_route.odb $(call content,$(FINISH_HOOKS))
	$(ORFS_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# The write times are cleared, so that the same layout gives the same file.
$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.def $(call content,scripts/gds_clear_times.py)
	$(ORFS_MAKE) do-gds
	python3 scripts/gds_clear_times.py $@

.PHONY: final gds all
final: $(RESULTS_DIR)/6_final.def
gds: $(RESULTS_DIR)/6_final.gds
all: gds

# pictures of the final layout
# OpenROAD draws from the DEF the cells by unit, the signal routing, and the spare groups over the cells
# by unit. The log holds the centroid of each unit, and RUN names the run in the captions.
RUN ?= unrecorded
PICTURES = $(REPORTS_DIR)/final_placement.png $(REPORTS_DIR)/final_routed.png $(REPORTS_DIR)/final_spares.png

$(PICTURES) &: $(RESULTS_DIR)/6_final.def $(call content,flow/pictures.tcl) | $(FLOW_VARS)
	rm -f $(PICTURES)
	. $(FLOW_VARS) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_RUN="$(RUN)" \
	  PICTURE_PLACEMENT=$(word 1,$(PICTURES)) PICTURE_ROUTED=$(word 2,$(PICTURES)) PICTURE_SPARES=$(word 3,$(PICTURES)) \
	  openroad -no_init -no_splash -threads 4 -exit flow/pictures.tcl > $(LOG_DIR)/pictures.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/pictures.log; exit 1; }
	test -s $(word 1,$(PICTURES)) && test -s $(word 2,$(PICTURES)) && test -s $(word 3,$(PICTURES))
	grep '^pictures:' $(LOG_DIR)/pictures.log

.PHONY: picture
picture: $(PICTURES)

# signal pins of a released layout, which later layouts keep (flow/pins_release.txt)
.PHONY: pin-placement
pin-placement:
	@test -n "$(PINS_FROM_DEF)" && test -n "$(PINS_SOURCE)" \
	  || { echo "pin-placement: give PINS_FROM_DEF=<final DEF> and PINS_SOURCE=<release, commit and run>"; exit 1; }
	python3 scripts/pin_placement.py --def $(PINS_FROM_DEF) --source "$(PINS_SOURCE)" -o flow/pins_release.txt

# pin lists derived by rule (scripts/pin_map.py), which must equal their generator's output: the compact
# outline's list, and release 1.0's list again from the release outline
PIN_LISTS_DIR = build/pin_lists
COMMITTED_COMPACT_PINS ?= flow/pins_compact.txt

.PHONY: check-pin-lists
check-pin-lists:
	@mkdir -p $(PIN_LISTS_DIR)
	python3 scripts/pin_map.py --release flow/pins_release.txt --outline compact -o $(PIN_LISTS_DIR)/pins_compact.txt
	python3 scripts/pin_map.py --release flow/pins_release.txt --outline release -o $(PIN_LISTS_DIR)/pins_release.txt
	@cmp -s $(COMMITTED_COMPACT_PINS) $(PIN_LISTS_DIR)/pins_compact.txt \
	  || { diff $(COMMITTED_COMPACT_PINS) $(PIN_LISTS_DIR)/pins_compact.txt | head -5; \
	  echo "check-pin-lists: $(COMMITTED_COMPACT_PINS) differs from its generator's output"; exit 1; }
	@diff -q <(grep -v '^#' flow/pins_release.txt) <(grep -v '^#' $(PIN_LISTS_DIR)/pins_release.txt) > /dev/null \
	  || { echo "check-pin-lists: the rule does not give release 1.0's pins back on the release outline"; exit 1; }
	@echo "check-pin-lists: pass, $(COMMITTED_COMPACT_PINS) as generated, and the rule gives release 1.0's list back"

# the same with one pin of the compact list moved by one track, which must fail
.PHONY: check-pin-lists-fault
check-pin-lists-fault:
	@mkdir -p $(PIN_LISTS_DIR)
	awk '!done && $$1 == "{md_valid}" { $$4 += 48; $$6 += 48; done = 1 } { print }' flow/pins_compact.txt \
	  > $(PIN_LISTS_DIR)/moved_pin.txt
	@! cmp -s flow/pins_compact.txt $(PIN_LISTS_DIR)/moved_pin.txt || { echo "check-pin-lists-fault: no pin moved"; exit 1; }
	@if $(MAKE) --no-print-directory check-pin-lists COMMITTED_COMPACT_PINS=$(PIN_LISTS_DIR)/moved_pin.txt \
	  > $(PIN_LISTS_DIR)/fault.log 2>&1; then echo "check-pin-lists-fault: a moved pin passed"; exit 1; fi
	@grep 'differs from its generator' $(PIN_LISTS_DIR)/fault.log
	@echo "check-pin-lists-fault: the check fails on a moved pin, as it must"

# the ten worst setup paths at SS with the clock arrival at each end, for the run record
$(REPORTS_DIR)/6_worst_paths.rst: $(RESULTS_DIR)/6_final.def scripts/worst_paths.py
	python3 scripts/worst_paths.py $(REPORTS_DIR)/6_paths_setup.rpt > $@ || { rm -f $@; exit 1; }

.PHONY: worst-paths
worst-paths: $(REPORTS_DIR)/6_worst_paths.rst
	@cat $<

# setup at SS after placement, the tree and routing, under the functional constraints, for the attempts table
STAGE_TIMING = $(REPORTS_DIR)/stage_timing
STAGE_TIMING_SPEF_6_final = $(RESULTS_DIR)/6_final.spef
STAGE_TIMING_IDEAL_3_place = 1
STAGE_TIMING_RISKS_6_final = 1

$(STAGE_TIMING)/%.txt: $(RESULTS_DIR)/6_final.def $(call content,flow/report_paths.tcl $(FUNC_SDC_FILES)) | $(FLOW_VARS)
	@mkdir -p $(@D)
	. $(FLOW_VARS) && PATHS_ODB=$(RESULTS_DIR)/$*.odb PATHS_SPEF=$(STAGE_TIMING_SPEF_$*) \
	  PATHS_IDEAL=$(STAGE_TIMING_IDEAL_$*) PATHS_RISKS=$(STAGE_TIMING_RISKS_$*) PATHS_SDC=$(FUNC_SDC) PATHS_SUMMARY=$@.new \
	  PATHS_REPORT=$(@D)/$*_setup.rpt $(LAYOUT_TCL) flow/report_paths.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }
	mv $@.new $@

.PHONY: stage-timing
stage-timing: $(addprefix $(STAGE_TIMING)/,3_place.txt 4_cts.txt 6_final.txt)
	@for stage in 3_place 4_cts 6_final; do echo "$$stage: $$(head -1 $(STAGE_TIMING)/$$stage.txt)"; done
	@grep '^  [a-zA-Z]' $(STAGE_TIMING)/6_final.txt

# SRAM write data toggles on the sustained workload, from the RTL, for the row memory's figures
WRITE_TOGGLES = build/write_toggles$(GRADE_SUFFIX)

.PHONY: write-toggles
write-toggles:
	@mkdir -p $(WRITE_TOGGLES)
	@printf '%s\n' $(RTL_FILES) tests/models/$(SRAM_MASTER).sv tests/models/icg_model.sv tests/bench/dunoon_mpp_tb.sv \
	  tests/power/write_toggles_tb.sv > $(WRITE_TOGGLES)/files.f
	$(call sim_run,$(WRITE_TOGGLES)/files.f,write_toggles_tb,,+test=workload +period_ns=1.0,$(WRITE_TOGGLES)) \
	  > $(WRITE_TOGGLES)/run.log 2>&1 || { tail -5 $(WRITE_TOGGLES)/run.log; exit 1; }
	@grep -x 'BENCH PASS' $(WRITE_TOGGLES)/run.log > /dev/null || { tail -5 $(WRITE_TOGGLES)/run.log; exit 1; }
	@grep '^FIGURE' $(WRITE_TOGGLES)/run.log

# another routed layout, such as the other grade's, timed at SS with this grade's functional constraints:
# make GRADE=1g2 paths-of OTHER_RESULTS=build/flow/results/asap7/dunoon_mpp/base
OTHER_PATHS = $(REPORTS_DIR)/other_paths

.PHONY: paths-of
paths-of: $(call content,flow/report_paths.tcl scripts/worst_paths.py $(FUNC_SDC_FILES)) | $(FLOW_VARS)
	@test -n "$(OTHER_RESULTS)" && test -s $(OTHER_RESULTS)/6_final.odb && test -s $(OTHER_RESULTS)/6_final.spef \
	  || { echo "paths-of: give OTHER_RESULTS=<results folder with 6_final.odb and 6_final.spef>"; exit 1; }
	@mkdir -p $(OTHER_PATHS)
	. $(FLOW_VARS) && PATHS_ODB=$(OTHER_RESULTS)/6_final.odb PATHS_SPEF=$(OTHER_RESULTS)/6_final.spef \
	  PATHS_SDC=$(FUNC_SDC) PATHS_SUMMARY=$(OTHER_PATHS)/summary.txt PATHS_REPORT=$(OTHER_PATHS)/setup.rpt \
	  $(LAYOUT_TCL) flow/report_paths.tcl > $(OTHER_PATHS)/report_paths.log 2>&1 \
	  || { tail -20 $(OTHER_PATHS)/report_paths.log; exit 1; }
	python3 scripts/worst_paths.py $(OTHER_PATHS)/setup.rpt > $(OTHER_PATHS)/worst_paths.rst
	cat $(OTHER_PATHS)/summary.txt $(OTHER_PATHS)/worst_paths.rst

# hand-off views of release 1.4, the mode header change's final layout, or of a derivative's own final layout
ifneq ($(DERIVATIVE),)
VIEW_RESULTS = $(RESULTS_DIR)
VIEW_REPORTS = $(REPORTS_DIR)
VIEW_PATCH =
else
VIEW_RESULTS = $(MODE_HEADER_RESULTS)
VIEW_REPORTS = $(MODE_HEADER_HOME)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(MODE_HEADER_NAME)
VIEW_PATCH = $(MODE_HEADER_PATCH)
endif

# The change's files come from its own target, except in the change's own make, which has their rules.
ifeq ($(PATCH)$(DERIVATIVE),)
$(addprefix $(MODE_HEADER_RESULTS)/6_final.,def odb spef v gds) &: $(RESULTS_DIR)/6_final.gds \
  $(call content,$(MODE_HEADER_PATCH) flow/eco_metal.tcl)
	$(MAKE) --no-print-directory mode-header
endif

VIEWS_DIR = build/views$(GRADE_SUFFIX)
VIEWS_THREADS = 4
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_COPIES = $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME).,gds v)
VIEW_PARASITICS = $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN_NAME)_%.spef)
VIEW_SESSIONS = $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib) \
  $(VIEW_MODES:%=$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc)
VIEW_INPUTS = $(VIEW_RESULTS)/6_final.odb $(VIEW_RESULTS)/6_final.spef $(call content,flow/views.tcl)

# the row memory has a typical view only, which every corner reads
VIEW_LIBRARIES_SS = $$WC_NLDM_LIB_FILES $$ADDITIONAL_LIBS
VIEW_LIBRARIES_TT = $$TC_NLDM_LIB_FILES $$ADDITIONAL_LIBS
VIEW_LIBRARIES_FF = $$BC_NLDM_LIB_FILES $$ADDITIONAL_LIBS

$(RESULTS_DIR)/6_final.spef: $(RESULTS_DIR)/6_final.def

$(VIEW_COPIES): $(VIEWS_DIR)/$(DESIGN_NAME).%: $(VIEW_RESULTS)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# The kit has one RC set, so the parasitics of every corner are a copy of the one extraction.
$(VIEW_PARASITICS): $(VIEW_RESULTS)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

# one session for each corner, because a model written with several corners loaded mixes them
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEW_INPUTS) $(call content,constraints/views.sdc) | $(FLOW_VARS)
	@mkdir -p $(VIEWS_DIR)/logs
	. $(FLOW_VARS) && VIEWS_LIBS="$(VIEW_LIBRARIES_$*)" VIEWS_ODB=$(VIEW_RESULTS)/6_final.odb \
	  VIEWS_SPEF=$(VIEW_RESULTS)/6_final.spef VIEWS_SDC=constraints/views.sdc VIEWS_WRITE=liberty \
	  VIEWS_LIBRARY=$(DESIGN_NAME)_$* VIEWS_OUT=$@ $(call layout_tcl,$(VIEWS_THREADS)) flow/views.tcl > $(VIEWS_DIR)/logs/$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/logs/$*.log; exit 1; }
	@test -s $@

# mode constraints as timed on the final layout, with the port budgets resolved to a register at SS
# The function mode is written from the level's functional constraints, which add the budgets of a level's own pins.
VIEW_SDC_func = $(FUNC_SDC)
VIEW_SDC_shift = constraints/shift.sdc

$(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc: $(call content,$(FUNC_SDC_FILES))

$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc: $(VIEW_INPUTS) $(call content,constraints/%.sdc) | $(FLOW_VARS)
	@mkdir -p $(VIEWS_DIR)/logs
	. $(FLOW_VARS) && VIEWS_LIBS="$$SLOW_LIB_FILES" VIEWS_ODB=$(VIEW_RESULTS)/6_final.odb \
	  VIEWS_SPEF=$(VIEW_RESULTS)/6_final.spef VIEWS_SDC=$(VIEW_SDC_$*) VIEWS_WRITE=sdc \
	  VIEWS_OUT=$@ $(call layout_tcl,$(VIEWS_THREADS)) flow/views.tcl > $(VIEWS_DIR)/logs/$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/logs/$*.log; exit 1; }
	@test -s $@

$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(VIEW_INPUTS) $(call content,constraints/views.sdc scripts/merge_abstract.py) \
  | $(FLOW_VARS)
	@mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/abstract
	. $(FLOW_VARS) && VIEWS_LIBS="$$SLOW_LIB_FILES" VIEWS_ODB=$(VIEW_RESULTS)/6_final.odb \
	  VIEWS_SPEF=$(VIEW_RESULTS)/6_final.spef VIEWS_SDC=constraints/views.sdc VIEWS_WRITE=lef \
	  VIEWS_OUT=$(VIEWS_DIR)/abstract/$(DESIGN_NAME) $(call layout_tcl,$(VIEWS_THREADS)) flow/views.tcl > $(VIEWS_DIR)/logs/lef.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/logs/lef.log; exit 1; }
	python3 scripts/merge_abstract.py --blocked $(VIEWS_DIR)/abstract/$(DESIGN_NAME)_blocked.lef \
	  --shapes $(VIEWS_DIR)/abstract/$(DESIGN_NAME)_shapes.lef --open-layers M8 M9 -o $@

VIEWS = $(VIEW_COPIES) $(VIEW_PARASITICS) $(VIEW_SESSIONS)

# pin groups, supply straps and clock insertion delay, which the check compares with the committed sheet
# The memory test level's sheet lists its test pins too, with the budgets of its function mode.
ifeq ($(DERIVATIVE),wide_mbist)
PIN_SHEET_TEST_SDC = $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc
endif

$(VIEWS_DIR)/pin_sheet.rst: $(VIEW_RESULTS)/6_final.def $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib) \
  $(PIN_SHEET_TEST_SDC) $(call content,scripts/pin_sheet.py scripts/check_views.py)
	python3 scripts/pin_sheet.py --top $(DESIGN_NAME) --def $(VIEW_RESULTS)/6_final.def \
	  --liberty $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib) \
	  $(if $(PIN_SHEET_TEST_SDC),--test-pins $(PIN_SHEET_TEST_SDC)) -o $@

# each grade has its committed sheet
PIN_SHEET = doc/pin_sheet$(GRADE_SUFFIX).rst

# spare cells for metal-only changes, with their tie nets and group centres
VIEW_SPARES = $(VIEWS_DIR)/spares.txt

$(VIEW_SPARES): $(VIEW_RESULTS)/6_final.def \
  $(call content,scripts/spare_list.py scripts/check_spares.py $(SPARE_PLAN) $(VIEW_PATCH)) | $(FLOW_VARS)
	@mkdir -p $(@D)
	. $(FLOW_VARS) && python3 scripts/spare_list.py $(VIEW_RESULTS)/6_final.def --plan $(SPARE_PLAN) \
	  $(if $(VIEW_PATCH),--patch $(VIEW_PATCH)) --lef $$SC_LEF $$ADDITIONAL_LEFS -o $@

# A missing committed sheet runs the check again, so that the comparison fails and says how to start it.
$(VIEWS_DIR)/check.rpt: $(VIEWS) $(VIEWS_DIR)/pin_sheet.rst $(VIEW_SPARES) $(VIEW_RESULTS)/6_final.def \
  $(call content,scripts/check_views.py scripts/check_spares.py $(SPARE_PLAN) $(VIEW_PATCH)) \
  $(if $(wildcard $(PIN_SHEET)),$(call content,$(PIN_SHEET)),FORCE)
	rm -f $(VIEWS_DIR)/MANIFEST
	python3 scripts/check_views.py --top $(DESIGN_NAME) --netlist $(VIEWS_DIR)/$(DESIGN_NAME).v \
	  --def $(VIEW_RESULTS)/6_final.def --gds $(VIEWS_DIR)/$(DESIGN_NAME).gds --lef $(VIEWS_DIR)/$(DESIGN_NAME).lef \
	  --ss $(VIEWS_DIR)/$(DESIGN_NAME)_SS.lib --tt $(VIEWS_DIR)/$(DESIGN_NAME)_TT.lib \
	  --ff $(VIEWS_DIR)/$(DESIGN_NAME)_FF.lib \
	  --spef $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef) \
	  --sdc $(foreach mode,$(VIEW_MODES),$(mode)=$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc) \
	  --blocked M1 M2 M3 M4 M5 M6 M7 --open M8 M9 --spares $(VIEW_SPARES) --spare-plan $(SPARE_PLAN) \
	  $(if $(VIEW_PATCH),--spare-patch $(VIEW_PATCH)) > $@ \
	  || { cat $@; exit 1; }
	diff -u $(PIN_SHEET) $(VIEWS_DIR)/pin_sheet.rst >> $@ || { cat $@; \
	  echo "views: $(PIN_SHEET) $(if $(wildcard $(PIN_SHEET)),is out of date. Copy $(VIEWS_DIR)/pin_sheet.rst over it if the change is intended.,is missing. Copy $(VIEWS_DIR)/pin_sheet.rst to it.)"; \
	  exit 1; }
	echo "pin sheet: $(PIN_SHEET) is the sheet of this layout" >> $@
	cat $@

# scan DEF, its check report, and the test protocol and patterns in STIL (rules in scripts/scan_views.mk)
SCAN_VIEWS = $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.scandef .stil _patterns.stil) $(VIEWS_DIR)/scan_check.rpt

# manifest, written last and on every run, because the commit and the run label change apart from the views
# The SS and FF models time the row memory with its typical view, and the check report prints their figures.
VIEW_ESTIMATES = $(VIEWS_DIR)/$(DESIGN_NAME)_SS.lib $(VIEWS_DIR)/$(DESIGN_NAME)_FF.lib $(VIEWS_DIR)/check.rpt

$(VIEWS_DIR)/MANIFEST: $(VIEWS_DIR)/check.rpt $(SCAN_VIEWS) $(call content,scripts/views_manifest.py) FORCE
	python3 scripts/views_manifest.py --design $(DESIGN_NAME) --run "$(RUN)" \
	  --files $(VIEWS) $(VIEWS_DIR)/pin_sheet.rst $(VIEW_SPARES) $(VIEWS_DIR)/check.rpt $(SCAN_VIEWS) \
	  --estimates $(VIEW_ESTIMATES) -o $@
	cat $@

.PHONY: views
views: $(VIEWS_DIR)/MANIFEST

# trial top of two macros from their hand-off views, placed, routed and timed at SS and FF
TRIAL_NAME = dunoon_mpp_pair
TRIAL_DIR = build/trial$(GRADE_SUFFIX)
TRIAL_THREADS = 4
# A derivative's top has its own outline and macro places over the release top's configuration.
ifneq ($(DERIVATIVE),)
TRIAL_CONFIG_FILES = integration/config.mk integration/config_$(DERIVATIVE).mk
TRIAL_MACROS = integration/macros_$(DERIVATIVE).tcl
else
TRIAL_CONFIG_FILES = integration/config.mk
TRIAL_MACROS = integration/macros.tcl
endif
TRIAL_CONFIG = $(abspath $(lastword $(TRIAL_CONFIG_FILES)))
TRIAL_WORK = $(abspath $(TRIAL_DIR)/flow)
TRIAL_SYNTH = $(TRIAL_WORK)/synth
TRIAL_RESULTS = $(TRIAL_WORK)/results/$(PLATFORM)/$(TRIAL_NAME)/base
TRIAL_LOGS = $(TRIAL_WORK)/logs/$(PLATFORM)/$(TRIAL_NAME)/base
TRIAL_VARS = $(TRIAL_WORK)/objects/$(PLATFORM)/$(TRIAL_NAME)/base/vars.sh
# The memory test level's pair drives the test pins of both copies from registers of the top, and its report
# gives their paths on their own.
ifeq ($(DERIVATIVE),wide_mbist)
TRIAL_RTL = integration/rtl/dunoon_mpp_pair_mbist.sv
TRIAL_REPORT_OPTIONS = --test-pins
else
TRIAL_RTL = integration/rtl/dunoon_mpp_pair.sv
endif
TRIAL_TIMING = $(TRIAL_DIR)/timing

include tools/trial.mk

$(TRIAL_VARS): $(call content,$(TRIAL_CONFIG_FILES))
	$(TRIAL_ORFS_MAKE) vars

$(TRIAL_RESULTS)/1_2_yosys.v: $(TRIAL_SYNTH)/netlist.v
	@mkdir -p $(@D)
	cp $< $@

$(TRIAL_RESULTS)/1_2_yosys.sdc: $(call content,integration/constraints.sdc)
	@mkdir -p $(@D)
	echo "source $(abspath integration/constraints.sdc)" > $@

$(TRIAL_RESULTS)/2_floorplan.odb: $(TRIAL_RESULTS)/1_2_yosys.v $(TRIAL_RESULTS)/1_2_yosys.sdc \
  $(call content,$(TRIAL_CONFIG_FILES) $(TRIAL_MACROS) integration/pins.tcl integration/pdn.tcl) \
  $(VIEWS_DIR)/$(DESIGN_NAME).lef
	$(TRIAL_ORFS_MAKE) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(TRIAL_RESULTS)/3_place.odb: $(TRIAL_RESULTS)/2_floorplan.odb
	$(TRIAL_ORFS_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc

$(TRIAL_RESULTS)/4_cts.odb: $(TRIAL_RESULTS)/3_place.odb $(call content,integration/cts_repair.tcl)
	$(TRIAL_ORFS_MAKE) do-4_1_cts do-4_cts

$(TRIAL_RESULTS)/5_1_grt.odb: $(TRIAL_RESULTS)/4_cts.odb
	$(TRIAL_ORFS_MAKE) do-5_1_grt

$(TRIAL_RESULTS)/5_2_route.odb: $(TRIAL_RESULTS)/5_1_grt.odb
	$(TRIAL_ORFS_MAKE) do-5_2_route

# parasitics, netlist, macro pins and supply grid of the routed top
TRIAL_CHECKS = $(TRIAL_DIR)/checks

$(TRIAL_CHECKS)/checks.txt: $(TRIAL_RESULTS)/5_2_route.odb $(VIEWS) $(call content,integration/trial_checks.tcl) \
  | $(TRIAL_VARS)
	@mkdir -p $(@D)
	. $(TRIAL_VARS) && TRIAL_LIBS="$$SLOW_LIB_FILES" TRIAL_ODB=$< TRIAL_OUT=$(@D) \
	  $(call layout_tcl,$(TRIAL_THREADS)) integration/trial_checks.tcl > $(@D)/checks.log 2>&1 \
	  || { tail -20 $(@D)/checks.log; exit 1; }

# one session for each corner and way of timing, with only that corner's libraries loaded
TRIAL_SESSIONS = views_SS views_FF flat_SS flat_FF
TRIAL_LIBS_views_SS = $$SLOW_LIB_FILES
TRIAL_LIBS_views_FF = $$FAST_LIB_FILES
TRIAL_LIBS_flat_SS = $$FLAT_SLOW_LIB_FILES
TRIAL_LIBS_flat_FF = $$FLAT_FAST_LIB_FILES

$(TRIAL_TIMING)/%.txt: $(TRIAL_CHECKS)/checks.txt $(VIEWS) $(call content,integration/trial_timing.tcl integration/constraints.sdc) \
  | $(TRIAL_VARS)
	@mkdir -p $(@D)
	. $(TRIAL_VARS) && TRIAL_MODE=$(word 1,$(subst _, ,$*)) TRIAL_CORNER=$(word 2,$(subst _, ,$*)) \
	  TRIAL_LIBS="$(TRIAL_LIBS_$*)" TRIAL_ODB=$(TRIAL_RESULTS)/5_2_route.odb \
	  TRIAL_SPEF=$(TRIAL_CHECKS)/$(TRIAL_NAME).spef TRIAL_NETLIST=$(TRIAL_CHECKS)/$(TRIAL_NAME).v \
	  TRIAL_MACRO=$(DESIGN_NAME) TRIAL_MACRO_NETLIST=$(VIEWS_DIR)/$(DESIGN_NAME).v \
	  TRIAL_MACRO_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$(word 2,$(subst _, ,$*)).spef TRIAL_SDC=integration/constraints.sdc TRIAL_OUT=$@ \
	  $(call layout_tcl,$(TRIAL_THREADS)) integration/trial_timing.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }

$(TRIAL_DIR)/trial.rpt: $(TRIAL_SESSIONS:%=$(TRIAL_TIMING)/%.txt) $(TRIAL_CHECKS)/checks.txt \
  $(call content,integration/trial_report.py)
	python3 integration/trial_report.py --checks $(TRIAL_CHECKS)/checks.txt \
	  --timing $(foreach session,$(TRIAL_SESSIONS),$(session)=$(TRIAL_TIMING)/$(session).txt) \
	  --route-log $(TRIAL_LOGS)/5_1_grt.log --block-timing $(VIEW_REPORTS)/6_timing.rpt $(TRIAL_REPORT_OPTIONS) > $@ \
	  || { cat $@; exit 1; }
	cat $@

.PHONY: trial-top
trial-top: views $(TRIAL_DIR)/trial.rpt

.PHONY: trial-floorplan trial-place trial-cts trial-grt trial-route
trial-floorplan: $(TRIAL_RESULTS)/2_floorplan.odb
trial-place: $(TRIAL_RESULTS)/3_place.odb
trial-cts: $(TRIAL_RESULTS)/4_cts.odb
trial-grt: $(TRIAL_RESULTS)/5_1_grt.odb
trial-route: $(TRIAL_RESULTS)/5_2_route.odb

# checks on the placed design
$(REPORTS_DIR)/3_place_check.rpt: $(RESULTS_DIR)/3_place.odb \
  $(call content,flow/check_placed.tcl $(FUNC_SDC_FILES) constraints/shift.sdc $(SDC_FILE)) | $(FLOW_VARS)
	. $(FLOW_VARS) && CHECK_ODB=$(RESULTS_DIR)/3_place.odb CHECK_SDC="$(SDC_FILE) $(FUNC_SDC)" \
	  CHECK_SDC_MATCH=constraints/shift.sdc CHECK_REPORT=$@ CHECK_PATHS=$(REPORTS_DIR)/3_place_paths.rpt \
	  $(LAYOUT_TCL) flow/check_placed.tcl

$(RESULTS_DIR)/%.odb.def: $(RESULTS_DIR)/%.odb
	rm -f $@
	$(ORFS_MAKE) $*.odb.def

$(REPORTS_DIR)/3_place_floorplan.rpt: $(RESULTS_DIR)/3_place.odb.def $(RESULTS_DIR)/2_floorplan.odb.def \
  $(call content,scripts/check_floorplan.py) | $(FLOW_VARS)
	. $(FLOW_VARS) && python3 scripts/check_floorplan.py --def $(RESULTS_DIR)/3_place.odb.def \
	  --start-def $(RESULTS_DIR)/2_floorplan.odb.def --floorplan $(FLOORPLAN_DIR)/floorplan.json \
	  --chains $(RESULTS_DIR)/scan_chains.txt $(addprefix --config ,$(abspath flow/config.mk) $(filter-out $(abspath flow/config.mk),$(DESIGN_CONFIG))) \
	  --config $(FLOORPLAN_DIR)/floorplan.mk > $@ \
	  || { cat $@; exit 1; }
	cat $@

$(REPORTS_DIR)/3_place_broadcast.rpt: $(RESULTS_DIR)/3_place.odb $(call content,scripts/broadcast_report.tcl) | $(FLOW_VARS)
	. $(FLOW_VARS) && BROADCAST_ODB=$< BROADCAST_REPORT=$@ $(LAYOUT_TCL) scripts/broadcast_report.tcl \
	  || { tail -20 $@; exit 1; }
	tail -3 $@

# spare cells by kind after placement, after the tree and in the final layout, which must agree
.PHONY: check-spare-counts
check-spare-counts: $(RESULTS_DIR)/3_place.odb.def $(RESULTS_DIR)/4_cts.odb.def $(RESULTS_DIR)/6_final.def scripts/count_spares.py \
  scripts/check_spares.py
	python3 scripts/count_spares.py 3_place=$(RESULTS_DIR)/3_place.odb.def 4_cts=$(RESULTS_DIR)/4_cts.odb.def \
	  6_final=$(RESULTS_DIR)/6_final.def

# the count with one spare buffer taken out of the tree's DEF, which must fail
.PHONY: check-spare-counts-fault
check-spare-counts-fault: $(RESULTS_DIR)/3_place.odb.def $(RESULTS_DIR)/4_cts.odb.def scripts/count_spares.py
	@mkdir -p $(REPORTS_DIR)/spare_counts_fault
	grep -v '^ *- spare_g00_buf_1 ' $(RESULTS_DIR)/4_cts.odb.def > $(REPORTS_DIR)/spare_counts_fault/4_cts.def
	@if python3 scripts/count_spares.py 3_place=$(RESULTS_DIR)/3_place.odb.def \
	  4_cts=$(REPORTS_DIR)/spare_counts_fault/4_cts.def; then \
	  echo "check-spare-counts-fault: a missing spare buffer passed"; exit 1; fi
	@echo "check-spare-counts-fault: the count fails on a missing spare buffer, as it must"

# the port-net hook on a placement whose md_valid has lost its buffer, which must stop on it
.PHONY: check-port-nets-fault
check-port-nets-fault: $(RESULTS_DIR)/3_3_place_gp.odb $(call content,flow/port_nets.tcl tests/cases/placed/unbuffered_output.tcl) \
  | $(FLOW_VARS)
	@mkdir -p $(REPORTS_DIR)
	. $(FLOW_VARS) && PLANT_ODB=$< PLANT_SDC=$(RESULTS_DIR)/2_floorplan.sdc \
	  $(LAYOUT_TCL) tests/cases/placed/unbuffered_output.tcl > $(REPORTS_DIR)/port_nets_fault.log 2>&1; status=$$?; \
	grep -E '^unbuffered_output|port_nets:' $(REPORTS_DIR)/port_nets_fault.log; \
	if [ $$status -eq 0 ]; then echo "check-port-nets-fault: the hook passed an unbuffered output"; exit 1; fi; \
	grep -q 'port_nets: 1 ports without a buffer of their own, such as md_valid' $(REPORTS_DIR)/port_nets_fault.log \
	  || { echo "check-port-nets-fault: the hook failed, but not on md_valid"; exit 1; }
	@echo "check-port-nets-fault: the hook stops on an output without its buffer, as it must"

# the same check with one register's clock tied like a spare flop's, which must fail on it
PLACED_FAULT = $(REPORTS_DIR)/3_place_check_fault

.PHONY: check-placed-fault
check-placed-fault: $(RESULTS_DIR)/3_place.odb $(call content,flow/check_placed.tcl tests/cases/placed/unclocked_register.tcl) \
  | $(FLOW_VARS)
	@mkdir -p $(PLACED_FAULT)
	. $(FLOW_VARS) && CHECK_ODB=$(RESULTS_DIR)/3_place.odb CHECK_SDC="$(SDC_FILE) $(FUNC_SDC)" \
	  CHECK_SDC_MATCH=constraints/shift.sdc CHECK_REPORT=$(PLACED_FAULT)/check.rpt CHECK_PATHS=$(PLACED_FAULT)/paths.rpt \
	  CHECK_PLANT=tests/cases/placed/unclocked_register.tcl $(LAYOUT_TCL) flow/check_placed.tcl \
	  > $(PLACED_FAULT)/check.log 2>&1; status=$$?; \
	grep -E '^unclocked_register|check_placed: (FAIL|.*left out)' $(PLACED_FAULT)/check.log; \
	if [ $$status -eq 0 ]; then echo "check-placed-fault: the check passed an unclocked register"; exit 1; fi; \
	grep -q 'check_placed: FAIL .*unclocked register/latch pins' $(PLACED_FAULT)/check.log \
	  || { echo "check-placed-fault: the check failed, but not on the unclocked register"; tail -5 $(PLACED_FAULT)/check.log; exit 1; }
	@echo "check-placed-fault: the check fails on an unclocked register that is not a spare, as it must"

.PHONY: checks
checks: $(REPORTS_DIR)/3_place_check.rpt $(REPORTS_DIR)/3_place_floorplan.rpt $(REPORTS_DIR)/3_place_broadcast.rpt

.PHONY: equivalence
equivalence: $(EQUIV_DIR)/pass

.PHONY: early
early: $(RESULTS_DIR)/3_place.odb.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff_early$(GRADE_SUFFIX) -j $(NUM_CORES)

# the checks of every landing: model, fault simulator, testbench and mutants, the mode header change's cases and
# testbench, then the flow through placement in the 1.0 GHz grade (with its scan chains and a short scan test), the
# 1.2 GHz grade and the three derivatives
# The layout steps run in three lanes side by side, each in turn: the grades, which read rtl/ alone, the compact
# and wide-word derivatives, which read the patched copy and write it again (the wide-word step), and the memory
# test level, which writes a patched copy of its own. Each step's make runs serially in its lane, and the output
# of each lane is printed whole when it ends.
.PHONY: ci ci-model ci-function ci-lanes ci-lane-grades ci-lane-derivatives ci-lane-mbist
ci: ci-model ci-function
	$(MAKE) --no-print-directory -j3 --output-sync=recurse ci-lanes

ci-lanes: ci-lane-grades ci-lane-derivatives ci-lane-mbist

ci-lane-grades:
	$(MAKE) --no-print-directory -j1 ci-flow
	$(MAKE) --no-print-directory -j1 ci-grade

ci-lane-derivatives:
	$(MAKE) --no-print-directory -j1 ci-derivative
	$(MAKE) --no-print-directory -j1 ci-wide

ci-lane-mbist:
	$(MAKE) --no-print-directory -j1 MODE_HEADER_DIR=build/mode_header_mbist WIDE_DIR=build/wide_mbist_base ci-wide-mbist

ci-model:
	python3 model/test_model.py
	$(MAKE) --no-print-directory check-fault-sim

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_function$(GRADE_SUFFIX) -j $(NUM_CORES)
	$(MAKE) --no-print-directory check-gating check-gating-faults
	$(MAKE) --no-print-directory mode-header-source check-mode-header-cases
	signoff run $(MODE_HEADER_SIGNOFF) --only lock,design,bench --out build/signoff_function_$(MODE_HEADER_NAME) -j $(NUM_CORES)

# the 1.2 GHz grade through placement, with its equivalence and early sign-off
.PHONY: ci-grade
ci-grade:
	$(MAKE) --no-print-directory GRADE=1g2 ci-flow

# the compact derivative's pin list against its rule, then its flow through placement, with its equivalence
# and early sign-off
.PHONY: ci-derivative
ci-derivative:
	$(MAKE) --no-print-directory check-pin-lists check-pin-lists-fault
	$(MAKE) --no-print-directory DERIVATIVE=compact ci-flow

# the wide-word derivative's function (its bench, coverage and mutants with the wide row memory, and the
# two-bank gating bench with its faults), then its flow through placement, with its equivalence and early
# sign-off
.PHONY: ci-wide ci-wide-function
ci-wide:
	$(MAKE) --no-print-directory DERIVATIVE=wide ci-wide-function
	$(MAKE) --no-print-directory DERIVATIVE=wide ci-flow

ci-wide-function:
	$(if $(filter wide,$(DERIVATIVE)),,$(error ci-wide-function runs under DERIVATIVE=wide))
	$(MAKE) --no-print-directory wide-source
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_function$(GRADE_SUFFIX) -j $(NUM_CORES)
	$(MAKE) --no-print-directory check-gating check-gating-faults

# the memory test level's function (its bench, coverage and mutants, the memory test bench with its SRAM faults,
# the generated bench against the locked one, the gating bench with its faults and the proof against the
# wide-word derivative), then its flow through placement, with its equivalence and early sign-off
.PHONY: ci-wide-mbist ci-wide-mbist-function
ci-wide-mbist:
	$(MAKE) --no-print-directory DERIVATIVE=wide_mbist ci-wide-mbist-function
	$(MAKE) --no-print-directory DERIVATIVE=wide_mbist ci-flow

ci-wide-mbist-function:
	$(if $(filter wide_mbist,$(DERIVATIVE)),,$(error ci-wide-mbist-function runs under DERIVATIVE=wide_mbist))
	$(MAKE) --no-print-directory wide-mbist-source
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_function$(GRADE_SUFFIX) -j $(NUM_CORES)
	$(MAKE) --no-print-directory check-wide-mbist-bench check-wide-mbist-bench-fault
	$(MAKE) --no-print-directory mbist-test check-mbist-test-fault
	$(MAKE) --no-print-directory check-gating check-gating-faults
	$(MAKE) --no-print-directory wide-mbist-equivalence

.PHONY: ci-flow
ci-flow:
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) checks
	$(MAKE) check-broadcast-fault CHECKED_ODB=$(RESULTS_DIR)/3_place.odb
	$(if $(GRADE)$(DERIVATIVE),,$(MAKE) check-scan-placed)
	$(MAKE) check-placed-fault
	$(MAKE) check-port-nets-fault
	$(MAKE) equivalence
	$(MAKE) early
include scripts/own_checks.mk
include scripts/eco_metal.mk
include scripts/mode_header.mk
include scripts/wide.mk
include scripts/wide_mbist.mk
include scripts/mbist_equivalence.mk
include scripts/wide_mbist_bench.mk
include scripts/mbist_test.mk
include scripts/scan_test.mk
# after the scan test's make file, whose SCAN_PATTERNS the scan views read
include scripts/scan_views.mk
include scripts/fault_grade.mk

# the whole sign-off of the base's final layout and its own checks, then the same for the mode header change;
# a derivative has no change, so its own layout and its own checks alone
# SIGNOFF_ARGS=--record renews the runs' rows in runs/signoff.csv.
.PHONY: signoff
ifneq ($(DERIVATIVE),)
signoff: $(RESULTS_DIR)/6_final.gds
	@signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out build/signoff$(GRADE_SUFFIX) $(SIGNOFF_ARGS); verdict=$$?; \
	$(MAKE) --no-print-directory own-checks; own=$$?; \
	echo "$(DERIVATIVE): sign-off exit $$verdict, own checks exit $$own"; \
	[ $$verdict -eq 0 ] && [ $$own -eq 0 ]
else
signoff: $(RESULTS_DIR)/6_final.gds
	@signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out build/signoff$(GRADE_SUFFIX) $(SIGNOFF_ARGS); verdict=$$?; \
	$(MAKE) --no-print-directory own-checks; own=$$?; \
	$(MAKE) --no-print-directory mode-header; change=$$?; \
	$(MAKE) --no-print-directory mode-header-signoff; change_verdict=$$?; \
	$(MAKE) --no-print-directory mode-header-checks; change_own=$$?; \
	echo "base: sign-off exit $$verdict, own checks exit $$own"; \
	echo "mode header change: build exit $$change, sign-off exit $$change_verdict, own checks exit $$change_own"; \
	[ $$verdict -eq 0 ] && [ $$own -eq 0 ] && [ $$change -eq 0 ] && [ $$change_verdict -eq 0 ] && [ $$change_own -eq 0 ]
endif
