# scan test of the checked netlist against the level's RTL: patterns loaded through the chains, one capture with
# scan_en at 0, and the unload
SCAN_TEST_DIR = $(CHECKS_DIR)/scan-test
SCAN_TEST_DEF ?= $(SCAN_TEST_DIR)/$(DESIGN_NAME).scandef
SCAN_TEST_PATTERNS ?= 64
SCAN_TEST_SEED ?= 1
SCAN_TEST_GIVEN ?=
SCAN_TEST_REGISTERS ?= $(SYNTH_DIR)/registers.tsv
SCAN_TEST_LEVEL ?= $(if $(CHECKED_PATCH),$(basename $(notdir $(CHECKED_PATCH))),$(or $(DERIVATIVE),base$(GRADE_SUFFIX)))
SCAN_TEST_SOURCES = scripts/scan_test.py scripts/scan_cones.py scripts/scan_def.py tests/scan/scan_capture_tb.sv \
  tests/scan/scan_capture_rtl_tb.sv tests/models/icg_model.sv

# Inputs that the level holds at one value in shift and capture (PORT=VALUE), and the flops and outputs that
# SRAM read data may then leave out of the compare. The level with the memory test holds test_mode at 1, whose
# bypass takes the place of the read data.
ifeq ($(DERIVATIVE),wide_mbist)
SCAN_CONSTANTS ?= test_mode=1
SCAN_SRAM_BITS ?= 0
endif
SCAN_CONSTANTS ?=
SCAN_SRAM_BITS ?= 240
SCAN_CONSTANT_OPTIONS = $(addprefix --constant ,$(SCAN_CONSTANTS))

# patterns with their expected values, written only when the netlist passed the test, for the views' STIL
SCAN_PATTERNS = $(SCAN_TEST_DIR)/patterns.json

$(SCAN_TEST_DIR)/$(DESIGN_NAME).scandef: $(CHECKED_NETLIST) $(CHECKED_CHAINS) scripts/scan_def.py
	@mkdir -p $(@D)
	python3 scripts/scan_def.py --netlist $(CHECKED_NETLIST) --chains $(CHECKED_CHAINS) -o $@

# one simulator run that must end with its last line: $(call scan_test_sim,DIR,TOP,PLUSARGS,LAST_LINE)
define scan_test_sim
sim_start=$$(date +%s.%N); \
$(call sim_run,$(1)/files.f,$(2),,$(3),$(1)) > $(1)/run.log 2>&1; sim_status=$$?; \
echo $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$sim_start }") > $(1)/seconds; \
if [ $$sim_status -ne 0 ] || [ "$$(tail -n 1 $(1)/run.log)" != "$(4)" ]; then \
  tail -n 4 $(1)/run.log; echo "scan test: $(2) failed (exit $$sim_status), see $(1)/run.log"; false; \
fi
endef

# $(call scan_test_steps,DIR,NETLIST,SCAN_DEF,GIVEN): patterns and the generated files, the RTL run, the expected
# values, the netlist run and the report, as one shell command whose status is the report's verdict
# The cell models go last in the netlist's list, because their timescale would carry over to the files after them.
define scan_test_steps
rm -f $(1)/*.json $(1)/*.txt $(1)/*.rpt $(1)/*.sv $(1)/*/seconds && mkdir -p $(1)/rtl $(1)/netlist \
&& python3 scripts/scan_test.py prepare --netlist $(2) --scan-def $(3) --registers $(SCAN_TEST_REGISTERS) \
  $(SCAN_CONSTANT_OPTIONS) --sram-bits $(SCAN_SRAM_BITS) \
  $(if $(CHECKED_PATCH),--patch $(CHECKED_PATCH)) --cells $(CHECK_MODELS) --sram-model $(SRAM_MODEL) \
  --rtl $(CHECKED_RTL) $(SRAM_MODEL) tests/models/icg_model.sv --level $(SCAN_TEST_LEVEL) \
  --seed $(SCAN_TEST_SEED) --patterns $(SCAN_TEST_PATTERNS) $(if $(4),--given $(4)) -o $(1) \
&& printf '%s\n' $(1)/scan_test_pkg.sv $(CHECKED_RTL) $(SRAM_MODEL) tests/models/icg_model.sv \
  $(1)/scan_test_dut_rtl.sv tests/scan/scan_capture_rtl_tb.sv > $(1)/rtl/files.f \
&& printf '%s\n' $(1)/scan_test_pkg.sv tests/scan/scan_capture_tb.sv $(1)/scan_test_dut_netlist.sv $(2) \
  $(SRAM_MODEL) $(CHECK_MODELS) > $(1)/netlist/files.f \
