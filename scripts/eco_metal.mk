# metal-only ECO on the grade's routed layout: make eco-metal PATCH=eco/<name>.patch
# Each patch is a flow variant of its own in build/eco_<name>. The base is only read, never rebuilt from here.
ECO_BASE ?= $(RESULTS_DIR)
ECO_NAME = $(basename $(notdir $(PATCH)))
ECO_HOME ?= $(abspath build/eco_$(ECO_NAME))
ECO_RESULTS = $(ECO_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(ECO_NAME)
ECO_LOGS = $(ECO_HOME)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(ECO_NAME)
ECO_REPORTS = $(ECO_HOME)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(ECO_NAME)
ECO_THREADS = 4
ECO_ORFS_MAKE = $(ORFS_MAKE) WORK_HOME=$(ECO_HOME) FLOW_VARIANT=$(ECO_NAME) NUM_CORES=$(ECO_THREADS)
ECO_BASE_FILES = 6_final.odb 6_final.def 6_final.spef 6_1_fill.sdc 5_route.sdc scan_chains.txt

# $(call eco_run,PATCH,OUT_DIR): the stage script on the base, its database, report and chains in OUT_DIR
define eco_run
. $(FLOW_VARS) && ECO_BASE=$(ECO_BASE) ECO_PATCH=$(1) ECO_SPARE_PLAN=flow/spare_plan.txt \
  ECO_OUT=$(2)/6_1_fill.odb.new ECO_REPORT=$(2)/eco_metal_stage.rpt ECO_DRC=$(2)/eco_metal_drc.rpt \
  ECO_SPEF=$(2)/eco_metal.spef ECO_CHAINS_IN=$(ECO_BASE)/scan_chains.txt ECO_CHAINS_OUT=$(2)/scan_chains.txt \
  $(call layout_tcl,$(ECO_THREADS)) flow/eco_metal.tcl
endef

# The base's database is stamped by its content here, because a rule on the file itself would bring in the
# rules that build it.
$(ECO_HOME)/base.sum: FORCE
	@mkdir -p $(@D)
	@sha1sum $(ECO_BASE)/6_final.odb > $@.new 2>/dev/null || echo "no base" > $@.new
	$(update_stamp)

# patch on the routed database, written as the fill stage of the variant
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_HOME)/base.sum $(call content,$(PATCH) flow/eco_metal.tcl flow/spare_plan.txt) \
  | $(FLOW_VARS)
	@test -n "$(PATCH)" || { echo "eco-metal: give PATCH=eco/<name>.patch"; exit 1; }
	@for file in $(ECO_BASE_FILES); do \
	  test -s $(ECO_BASE)/$$file || { echo "eco-metal: the base has no $(ECO_BASE)/$$file"; exit 1; }; \
	done
	@mkdir -p $(@D) $(ECO_LOGS) $(ECO_REPORTS)
	rm -f $@ $(@D)/6_final.*
	cp $(ECO_BASE)/6_1_fill.sdc $(ECO_BASE)/5_route.sdc $(@D)/
	$(call eco_run,$(PATCH),$(@D)) > $(ECO_LOGS)/eco_metal.log 2>&1 \
	  || { grep -E 'eco_metal|ERROR' $(ECO_LOGS)/eco_metal.log | tail -5; exit 1; }
	mv $(@D)/eco_metal_stage.rpt $(@D)/eco_metal_drc.rpt $(ECO_REPORTS)/
	rm $(@D)/eco_metal.spef
	mv $@.new $@

# final files and GDS, by the flow's own final steps and hooks
$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb $(call content,$(FINISH_HOOKS))
	$(ECO_ORFS_MAKE) do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef: $(ECO_RESULTS)/6_final.def

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def $(call content,scripts/gds_clear_times.py)
	$(ECO_ORFS_MAKE) do-gds
	python3 scripts/gds_clear_times.py $@

# the stage's report, the final timing and the comparison of both final DEFs
$(ECO_REPORTS)/eco_metal.rpt: $(ECO_RESULTS)/6_final.gds $(call content,scripts/eco_compare.py)
	{ cat $(ECO_REPORTS)/eco_metal_stage.rpt; echo; echo "final report of the variant, ps"; \
	  cat $(ECO_REPORTS)/6_timing.rpt; echo; \
	  python3 scripts/eco_compare.py --base $(ECO_BASE)/6_final.def --eco $(ECO_RESULTS)/6_final.def; } > $@.new \
	  || { cat $@.new; exit 1; }
	mv $@.new $@

