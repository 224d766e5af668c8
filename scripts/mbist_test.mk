# memory test of the wide_mbist level: the whole top with SRAM faults planted in the model
MBIST_TEST_DIR ?= build/mbist_test
MBIST_RTL_LIST ?= build/wide_mbist/rtl_files.txt
MBIST_NETLIST ?= build/flow_wide_mbist/results/asap7/dunoon_mpp/wide_mbist/6_final.v
MBIST_PERIOD_NS ?= 1.0
MBIST_BENCH = tests/mbist/mbist_tb.sv
MBIST_TOP = mbist_tb
MBIST_SRAM_MODEL = tests/models/fakeram7_256x256_faults.sv
MBIST_SUMMARY = $(MBIST_TEST_DIR)/summary.txt
MBIST_FAULTS = stuck0 stuck1 norise couple alias upper unused
MBIST_COMMA := ,

# the cycle figure is the bench's own constant
MBIST_CYCLES := $(shell sed -nE 's/^ *localparam int MBIST_CYCLES = ([0-9]+);.*/\1/p' $(MBIST_BENCH))

# A run is SCENARIO or SCENARIO-FAULT-SRAM. Every fault runs in both SRAMs, and each change of mode runs once
# with good SRAMs and once with a fault, which must be found again after the change.
MBIST_RTL_RUNS = good $(foreach fault,$(MBIST_FAULTS),fault-$(fault)-0 fault-$(fault)-1) \
  reset_during reset_during-stuck1-1 abort abort-norise-0 start_in_function start_in_function-alias-1
MBIST_NETLIST_RUNS = good fault-stuck1-0 fault-couple-1

# the command of one run, with its plusargs in the shell's $$plusargs: $(call mbist_command_LEVEL,DIR)
mbist_command_rtl = $(call sim_run,$(1)/files.f,$(MBIST_TOP),,$$plusargs +period_ns=$(MBIST_PERIOD_NS),$(1))
mbist_command_netlist = $(mbist_command_rtl)
mbist_command_verilator = $(1)/obj/V$(MBIST_TOP) $$plusargs +period_ns=$(MBIST_PERIOD_NS) \
  +verilator+rand+reset+2 +verilator+seed+$(MBIST_SEED)

# one run with its line in the summary: $(call mbist_run,LEVEL,DIR,RUN)
# A run passes on its exit status and a last line of BENCH PASS, not counting the closing lines that Verilator
# prints after it, and a fault run also needs the model's one line that names the planted instance.
define mbist_run
run=$(3); scenario=$${run%%-*}; plusargs="+scenario=$$scenario"; planted=""; \
if [ "$$run" != "$$scenario" ]; then \
  fault=$${run#*-}; planted="memories[$${fault##*-}]"; plusargs="$$plusargs +sram_fault=$${fault%-*},$${fault##*-}"; \
fi; \
start=$$(date +%s.%N); \
$(call mbist_command_$(1),$(2)) > $(2)/$$run.log 2>&1; status=$$?; \
seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
cycles=$$(sed -n 's/^FIGURE cycles //p' $(2)/$$run.log | paste -sd, -); \
verdict=PASS; \
if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $(2)/$$run.log | tail -n 1)" != "BENCH PASS" ]; then verdict=FAIL; fi; \
if [ -n "$$planted" ] && { [ "$$(grep -c '^SRAM FAULT' $(2)/$$run.log)" != 1 ] \
  || ! grep '^SRAM FAULT' $(2)/$$run.log | grep -qF "$$planted"; }; then verdict=FAIL; fi; \
printf '%-9s %-28s %-4s cycles %-11s %6s s\n' $(1) $$run $$verdict "$${cycles:-none}" $$seconds \
  | tee -a $(MBIST_SUMMARY); \
if [ $$verdict = FAIL ]; then \
  grep -E '^MISMATCH|^SRAM FAULT|BENCH FAIL|FATAL|Error' $(2)/$$run.log | head -4; failed="$$failed $$run"; \
fi
endef