&& { $(call scan_test_sim,$(1)/rtl,scan_capture_rtl_tb,+stimulus=$(1)/rtl_stimulus.txt \
  +results=$(1)/rtl_results.txt,SCAN RTL DONE); } \
&& python3 scripts/scan_test.py expect -o $(1) \
&& { $(call scan_test_sim,$(1)/netlist,scan_capture_tb,+stimulus=$(1)/netlist_stimulus.txt \
  +seen=$(1)/netlist_seen.txt,SCAN CAPTURE DONE); } \
&& python3 scripts/scan_test.py compare --seconds $$(cat $(1)/rtl/seconds) $$(cat $(1)/netlist/seconds) -o $(1)
endef

$(SCAN_PATTERNS): $(SCAN_TEST_DEF) $(CHECK_MODELS) $(CHECKED_NETLIST) $(SRAM_MODEL) $(CHECKED_PATCH) \
  $(SCAN_TEST_GIVEN) $(SCAN_TEST_SOURCES)
	@start=$$(date +%s); \
	$(call scan_test_steps,$(SCAN_TEST_DIR),$(CHECKED_NETLIST),$(SCAN_TEST_DEF),$(SCAN_TEST_GIVEN)) \
	  || { echo "scan-test: FAIL, see $(SCAN_TEST_DIR)/scan_test.rpt"; exit 1; }; \
	echo "scan-test: pass in $$(( $$(date +%s) - start )) s"

.PHONY: check-scan-test
check-scan-test:
	@rm -f $(SCAN_PATTERNS)
	@$(MAKE) --no-print-directory $(SCAN_PATTERNS)

# Each damaged copy runs the passing run's patterns and must fail on mismatches, not on a run that broke:
# two flops of a chain swapped in the scan DEF, the clock gate of a group of logic registers held open by its
# functional enable, and one flop that captures its scan input.
SCAN_FAULTS_DIR = $(CHECKS_DIR)/scan-test-faults

define scan_test_fault
@$(call scan_test_steps,$(SCAN_FAULTS_DIR)/$(1),$(2),$(3),$(SCAN_PATTERNS)) > $(SCAN_FAULTS_DIR)/$(1)/run.log 2>&1; \
status=$$?; report=$(SCAN_FAULTS_DIR)/$(1)/scan_test.rpt; \
if [ $$status -ne 0 ] && [ "$$(tail -n 1 $$report 2>/dev/null)" = "SCAN TEST FAIL" ] \
  && grep -q '^mismatches: [1-9]' $$report; then \
  grep -A 3 '^mismatches:' $$report; echo "scan test fault $(1): fails as expected (exit $$status)"; \
else \
  tail -n 5 $(SCAN_FAULTS_DIR)/$(1)/run.log; \
  echo "scan test fault $(1): NOT caught by mismatches (exit $$status), see $(SCAN_FAULTS_DIR)/$(1)"; exit 1; \
fi
endef

# The bits left out of the compare by cause, with the level's constants held and with none held, then two runs
# that must fail: the level's constants dropped, where it holds any, and a constant on a port that the netlist
# lacks. The scan test's faults run them first.
SCAN_CONES_DIR = $(CHECKS_DIR)/scan-cones
SCAN_CONES = python3 scripts/scan_test.py cones --netlist $(CHECKED_NETLIST) --scan-def $(SCAN_TEST_DEF) \
  --cells $(CHECK_MODELS) --sram-model $(SRAM_MODEL) --sram-bits $(SCAN_SRAM_BITS)

# one run that must fail with the expected line: $(call scan_cones_fault,NAME,OPTIONS,PATTERN)
define scan_cones_fault
@$(SCAN_CONES) $(2) > $(SCAN_CONES_DIR)/$(1).rpt 2>&1; status=$$?; \
if [ $$status -ne 0 ] && grep -qE '$(3)' $(SCAN_CONES_DIR)/$(1).rpt; then \
  grep -m 1 -E '$(3)' $(SCAN_CONES_DIR)/$(1).rpt; echo "scan cones fault $(1): fails as expected (exit $$status)"; \
else \
  tail -n 5 $(SCAN_CONES_DIR)/$(1).rpt; \
  echo "scan cones fault $(1): NOT caught, no '$(3)' (exit $$status), see $(SCAN_CONES_DIR)/$(1).rpt"; exit 1; \
fi
endef

