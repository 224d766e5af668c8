CHECKS_DIR ?= build/own_checks$(GRADE_SUFFIX)
CHECK_THREADS ?= 4

# layout under check, the final stage unless pointed at another
CHECKED_ODB ?= $(RESULTS_DIR)/6_final.odb
CHECKED_DEF ?= $(RESULTS_DIR)/6_final.def
CHECKED_NETLIST ?= $(RESULTS_DIR)/6_final.v
CHECKED_CHAINS ?= $(RESULTS_DIR)/scan_chains.txt
START_DEF ?= $(RESULTS_DIR)/2_floorplan.odb.def

# inputs that a metal-only change points at its own
CHECKED_RTL ?= $(RTL_FILES)
CHECKED_PATCH ?=
CHECKED_BASE_DEF ?= $(RESULTS_DIR)/6_final.def
CHECK_EQUIV_SOURCE ?= $(EQUIV_DIR)
GATING_WORKLOAD_TEST ?= workload
GATING_BANK_TEST ?= bank
GATING_ROWS_TEST ?= rows

# the project's model of the level's SRAM master
SRAM_MODEL ?= tests/models/$(SRAM_MASTER).sv

# the functional testbench that the gating benches wrap
# The level with the memory test has pins that the locked bench does not drive, so it wraps the level's own
# bench, which make wide-mbist-source generates from the locked one.
FUNCTION_BENCH ?= tests/bench/dunoon_mpp_tb.sv
ifeq ($(DERIVATIVE),wide_mbist)
FUNCTION_BENCH = build/wide_mbist/dunoon_mpp_tb.sv
endif

# benches that connect the top by name
# The level with the memory test reads copies with its test pins added, which are written below.
SCAN_SHIFT_BENCH = tests/scan/scan_shift_tb.sv
FOURSTATE_BENCH = tests/fourstate/reset_idle_tb.sv
ifeq ($(DERIVATIVE),wide_mbist)
TEST_PINS_DIR = $(CHECKS_DIR)/benches
SCAN_SHIFT_BENCH = $(TEST_PINS_DIR)/scan_shift_tb.sv
FOURSTATE_BENCH = $(TEST_PINS_DIR)/reset_idle_tb.sv
endif

include tools/sim.mk
include tools/own_checks.mk