.PHONY: eco-metal
eco-metal: $(ECO_REPORTS)/eco_metal.rpt
	@cat $<

# registers whose D cone fits one spare group, with their slack and the nearest group far enough away
ECO_CANDIDATES = $(REPORTS_DIR)/eco_candidates.txt

.PHONY: eco-candidates
eco-candidates: $(call content,flow/eco_candidates.tcl flow/spare_plan.txt) | $(FLOW_VARS)
	@test -s $(ECO_BASE)/6_final.odb || { echo "eco-candidates: the base has no $(ECO_BASE)/6_final.odb"; exit 1; }
	@mkdir -p $(dir $(ECO_CANDIDATES))
	. $(FLOW_VARS) && ECO_BASE=$(ECO_BASE) ECO_SPARE_PLAN=flow/spare_plan.txt ECO_CANDIDATE_DISTANCE=10 \
	  ECO_CANDIDATE_SLACK=100 ECO_CANDIDATES=$(ECO_CANDIDATES) \
	  $(call layout_tcl,$(ECO_THREADS)) flow/eco_candidates.tcl > $(ECO_CANDIDATES:.txt=.log) 2>&1 \
	  || { tail -5 $(ECO_CANDIDATES:.txt=.log); exit 1; }
	head -20 $(ECO_CANDIDATES)