.PHONY: check-scan-cones
check-scan-cones: $(SCAN_TEST_DEF) $(CHECK_MODELS) $(CHECKED_NETLIST) $(SRAM_MODEL)
	@rm -rf $(SCAN_CONES_DIR) && mkdir -p $(SCAN_CONES_DIR)
	$(SCAN_CONES) $(SCAN_CONSTANT_OPTIONS) -o $(SCAN_CONES_DIR)/cones.rpt > /dev/null \
	  || { cat $(SCAN_CONES_DIR)/cones.rpt; exit 1; }
	@cat $(SCAN_CONES_DIR)/cones.rpt
ifneq ($(SCAN_CONSTANTS),)
	$(call scan_cones_fault,unheld,,^bits left out by SRAM read data: [1-9][0-9]* a pattern)
else
	@echo "scan cones: the level holds no input, so the run above is the run without constants"
endif
	$(call scan_cones_fault,missing-port,$(SCAN_CONSTANT_OPTIONS) --constant scan_cones_missing_port=1,has no input port scan_cones_missing_port)

.PHONY: check-scan-test-fault
check-scan-test-fault: check-scan-cones $(SCAN_PATTERNS)
	@rm -rf $(SCAN_FAULTS_DIR) && mkdir -p $(addprefix $(SCAN_FAULTS_DIR)/,swapped-flops open-gate scan-capture)
	python3 scripts/scan_test.py fault --kind swapped-flops --run $(SCAN_TEST_DIR) --input $(SCAN_TEST_DEF) \
	  --output $(SCAN_FAULTS_DIR)/swapped-flops/$(DESIGN_NAME).scandef
	$(call scan_test_fault,swapped-flops,$(CHECKED_NETLIST),$(SCAN_FAULTS_DIR)/swapped-flops/$(DESIGN_NAME).scandef)
	python3 scripts/scan_test.py fault --kind open-gate --run $(SCAN_TEST_DIR) --input $(CHECKED_NETLIST) \
	  --output $(SCAN_FAULTS_DIR)/open-gate/netlist.v
	$(call scan_test_fault,open-gate,$(SCAN_FAULTS_DIR)/open-gate/netlist.v,$(SCAN_TEST_DEF))
	python3 scripts/scan_test.py fault --kind scan-capture --run $(SCAN_TEST_DIR) --input $(CHECKED_NETLIST) \
	  --output $(SCAN_FAULTS_DIR)/scan-capture/netlist.v
	$(call scan_test_fault,scan-capture,$(SCAN_FAULTS_DIR)/scan-capture/netlist.v,$(SCAN_TEST_DEF))
	rm -f $(SCAN_FAULTS_DIR)/*/netlist.v

# CI: four patterns on the placed netlist of the 1.0 GHz grade, with its chains as placement stitched them
# The clock tree stage stitches the chains again and rewrites their record, so this runs only on a flow that stops
# after placement, as CI's does.
SCAN_TEST_PLACED_DIR = $(CHECKS_DIR)/scan-test-placed
SCAN_TEST_PLACED_CHAINS ?= $(RESULTS_DIR)/scan_chains.txt

$(SCAN_TEST_PLACED_DIR)/3_place.v: $(RESULTS_DIR)/3_place.odb tests/scan/write_netlist.tcl | $(FLOW_VARS)
	@mkdir -p $(@D)
	. $(FLOW_VARS) && SCAN_TEST_ODB=$< SCAN_TEST_NETLIST=$@.new $(call layout_tcl,$(CHECK_THREADS)) \
	  tests/scan/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { tail -n 5 $(@D)/write_netlist.log; exit 1; }
	mv $@.new $@

.PHONY: check-scan-test-placed
check-scan-test-placed: $(SCAN_TEST_PLACED_DIR)/3_place.v
	@$(MAKE) --no-print-directory check-scan-test CHECKS_DIR=$(SCAN_TEST_PLACED_DIR) \
	  CHECKED_NETLIST=$(SCAN_TEST_PLACED_DIR)/3_place.v CHECKED_CHAINS=$(SCAN_TEST_PLACED_CHAINS) \
	  CHECKED_RTL="$(RTL_FILES)" CHECKED_PATCH= SCAN_TEST_PATTERNS=4 SCAN_TEST_LEVEL=placed$(GRADE_SUFFIX)

# the placed netlist's chains against its scan DEF, with the two damaged copies, and four patterns of the scan test
.PHONY: check-scan-placed
check-scan-placed: $(SCAN_TEST_PLACED_DIR)/3_place.v
	$(MAKE) --no-print-directory check-scan-def CHECKS_DIR=$(SCAN_TEST_PLACED_DIR) \
	  CHECKED_NETLIST=$(SCAN_TEST_PLACED_DIR)/3_place.v CHECKED_CHAINS=$(SCAN_TEST_PLACED_CHAINS) CHECKED_PATCH=
	$(MAKE) --no-print-directory check-scan-test-placed