# the final netlist and database are written with the final DEF
$(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.odb: $(RESULTS_DIR)/6_final.def

# The level with the memory test adds the faults of the benches that it copies with its test pins, its
# generated bench, the memory test, and the proof against the wide-word derivative with their faults.
ifeq ($(DERIVATIVE),wide_mbist)
OWN_CHECKS ?= scan scan-def scan-test scan-test-fault fourstate-rtl fourstate-netlist fourstate-fault \
  gating gating-faults gating-netlist gating-netlist-fault vt-mix outline spares spares-fault spare-counts \
  spare-counts-fault broadcast broadcast-fault equivalence wide-mbist-bench wide-mbist-bench-fault mbist-test mbist-test-netlist \
  mbist-test-fault wide-mbist-equivalence wide-mbist-equivalence-fault
endif
OWN_CHECKS ?= scan scan-def scan-test scan-test-fault fourstate-rtl fourstate-netlist gating gating-netlist vt-mix outline spares spares-fault spare-counts spare-counts-fault broadcast broadcast-fault equivalence

# every check runs, and the target fails at the end if any did
.PHONY: own-checks
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed on $(CHECKED_NETLIST) and $(CHECKED_DEF): $(OWN_CHECKS)"

# cell models in every threshold flavour, from the kit's RVT models
CHECK_MODELS = $(CHECKS_DIR)/models/cells.v

$(CHECK_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py -o $@

# one testbench run, passed on its exit status and its last line:
# $(call check_simulation,NAME,TOP,PLUSARGS,LAST_LINE[,DEFINES])
define check_simulation
@start=$$(date +%s.%N); \
$(call sim_run,$(CHECKS_DIR)/$(1)/files.f,$(2),$(5),$(3),$(CHECKS_DIR)/$(1)) > $(CHECKS_DIR)/$(1)/run.log 2>&1; \
status=$$?; seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(CHECKS_DIR)/$(1)/run.log)" = "$(4)" ]; then \
  tail -n 12 $(CHECKS_DIR)/$(1)/run.log; echo "$(1): pass in $$seconds s"; \
else \
  grep -E '^MISMATCH' $(CHECKS_DIR)/$(1)/run.log | head -5; tail -n 4 $(CHECKS_DIR)/$(1)/run.log; \
  echo "$(1): FAIL (exit $$status) in $$seconds s, see $(CHECKS_DIR)/$(1)/run.log"; exit 1; \
fi
endef

# scan shift through every chain at 100 MHz
# The cell models go last in each list, because their timescale would carry over to the files after them.
.PHONY: check-scan
check-scan: $(CHECK_MODELS) $(CHECKED_NETLIST) $(CHECKED_CHAINS)
	@mkdir -p $(CHECKS_DIR)/scan
	@printf '%s\n' $(SCAN_SHIFT_BENCH) $(CHECKED_NETLIST) $(SRAM_MODEL) \
	  $(CHECK_MODELS) > $(CHECKS_DIR)/scan/files.f
	$(call check_simulation,scan,scan_shift_tb,+chains=$(CHECKED_CHAINS),SCAN PASS)

# control outputs known from reset on, RTL and netlist
.PHONY: check-fourstate-rtl
check-fourstate-rtl:
	@mkdir -p $(CHECKS_DIR)/fourstate-rtl
	@printf '%s\n' $(CHECKED_RTL) $(SRAM_MODEL) tests/models/icg_model.sv \
	  $(FOURSTATE_BENCH) > $(CHECKS_DIR)/fourstate-rtl/files.f
	$(call check_simulation,fourstate-rtl,reset_idle_tb,,FOURSTATE PASS)

.PHONY: check-fourstate-netlist
check-fourstate-netlist: $(CHECK_MODELS) $(CHECKED_NETLIST)
	@mkdir -p $(CHECKS_DIR)/fourstate-netlist
	@printf '%s\n' $(FOURSTATE_BENCH) $(CHECKED_NETLIST) $(SRAM_MODEL) \
	  $(CHECK_MODELS) > $(CHECKS_DIR)/fourstate-netlist/files.f
	$(call check_simulation,fourstate-netlist,reset_idle_tb,,FOURSTATE PASS)

# the functional testbench runs at the grade's period
BENCH_PERIOD = +period_ns=$(shell awk 'BEGIN { print $(CLOCK_PERIOD_PS) / 1000 }')

# SRAM bank clock gates on the RTL: the functional bench on the workload and bank cases, then a scan shift
# The two banks of fakeram7_256x256 have a bench of their own, which also follows every row write.
ifeq ($(SRAM_MASTER),fakeram7_256x256)
GATING_BENCH = tests/gating/bank_gating_wide_tb.sv
GATING_TOP = bank_gating_wide_tb
GATING_SHIFT_TOP = bank_gating_wide_shift_tb
GATING_FAULT_PREFIX = wide_
else
GATING_BENCH = tests/gating/bank_gating_tb.sv
GATING_TOP = bank_gating_tb
GATING_SHIFT_TOP = bank_gating_shift_tb
GATING_FAULT_PREFIX =
endif
# The level with the memory test has fault patches of its own, on its assembled sources.
ifeq ($(DERIVATIVE),wide_mbist)
GATING_BENCH = $(TEST_PINS_DIR)/bank_gating_wide_tb.sv
GATING_FAULT_PREFIX = wide_mbist_
GATING_PATCH_ROOT = /$(WIDE_MBIST_SOURCE)
endif

GATING_SOURCES = $(CHECKED_RTL) $(SRAM_MODEL) tests/models/icg_model.sv \
  $(FUNCTION_BENCH) $(GATING_BENCH)

.PHONY: check-gating
check-gating:
	@for run in gating-workload gating-bank gating-shift; do \
	  mkdir -p $(CHECKS_DIR)/$$run && printf '%s\n' $(GATING_SOURCES) > $(CHECKS_DIR)/$$run/files.f; \
	done
	$(call check_simulation,gating-workload,$(GATING_TOP),+test=$(GATING_WORKLOAD_TEST) $(BENCH_PERIOD),GATING PASS)
	$(call check_simulation,gating-bank,$(GATING_TOP),+test=$(GATING_BANK_TEST) $(BENCH_PERIOD),GATING PASS)
	$(call check_simulation,gating-shift,$(GATING_SHIFT_TOP),,GATING PASS)
ifeq ($(SRAM_MASTER),fakeram7_256x256)
	@mkdir -p $(CHECKS_DIR)/gating-rows && printf '%s\n' $(GATING_SOURCES) > $(CHECKS_DIR)/gating-rows/files.f
	$(call check_simulation,gating-rows,$(GATING_TOP),+test=$(GATING_ROWS_TEST) $(BENCH_PERIOD),GATING PASS)
endif
ifeq ($(DERIVATIVE),wide_mbist)
	@mkdir -p $(CHECKS_DIR)/gating-shift-busy && printf '%s\n' $(GATING_SOURCES) > $(CHECKS_DIR)/gating-shift-busy/files.f
	$(call check_simulation,gating-shift-busy,$(GATING_SHIFT_TOP),+mbist_start=1,GATING PASS)
endif

# one run that must fail with the expected message: $(call gating_fault_run,NAME,DIR,TOP,PLUSARGS,MESSAGE[,DEFINES])
define gating_fault_run
@start=$$(date +%s.%N); \
$(call sim_run,$(2)/files.f,$(3),$(6),$(4),$(2)) > $(2)/run.log 2>&1; \
status=$$?; seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
if [ $$status -ne 0 ] && [ "$$(tail -n 1 $(2)/run.log)" = "GATING FAIL" ] \
  && grep -q '^MISMATCH .*$(5)' $(2)/run.log; then \
  grep -m 2 '^MISMATCH' $(2)/run.log; \
  grep -E '^BENCH (PASS|FAIL)|mismatches$$|differ from|expected [0-9]+ in|^GATING' $(2)/run.log; \
  echo "gating fault $(1): fails as expected (exit $$status) in $$seconds s"; \
else \
  tail -n 4 $(2)/run.log; \
  echo "gating fault $(1): NOT caught, no '$(5)' (exit $$status) in $$seconds s, see $(2)/run.log"; \
  exit 1; \
fi
endef

# one fault patch on a copy of the RTL: $(call gating_fault,PATCH,TOP,PLUSARGS,MESSAGE[,RUN])
# RUN names the run where one patch runs on two cases.
GATING_FAULTS_DIR = $(CHECKS_DIR)/gating-faults

define gating_fault
@rm -rf $(GATING_FAULTS_DIR)/$(or $(5),$(1)) && mkdir -p $(GATING_FAULTS_DIR)/$(or $(5),$(1))
@cp --parents $(CHECKED_RTL) $(GATING_FAULTS_DIR)/$(or $(5),$(1))/
patch --fuzz=0 -p1 -d $(GATING_FAULTS_DIR)/$(or $(5),$(1))$(GATING_PATCH_ROOT) < tests/gating/$(1).patch
@printf '%s\n' $(addprefix $(GATING_FAULTS_DIR)/$(or $(5),$(1))/,$(CHECKED_RTL)) $(filter-out $(CHECKED_RTL),$(GATING_SOURCES)) \
  > $(GATING_FAULTS_DIR)/$(or $(5),$(1))/files.f
$(call gating_fault_run,$(or $(5),$(1)),$(GATING_FAULTS_DIR)/$(or $(5),$(1)),$(2),$(3),$(4))
endef

# The open gates keep the function, so only the gating checks can fail there. The two-bank level adds a
# blocked write that is dropped and one that lands a cycle late, which its row write check must report. The
# late one passes the testbench itself.
.PHONY: check-gating-faults
check-gating-faults:
	$(call gating_fault,$(GATING_FAULT_PREFIX)open_gates,$(GATING_TOP),+test=$(GATING_WORKLOAD_TEST),clock edge in an idle cycle)
	$(call gating_fault,$(GATING_FAULT_PREFIX)lost_write,$(GATING_TOP),+test=$(GATING_WORKLOAD_TEST),write without a clock edge)
	$(call gating_fault,$(GATING_FAULT_PREFIX)shift_closed,$(GATING_SHIFT_TOP),,no clock edge with scan_en at 1)
ifeq ($(SRAM_MASTER),fakeram7_256x256)
	$(call gating_fault,$(GATING_FAULT_PREFIX)dropped_write,$(GATING_TOP),+test=$(GATING_BANK_TEST),blocked write of column)
	$(call gating_fault,$(GATING_FAULT_PREFIX)late_write,$(GATING_TOP),+test=$(GATING_BANK_TEST),blocked write of column)
	$(call gating_fault,$(GATING_FAULT_PREFIX)late_write,$(GATING_TOP),+test=$(GATING_ROWS_TEST),blocked write of column .* to bank 0,$(GATING_FAULT_PREFIX)late_write_rows)
endif
ifeq ($(DERIVATIVE),wide_mbist)
	$(call gating_fault,wide_mbist_shift_enabled,$(GATING_SHIFT_TOP),+mbist_start=1,SRAM enables .* with scan_en and test_mode at 1)
endif

# the same three gating runs on the checked netlist
# The package leads the list, because the functional testbench imports it.
GATING_NETLIST_BENCH = $(filter %_pkg.sv,$(CHECKED_RTL)) $(FUNCTION_BENCH) $(GATING_BENCH)

.PHONY: check-gating-netlist
check-gating-netlist: $(CHECK_MODELS) $(CHECKED_NETLIST)
	@for run in gating-netlist-workload gating-netlist-bank gating-netlist-shift; do \
	  mkdir -p $(CHECKS_DIR)/$$run && printf '%s\n' $(GATING_NETLIST_BENCH) $(CHECKED_NETLIST) \
	    $(SRAM_MODEL) $(CHECK_MODELS) > $(CHECKS_DIR)/$$run/files.f; \
	done
	$(call check_simulation,gating-netlist-workload,$(GATING_TOP),+test=$(GATING_WORKLOAD_TEST) $(BENCH_PERIOD),GATING PASS,GATE_LEVEL)
	$(call check_simulation,gating-netlist-bank,$(GATING_TOP),+test=$(GATING_BANK_TEST) $(BENCH_PERIOD),GATING PASS,GATE_LEVEL)
	$(call check_simulation,gating-netlist-shift,$(GATING_SHIFT_TOP),,GATING PASS,GATE_LEVEL)
ifeq ($(DERIVATIVE),wide_mbist)
	@mkdir -p $(CHECKS_DIR)/gating-netlist-shift-busy && printf '%s\n' $(GATING_NETLIST_BENCH) $(CHECKED_NETLIST) \
	  $(SRAM_MODEL) $(CHECK_MODELS) > $(CHECKS_DIR)/gating-netlist-shift-busy/files.f
	$(call check_simulation,gating-netlist-shift-busy,$(GATING_SHIFT_TOP),+mbist_start=1,GATING PASS,GATE_LEVEL)
endif

# bank 1's gate held open in a copy of the checked netlist
# The edit must hit exactly one line, because a pattern that misses the cell would leave a good netlist that passes.
# The synthesized netlist gives each pin a line of its own, so on the two-bank level the edit looks for the
# enable from the gate's name to the end of its instance.
GATING_NETLIST_FAULT_DIR = $(CHECKS_DIR)/gating-netlist-fault

ifeq ($(SRAM_MASTER),fakeram7_256x256)
GATING_OPEN_GATE_EDIT = sed -E '/\\row_memory\.memories\[1\]\.gate\.icg /,/;/ s/\.ENA\([^)]*\)/.ENA(1'"'"'b1)/'
else
GATING_OPEN_GATE_EDIT = sed -E 's/^(\s*\w+ \\row_memory\.memories\[1\]\.gate\.icg +\(\.ENA\()[^)]*\)/\11'"'"'b1)/'
endif

.PHONY: check-gating-netlist-fault
check-gating-netlist-fault: $(CHECK_MODELS) $(CHECKED_NETLIST)
	@rm -rf $(GATING_NETLIST_FAULT_DIR) && mkdir -p $(GATING_NETLIST_FAULT_DIR)
	$(GATING_OPEN_GATE_EDIT) \
	  $(CHECKED_NETLIST) > $(GATING_NETLIST_FAULT_DIR)/netlist.v
	@edits=$$(diff $(CHECKED_NETLIST) $(GATING_NETLIST_FAULT_DIR)/netlist.v | grep -c '^>'); \
	if [ "$$edits" != 1 ]; then echo "gating fault open_gate_netlist: $$edits lines edited, expected 1"; exit 1; fi
	@printf '%s\n' $(GATING_NETLIST_BENCH) $(GATING_NETLIST_FAULT_DIR)/netlist.v $(SRAM_MODEL) \
	  $(CHECK_MODELS) > $(GATING_NETLIST_FAULT_DIR)/files.f
	$(call gating_fault_run,open_gate_netlist,$(GATING_NETLIST_FAULT_DIR),$(GATING_TOP),+test=$(GATING_WORKLOAD_TEST),clock edge in an idle cycle,GATE_LEVEL)

# share of SLVT cells
.PHONY: check-vt-mix
check-vt-mix: $(CHECKED_DEF)
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_vt_mix.py $(CHECKED_DEF) > $(CHECKS_DIR)/vt_mix.rpt || { cat $(CHECKS_DIR)/vt_mix.rpt; exit 1; }
	@cat $(CHECKS_DIR)/vt_mix.rpt

# outline aspect, and utilization at the start and at the end
.PHONY: check-outline
check-outline: $(CHECKED_DEF) $(START_DEF) $(FLOORPLAN_DIR)/floorplan.json
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_outline.py --def $(CHECKED_DEF) --start-def $(START_DEF) \
	  --floorplan $(FLOORPLAN_DIR)/floorplan.json > $(CHECKS_DIR)/outline.rpt || { cat $(CHECKS_DIR)/outline.rpt; exit 1; }
	@cat $(CHECKS_DIR)/outline.rpt

# spare groups against the plan: contents, ties, open outputs and the distance from the logic
# $(call spare_check,DEF,PLAN[,PATCH]): after a metal-only change the cells that its patch uses and frees are
# held to the patch.
spare_check = . $(FLOW_VARS) && python3 scripts/check_spares.py $(1) --plan $(2) $(if $(3),--patch $(3)) \
  --floorplan $(FLOORPLAN_DIR)/floorplan.json --lef $$SC_LEF $$ADDITIONAL_LEFS

.PHONY: check-spares
check-spares: $(CHECKED_DEF) $(FLOORPLAN_DIR)/floorplan.json | $(FLOW_VARS)
	@mkdir -p $(CHECKS_DIR)
	$(call spare_check,$(CHECKED_DEF),$(SPARE_PLAN),$(CHECKED_PATCH)) > $(CHECKS_DIR)/spares.rpt 2>&1 \
	  || { cat $(CHECKS_DIR)/spares.rpt; exit 1; }
	@cat $(CHECKS_DIR)/spares.rpt

# one damaged copy that must fail with the expected line: $(call spare_fault,NAME,DEF,PLAN,PATTERN,PATCH)
SPARE_FAULTS_DIR = $(CHECKS_DIR)/spare-faults

define spare_fault
@$(call spare_check,$(2),$(3),$(5)) > $(SPARE_FAULTS_DIR)/$(1).rpt 2>&1; status=$$?; \
if [ $$status -ne 0 ] && grep -qE '$(4)' $(SPARE_FAULTS_DIR)/$(1).rpt; then \
  grep -E '$(4)' $(SPARE_FAULTS_DIR)/$(1).rpt | cut -c 1-200; echo "spare fault $(1): fails as expected (exit $$status)"; \
else \
  tail -n 5 $(SPARE_FAULTS_DIR)/$(1).rpt; \
  echo "spare fault $(1): NOT caught, no '$(4)' (exit $$status), see $(SPARE_FAULTS_DIR)/$(1).rpt"; exit 1; \
fi
endef

# The last three copies carry a planted change with a new register, whose own patch is checked first.
# The damaged copies are 35 MB each, so they are removed once every fault is caught.
.PHONY: check-spares-fault
check-spares-fault: $(CHECKED_DEF) $(FLOORPLAN_DIR)/floorplan.json | $(FLOW_VARS)
	@rm -rf $(SPARE_FAULTS_DIR) && mkdir -p $(SPARE_FAULTS_DIR)
	python3 tests/cases/spares/plant.py $(CHECKED_DEF) --plan $(SPARE_PLAN) --out $(SPARE_FAULTS_DIR)
	$(call spare_fault,driven_output,$(SPARE_FAULTS_DIR)/driven_output.def,$(SPARE_PLAN),^FAIL unloaded: .*spare_g12_nand2_1 Y drives,$(CHECKED_PATCH))
	$(call spare_fault,missing_group,$(SPARE_FAULTS_DIR)/missing_group.def,$(SPARE_PLAN),^FAIL groups: .*group g17 missing,$(CHECKED_PATCH))
	$(call spare_fault,untied_input,$(SPARE_FAULTS_DIR)/untied_input.def,$(SPARE_PLAN),^FAIL tied: .*spare_g05_xor2_1 B is on no net,$(CHECKED_PATCH))
	$(call spare_fault,garbled_component,$(SPARE_FAULTS_DIR)/garbled_component.def,$(SPARE_PLAN),^check_spares: .*placement not understood,$(CHECKED_PATCH))
	$(call spare_fault,garbled_plan,$(CHECKED_DEF),$(SPARE_FAULTS_DIR)/garbled_plan.txt,^check_spares: .*line not understood,$(CHECKED_PATCH))
	$(call spare_fault,sparse_plan,$(CHECKED_DEF),$(SPARE_FAULTS_DIR)/sparse_plan.txt,^FAIL share: .* outside 1 to 2%,$(CHECKED_PATCH))
	python3 tests/cases/spares/plant_eco.py $(CHECKED_DEF) $(if $(CHECKED_PATCH),--patch $(CHECKED_PATCH)) \
	  --out $(SPARE_FAULTS_DIR)
	@$(call spare_check,$(SPARE_FAULTS_DIR)/eco.def,$(SPARE_PLAN),$(SPARE_FAULTS_DIR)/eco.patch) \
	  > $(SPARE_FAULTS_DIR)/eco.rpt 2>&1 || { grep -E '^(FAIL|check_spares)' $(SPARE_FAULTS_DIR)/eco.rpt; \
	  echo "spare faults: the planted change fails with its own patch, see $(SPARE_FAULTS_DIR)/eco.rpt"; exit 1; }
	@echo "spare faults: the planted change passes with its own patch"
	$(call spare_fault,busy_spare,$(SPARE_FAULTS_DIR)/busy_spare.def,$(SPARE_PLAN),^FAIL tied: .*spare_g[0-9]+_nand2_2 A is on,$(SPARE_FAULTS_DIR)/eco.patch)
	$(call spare_fault,untied_freed,$(SPARE_FAULTS_DIR)/untied_freed.def,$(SPARE_PLAN),^FAIL freed: .* A is on .*not spare_g[0-9]+_tie_net,$(SPARE_FAULTS_DIR)/eco.patch)
	$(call spare_fault,missing_new,$(SPARE_FAULTS_DIR)/missing_new.def,$(SPARE_PLAN),^FAIL used: .*plant_eco_q_reg missing,$(SPARE_FAULTS_DIR)/eco.patch)
	rm -f $(SPARE_FAULTS_DIR)/*.def

# spare cells by kind after a metal-only change: the base's, less the spare flops that new lines rename
# The base is only read here, never rebuilt, so its DEF is not a prerequisite.
.PHONY: check-spare-counts-eco
check-spare-counts-eco: $(CHECKED_DEF)
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/count_spares.py --base $(CHECKED_BASE_DEF) $(if $(CHECKED_PATCH),--patch $(CHECKED_PATCH)) \
	  eco=$(CHECKED_DEF) > $(CHECKS_DIR)/spare_counts.rpt 2>&1 || { cat $(CHECKS_DIR)/spare_counts.rpt; exit 1; }
	@cat $(CHECKS_DIR)/spare_counts.rpt

# one count that must fail: $(call spare_count_fault,NAME,DEF,PATCH)
SPARE_COUNT_FAULTS_DIR = $(CHECKS_DIR)/spare-count-faults

define spare_count_fault
@python3 scripts/count_spares.py --base $(CHECKED_DEF) $(if $(3),--patch $(3)) eco=$(2) \
  > $(SPARE_COUNT_FAULTS_DIR)/$(1).txt 2>&1; status=$$?; \
if [ $$status -ne 0 ] && grep -q '^count_spares: FAIL the spares differ' $(SPARE_COUNT_FAULTS_DIR)/$(1).txt; then \
  grep -E '^eco|FAIL' $(SPARE_COUNT_FAULTS_DIR)/$(1).txt; echo "spare count fault $(1): fails as expected (exit $$status)"; \
else \
  tail -n 4 $(SPARE_COUNT_FAULTS_DIR)/$(1).txt; \
  echo "spare count fault $(1): NOT caught (exit $$status), see $(SPARE_COUNT_FAULTS_DIR)/$(1).txt"; exit 1; \
fi
endef

# a planted change with a new register on the checked layout, counted with its patch, then without it and with a
# spare buffer taken out
.PHONY: check-spare-counts-eco-fault
check-spare-counts-eco-fault: $(CHECKED_DEF)
	@rm -rf $(SPARE_COUNT_FAULTS_DIR) && mkdir -p $(SPARE_COUNT_FAULTS_DIR)
	python3 tests/cases/spares/plant_eco.py $(CHECKED_DEF) $(if $(CHECKED_PATCH),--patch $(CHECKED_PATCH)) \
	  --out $(SPARE_COUNT_FAULTS_DIR)
	python3 scripts/count_spares.py --base $(CHECKED_DEF) --patch $(SPARE_COUNT_FAULTS_DIR)/plant.patch \
	  eco=$(SPARE_COUNT_FAULTS_DIR)/eco.def > $(SPARE_COUNT_FAULTS_DIR)/eco.txt 2>&1 \
	  || { cat $(SPARE_COUNT_FAULTS_DIR)/eco.txt; exit 1; }
	@tail -n 1 $(SPARE_COUNT_FAULTS_DIR)/eco.txt
	$(call spare_count_fault,unpatched,$(SPARE_COUNT_FAULTS_DIR)/eco.def,)
	$(call spare_count_fault,short_count,$(SPARE_COUNT_FAULTS_DIR)/short_count.def,$(SPARE_COUNT_FAULTS_DIR)/plant.patch)
	rm -f $(SPARE_COUNT_FAULTS_DIR)/*.def

# broadcast registers and their clones on the checked database
.PHONY: check-broadcast
check-broadcast: $(CHECKED_ODB) | $(FLOW_VARS)
	@mkdir -p $(CHECKS_DIR)
	. $(FLOW_VARS) && BROADCAST_ODB=$(CHECKED_ODB) BROADCAST_REPORT=$(CHECKS_DIR)/broadcast.rpt \
	  $(call layout_tcl,$(CHECK_THREADS)) scripts/broadcast_report.tcl > $(CHECKS_DIR)/broadcast.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/broadcast.log; exit 1; }
	@grep '^broadcast:' $(CHECKS_DIR)/broadcast.log

# The report must fail on the checked database with extra loads on a lane's upper step copy, and name it.
BROADCAST_FAULT_REGISTER ?= *.lanes?0?.unit.step_upper_l4?0?*
.PHONY: check-broadcast-fault
check-broadcast-fault: $(CHECKED_ODB) | $(FLOW_VARS)
	@mkdir -p $(CHECKS_DIR)
	@. $(FLOW_VARS) && BROADCAST_ODB=$(CHECKED_ODB) BROADCAST_PLANT='$(BROADCAST_FAULT_REGISTER)' \
	  $(call layout_tcl,$(CHECK_THREADS)) scripts/broadcast_plant.tcl > $(CHECKS_DIR)/broadcast_fault.log 2>&1; \
	status=$$?; planted=$$(sed -n 's/^broadcast_plant: \([^ ]*\) from .*/\1/p' $(CHECKS_DIR)/broadcast_fault.log); \
	if [ $$status -ne 0 ] && [ -n "$$planted" ] \
	    && grep -F "broadcast: above" $(CHECKS_DIR)/broadcast_fault.log | grep -qF "$$planted"; then \
	  grep '^broadcast' $(CHECKS_DIR)/broadcast_fault.log | grep -v '^broadcast: patterns'; \
	  echo "check-broadcast-fault: pass, the report fails on $$planted"; \
	else \
	  tail -5 $(CHECKS_DIR)/broadcast_fault.log; \
	  echo "check-broadcast-fault: FAIL, the report did not fail on the planted loads (exit $$status)"; exit 1; \
	fi

# the checked netlist against the RTL, scan_en held at 0
.PHONY: check-equivalence
check-equivalence: $(CHECK_EQUIV_DIR)/pass

# the level with the memory test
ifeq ($(DERIVATIVE),wide_mbist)

# the benches that connect the top by name, with the lines that add its test pins
# $(call test_pins_bench,COPY,BENCH,ADDED)
define test_pins_bench
$(1): $(2) $(3) scripts/test_pins_bench.py
	@mkdir -p $$(@D)
	python3 scripts/test_pins_bench.py --bench $(2) --added $(3) -o $$@
endef

$(eval $(call test_pins_bench,$(SCAN_SHIFT_BENCH),tests/scan/scan_shift_tb.sv,tests/scan/scan_shift_wide_mbist.txt))
$(eval $(call test_pins_bench,$(FOURSTATE_BENCH),tests/fourstate/reset_idle_tb.sv,tests/fourstate/reset_idle_wide_mbist.txt))
$(eval $(call test_pins_bench,$(GATING_BENCH),tests/gating/bank_gating_wide_tb.sv,tests/gating/bank_gating_wide_mbist.txt))

check-scan: $(SCAN_SHIFT_BENCH)
check-fourstate-rtl check-fourstate-netlist check-fourstate-fault: $(FOURSTATE_BENCH)
check-gating check-gating-faults check-gating-netlist check-gating-netlist-fault: $(GATING_BENCH)

# the four-state run on a copy of the RTL whose memory test fail bits are not reset, which must fail on them
FOURSTATE_FAULT_DIR = $(CHECKS_DIR)/fourstate-fault

.PHONY: check-fourstate-fault
check-fourstate-fault:
	@rm -rf $(FOURSTATE_FAULT_DIR) && mkdir -p $(FOURSTATE_FAULT_DIR)
	@cp --parents $(CHECKED_RTL) $(FOURSTATE_FAULT_DIR)/
	patch --fuzz=0 -p1 -d $(FOURSTATE_FAULT_DIR)/$(WIDE_MBIST_SOURCE) < tests/fourstate/wide_mbist_fail_not_reset.patch
	@printf '%s\n' $(addprefix $(FOURSTATE_FAULT_DIR)/,$(CHECKED_RTL)) $(SRAM_MODEL) tests/models/icg_model.sv \
	  $(FOURSTATE_BENCH) > $(FOURSTATE_FAULT_DIR)/files.f
	@start=$$(date +%s.%N); \
	$(call sim_run,$(FOURSTATE_FAULT_DIR)/files.f,reset_idle_tb,,,$(FOURSTATE_FAULT_DIR)) > $(FOURSTATE_FAULT_DIR)/run.log 2>&1; \
	status=$$?; seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	if [ $$status -ne 0 ] && grep -qx 'FOURSTATE FAIL' $(FOURSTATE_FAULT_DIR)/run.log \
	  && ! grep -qx 'FOURSTATE PASS' $(FOURSTATE_FAULT_DIR)/run.log \
	  && grep -q '^MISMATCH after edge 0 (in reset): mbist_done 0 mbist_fail xx' $(FOURSTATE_FAULT_DIR)/run.log; then \
	  grep -m 2 '^MISMATCH' $(FOURSTATE_FAULT_DIR)/run.log; \
	  echo "fourstate fault wide_mbist_fail_not_reset: fails as expected (exit $$status) in $$seconds s"; \
	else \
	  tail -n 4 $(FOURSTATE_FAULT_DIR)/run.log; \
	  echo "fourstate fault wide_mbist_fail_not_reset: NOT caught (exit $$status) in $$seconds s, see $(FOURSTATE_FAULT_DIR)/run.log"; \
	  exit 1; \
	fi

# the level's own checks that stand under other names
.PHONY: check-mbist-test check-mbist-test-netlist check-wide-mbist-equivalence check-wide-mbist-equivalence-fault
check-mbist-test check-mbist-test-netlist check-wide-mbist-equivalence check-wide-mbist-equivalence-fault: check-%:
	@$(MAKE) --no-print-directory $*

endif