# rehearsal on the 1.0 GHz grade, then the scan shift and the equivalence proof on its netlist
REHEARSAL_PATCH = eco/rehearsal.patch
REHEARSAL_HOME ?= $(abspath build/eco_rehearsal)
REHEARSAL_RESULTS = $(REHEARSAL_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/rehearsal

.PHONY: rehearsal
rehearsal:
	@test -z "$(GRADE)" || { echo "rehearsal: the rehearsal is on the 1.0 GHz grade, without GRADE"; exit 1; }
	$(MAKE) --no-print-directory eco-metal PATCH=$(REHEARSAL_PATCH) ECO_HOME=$(REHEARSAL_HOME)
	$(MAKE) --no-print-directory check-scan check-equivalence CHECKS_DIR=$(REHEARSAL_HOME)/own_checks \
	  CHECKED_NETLIST=$(REHEARSAL_RESULTS)/6_final.v CHECKED_DEF=$(REHEARSAL_RESULTS)/6_final.def \
	  CHECKED_CHAINS=$(REHEARSAL_RESULTS)/scan_chains.txt CHECKED_ODB=$(REHEARSAL_RESULTS)/6_final.odb

# the rehearsal with one gate of the wrong kind, which the equivalence proof must fail
REHEARSAL_FAULT_HOME = $(ECO_FAULTS_DIR)/changed_function
REHEARSAL_FAULT_RESULTS = $(REHEARSAL_FAULT_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/changed_function

.PHONY: rehearsal-fault
rehearsal-fault:
	$(MAKE) --no-print-directory eco-metal PATCH=tests/cases/eco/changed_function.patch ECO_HOME=$(REHEARSAL_FAULT_HOME)
	@$(MAKE) --no-print-directory check-equivalence CHECKS_DIR=$(REHEARSAL_FAULT_HOME)/own_checks \
	  CHECKED_NETLIST=$(REHEARSAL_FAULT_RESULTS)/6_final.v CHECKED_DEF=$(REHEARSAL_FAULT_RESULTS)/6_final.def \
	  CHECKED_CHAINS=$(REHEARSAL_FAULT_RESULTS)/scan_chains.txt CHECKED_ODB=$(REHEARSAL_FAULT_RESULTS)/6_final.odb \
	  > $(REHEARSAL_FAULT_HOME)/equivalence.log 2>&1; status=$$?; tail -n 2 $(REHEARSAL_FAULT_HOME)/equivalence.log; \
	if [ $$status -eq 0 ]; then echo "rehearsal-fault: the equivalence proof passed a changed function"; exit 1; fi; \
	grep -q 'exit 1, not proved' $(REHEARSAL_FAULT_HOME)/equivalence.log \
	  || { echo "rehearsal-fault: the equivalence check failed without an answer"; exit 1; }
	@echo "rehearsal-fault: the equivalence proof fails on the changed function, as it must"

# the rehearsal rebuilt where its inputs changed, then its whole sign-off against the base
# SIGNOFF_ARGS=--record renews its rows in runs/signoff.csv.
.PHONY: rehearsal-signoff
rehearsal-signoff: rehearsal
	signoff run signoff/dunoon_mpp_rehearsal.toml -j $(NUM_CORES) --out build/signoff_rehearsal $(SIGNOFF_ARGS)

# bad patches, each of which must stop the stage with its message
ECO_FAULTS_DIR ?= $(abspath build/eco_faults)

define eco_fault
@rm -rf $(ECO_FAULTS_DIR)/$(1) && mkdir -p $(ECO_FAULTS_DIR)/$(1)
@$(call eco_run,tests/cases/eco/$(1).patch,$(ECO_FAULTS_DIR)/$(1)) > $(ECO_FAULTS_DIR)/$(1)/run.log 2>&1; \
status=$$?; \
if [ $$status -ne 0 ] && grep -q 'eco_metal: tests/cases/eco/$(1).patch:[0-9]*: $(2)' $(ECO_FAULTS_DIR)/$(1)/run.log; then \
  grep -o 'eco_metal: tests/cases/eco/.*' $(ECO_FAULTS_DIR)/$(1)/run.log; \
  echo "eco fault $(1): stops as expected (exit $$status)"; \
else \
  tail -n 3 $(ECO_FAULTS_DIR)/$(1)/run.log; \
  echo "eco fault $(1): NOT caught, no '$(2)' (exit $$status), see $(ECO_FAULTS_DIR)/$(1)/run.log"; exit 1; \
fi
endef

.PHONY: eco-metal-faults
eco-metal-faults: | $(FLOW_VARS)
	@test -s $(ECO_BASE)/6_final.odb || { echo "eco-metal-faults: the base has no $(ECO_BASE)/6_final.odb"; exit 1; }
	$(call eco_fault,missing_cell,no cell named spare_g99_inv_1)
	$(call eco_fault,not_spare,_31369_ is not a spare cell)
	$(call eco_fault,missing_pin,cell spare_g19_nand2_1 (NAND2x1_ASAP7_75t_L) has no pin C)
	$(call eco_fault,foreign_clock,clock [^ ]* comes from gate cost_unit.code_gate.icg)
	$(call eco_fault,data_clock,clock pin CLK of spare_g19_sdfh_1 would be on cell)
	$(call eco_fault,unparsed,line not understood)
	$(call eco_fault,new_foreign_gate,clock [^ ]* comes from gate cost_unit.first_gate.icg, not from gate cost_unit.second_gate.icg)
	$(call eco_fault,new_existing_name,a cell named cost_unit.limit_second.2.._DFF_P_ exists already)
	$(call eco_fault,new_chain_end,_40269_ is in no scan chain or ends its chain)
	$(call eco_fault,connect_output,pin Y of _40269_ is not a data input)
	$(call eco_fault,connect_freed,_40269_ is freed and connected)
	@mkdir -p $(ECO_FAULTS_DIR)/moved_cell
	sed -E 's/^( *- spare_g00_buf_1 \S+ \+ FIXED \( )([0-9]+)/\1999\2/' $(ECO_BASE)/6_final.def \
	  > $(ECO_FAULTS_DIR)/moved_cell/6_final.def
	@if python3 scripts/eco_compare.py --base $(ECO_BASE)/6_final.def --eco $(ECO_FAULTS_DIR)/moved_cell/6_final.def \
	  > $(ECO_FAULTS_DIR)/moved_cell/compare.txt; then \
	  cat $(ECO_FAULTS_DIR)/moved_cell/compare.txt; echo "eco fault moved_cell: a moved spare passed the comparison"; exit 1; \
	fi; grep -E '^(cells added|  moved|eco_compare)' $(ECO_FAULTS_DIR)/moved_cell/compare.txt
	@echo "eco fault moved_cell: the comparison fails on a moved spare, as it must"

# release 1.4 on the grade: the mode header in the bit limit, in metal on the base's routed layout
# The base's final DEF and GDS are hashed before the change, and the base is made again afterwards, which
# must leave both as they were.
MODE_HEADER_BASE_SUMS = $(MODE_HEADER_HOME)/base.sha256
MODE_HEADER_CONES = $(MODE_HEADER_SYNTH_DIR)/cones.rpt

include tools/mode_header.mk

.PHONY: mode-header
mode-header: $(RESULTS_DIR)/6_final.gds
	@mkdir -p $(MODE_HEADER_HOME)
	cd $(RESULTS_DIR) && sha256sum 6_final.def 6_final.gds > $(MODE_HEADER_BASE_SUMS)
	$(MAKE) --no-print-directory eco-metal PATCH=$(MODE_HEADER_PATCH)
	$(MAKE) --no-print-directory $(MODE_HEADER_CONES) $(MODE_HEADER_EQUIV_DIR)/job.yaml
	$(MAKE) --no-print-directory gds
	cd $(RESULTS_DIR) && sha256sum --check $(MODE_HEADER_BASE_SUMS) \
	  || { echo "mode-header: the base's layout changed"; exit 1; }

# the yield cones and the limit registers of the patched RTL's synthesis against the base's
$(MODE_HEADER_CONES): $(MODE_HEADER_SYNTH_DIR)/netlist.v $(SYNTH_DIR)/netlist.v $(call content,scripts/eco_cones.py)
	python3 scripts/eco_cones.py --base $(SYNTH_DIR)/netlist.v --changed $< \
	  --cones 'cost_unit.yield[0]$$_DFF_P_' 'cost_unit.yield[1]$$_DFF_P_' > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# the own checks on the change's layout, with the patched RTL, its proof and its cases
MODE_HEADER_CHECKS_DIR = build/own_checks_$(MODE_HEADER_NAME)
MODE_HEADER_CHECKED = CHECKS_DIR=$(MODE_HEADER_CHECKS_DIR) CHECKED_ODB=$(MODE_HEADER_RESULTS)/6_final.odb \
  CHECKED_DEF=$(MODE_HEADER_RESULTS)/6_final.def CHECKED_NETLIST=$(MODE_HEADER_RESULTS)/6_final.v \
  CHECKED_CHAINS=$(MODE_HEADER_RESULTS)/scan_chains.txt CHECKED_RTL="$(MODE_HEADER_RTL)" \
  CHECKED_PATCH=$(MODE_HEADER_PATCH) CHECKED_BASE_DEF=$(RESULTS_DIR)/6_final.def \
  CHECK_EQUIV_SOURCE=$(MODE_HEADER_EQUIV_DIR) OWN_CHECKS="$(MODE_HEADER_OWN_CHECKS)"

# The count compares the change's final DEF with the base's, because the stages before it are the base's.
MODE_HEADER_OWN_CHECKS = scan scan-def scan-test scan-test-fault fourstate-rtl fourstate-netlist gating gating-netlist \
  vt-mix outline spares spares-fault spare-counts-eco spare-counts-eco-fault broadcast broadcast-fault equivalence

.PHONY: mode-header-checks
mode-header-checks:
	@failed=""; \
	$(MAKE) --no-print-directory own-checks $(MODE_HEADER_CHECKED) || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory mode-header-equivalence-fault || failed="$$failed equivalence-fault"; \
	if [ -n "$$failed" ]; then echo "mode header checks failed:$$failed"; exit 1; fi

# the change's netlist against the unpatched RTL, which the proof must reject
MODE_HEADER_FAULT_DIR = $(MODE_HEADER_CHECKS_DIR)/unpatched_rtl

.PHONY: mode-header-equivalence-fault
mode-header-equivalence-fault:
	@mkdir -p $(MODE_HEADER_FAULT_DIR)
	@$(MAKE) --no-print-directory check-equivalence $(MODE_HEADER_CHECKED) CHECKS_DIR=$(MODE_HEADER_FAULT_DIR) \
	  CHECK_EQUIV_SOURCE=$(EQUIV_DIR) > $(MODE_HEADER_FAULT_DIR)/equivalence.log 2>&1; status=$$?; \
	tail -n 2 $(MODE_HEADER_FAULT_DIR)/equivalence.log; \
	if [ $$status -eq 0 ]; then echo "mode-header-equivalence-fault: the proof passed against the unpatched RTL"; exit 1; fi; \
	grep -q 'exit 1, not proved' $(MODE_HEADER_FAULT_DIR)/equivalence.log \
	  || { echo "mode-header-equivalence-fault: the proof failed without an answer"; exit 1; }
	@echo "mode-header-equivalence-fault: the proof rejects the change against the unpatched RTL, as it must"

# the change's whole sign-off, with the same limits, its frozen base and its own goals
MODE_HEADER_SIGNOFF = signoff/dunoon_mpp$(GRADE_SUFFIX)_mode_header.toml

.PHONY: mode-header-signoff
mode-header-signoff:
	signoff run $(MODE_HEADER_SIGNOFF) -j $(NUM_CORES) --out build/signoff_$(MODE_HEADER_NAME) $(SIGNOFF_ARGS)