# every run goes ahead, and the target fails at the end if any failed: $(call mbist_runs,LEVEL,DIR,RUNS)
define mbist_runs
touch $(MBIST_SUMMARY) && sed -i '/^$(1) /d' $(MBIST_SUMMARY); failed=""; \
for name in $(3); do \
  $(call mbist_run,$(1),$(2),$$name); \
done; \
if [ -n "$$failed" ]; then echo "mbist-test $(1) failed:$$failed, see $(2)"; exit 1; fi; \
echo "mbist-test $(1): $(words $(3)) runs passed, summary in $(MBIST_SUMMARY)"
endef

# the level's RTL is assembled afresh first
.PHONY: mbist-test
mbist-test:
	$(MAKE) --no-print-directory wide-mbist-rtl
	@test -s $(MBIST_RTL_LIST) || { echo "mbist-test: no RTL list $(MBIST_RTL_LIST)"; exit 1; }
	@mkdir -p $(MBIST_TEST_DIR)/rtl
	@{ cat $(MBIST_RTL_LIST); printf '%s\n' $(MBIST_SRAM_MODEL) tests/models/icg_model.sv $(MBIST_BENCH); } \
	  > $(MBIST_TEST_DIR)/rtl/files.f
	@$(call mbist_runs,rtl,$(MBIST_TEST_DIR)/rtl,$(MBIST_RTL_RUNS))

# The routed netlist runs from unknown state with the kit's cell models, which go last in the list because
# their timescale would carry over to the files after them. The bench takes the package for its port widths.
MBIST_CELL_MODELS = $(MBIST_TEST_DIR)/models/cells.v

$(MBIST_CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py -o $@

.PHONY: mbist-test-netlist
mbist-test-netlist: $(MBIST_CELL_MODELS)
	$(MAKE) --no-print-directory wide-mbist-rtl
	@test -s $(MBIST_NETLIST) || { echo "mbist-test-netlist: no netlist $(MBIST_NETLIST)"; exit 1; }
	@test -s $(MBIST_RTL_LIST) || { echo "mbist-test-netlist: no RTL list $(MBIST_RTL_LIST)"; exit 1; }
	@mkdir -p $(MBIST_TEST_DIR)/netlist
	@package=$$(grep '/mpp_pkg\.sv$$' $(MBIST_RTL_LIST)); \
	if [ -z "$$package" ]; then echo "mbist-test-netlist: no mpp_pkg.sv in $(MBIST_RTL_LIST)"; exit 1; fi; \
	printf '%s\n' $$package $(MBIST_BENCH) $(abspath $(MBIST_NETLIST)) $(MBIST_SRAM_MODEL) $(MBIST_CELL_MODELS) \
	  > $(MBIST_TEST_DIR)/netlist/files.f
	@$(call mbist_runs,netlist,$(MBIST_TEST_DIR)/netlist,$(MBIST_NETLIST_RUNS))

# Runs that must fail, each with its own message: a fault planted where the bench expects a good SRAM, a fault in
# SRAM 1 where the bench expects SRAM 0, a cycle figure one short, and an unknown and a malformed fault in the model.
MBIST_FAULT_DIR = $(MBIST_TEST_DIR)/seen-to-fail

# $(call mbist_must_fail,NAME,PLUSARGS,MESSAGE)
define mbist_must_fail
start=$$(date +%s.%N); \
$(call sim_run,$(MBIST_FAULT_DIR)/files.f,$(MBIST_TOP),,$(2) +period_ns=$(MBIST_PERIOD_NS),$(MBIST_FAULT_DIR)) \
  > $(MBIST_FAULT_DIR)/$(1).log 2>&1; status=$$?; \
seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
if [ $$status -ne 0 ] && [ "$$(tail -n 1 $(MBIST_FAULT_DIR)/$(1).log)" != "BENCH PASS" ] \
  && grep -qE '$(3)' $(MBIST_FAULT_DIR)/$(1).log; then \
  verdict="FAIL as expected"; grep -m 1 -E '$(3)' $(MBIST_FAULT_DIR)/$(1).log; \
else \
  verdict="NOT CAUGHT"; tail -n 4 $(MBIST_FAULT_DIR)/$(1).log; failed="$$failed $(1)"; \
fi; \
printf '%-9s %-28s %s (exit %s) %6s s\n' fault $(1) "$$verdict" $$status $$seconds | tee -a $(MBIST_SUMMARY)
endef

.PHONY: check-mbist-test-fault
check-mbist-test-fault:
	$(MAKE) --no-print-directory wide-mbist-rtl
	@test -n "$(MBIST_CYCLES)" || { echo "check-mbist-test-fault: no MBIST_CYCLES in $(MBIST_BENCH)"; exit 1; }
	@test -s $(MBIST_RTL_LIST) || { echo "check-mbist-test-fault: no RTL list $(MBIST_RTL_LIST)"; exit 1; }
	@mkdir -p $(MBIST_FAULT_DIR)
	@{ cat $(MBIST_RTL_LIST); printf '%s\n' $(MBIST_SRAM_MODEL) tests/models/icg_model.sv $(MBIST_BENCH); } \
	  > $(MBIST_FAULT_DIR)/files.f
	@touch $(MBIST_SUMMARY) && sed -i '/^fault /d' $(MBIST_SUMMARY); failed=""; \
	$(call mbist_must_fail,expected_good,+scenario=fault +sram_fault=stuck1$(MBIST_COMMA)0 +expect_fail=00,^MISMATCH .*mbist_fail 01$(MBIST_COMMA) expected 00); \
	$(call mbist_must_fail,other_sram,+scenario=fault +sram_fault=alias$(MBIST_COMMA)1 +expect_fail=01,^MISMATCH .*mbist_fail 10$(MBIST_COMMA) expected 01); \
	$(call mbist_must_fail,short_count,+scenario=good +expect_cycles=$$(( $(MBIST_CYCLES) - 1 )),^MISMATCH .*mbist_done rose [0-9]+ edges after the start$(MBIST_COMMA) expected); \
	$(call mbist_must_fail,unknown_kind,+scenario=fault +sram_fault=stuck2$(MBIST_COMMA)0,unknown fault kind .stuck2.); \
	$(call mbist_must_fail,malformed,+scenario=fault +sram_fault=stuck0$(MBIST_COMMA)$(MBIST_COMMA)1,fakeram7_256x256: .sram_fault=stuck0$(MBIST_COMMA)$(MBIST_COMMA)1 is not KIND); \
	if [ -n "$$failed" ]; then echo "check-mbist-test-fault: not caught:$$failed, see $(MBIST_FAULT_DIR)"; exit 1; fi; \
	echo "check-mbist-test-fault: every planted error failed the bench"

# The same runs built by Verilator as the sign-off builds benches, from random register state.
MBIST_SEED ?= 1
MBIST_VERILATOR_DIR = $(MBIST_TEST_DIR)/verilator

.PHONY: mbist-test-verilator
mbist-test-verilator:
	$(MAKE) --no-print-directory wide-mbist-rtl
	@test -s $(MBIST_RTL_LIST) || { echo "mbist-test-verilator: no RTL list $(MBIST_RTL_LIST)"; exit 1; }
	@mkdir -p $(MBIST_VERILATOR_DIR)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --x-assign unique --x-initial unique \
	  --top-module $(MBIST_TOP) -Mdir $(MBIST_VERILATOR_DIR)/obj $$(cat $(MBIST_RTL_LIST)) $(MBIST_SRAM_MODEL) \
	  tests/models/icg_model.sv $(MBIST_BENCH) > $(MBIST_VERILATOR_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(MBIST_VERILATOR_DIR)/build.log; exit 1; }
	@$(call mbist_runs,verilator,$(MBIST_VERILATOR_DIR),$(MBIST_RTL_RUNS))
