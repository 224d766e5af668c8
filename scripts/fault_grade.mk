# stuck-at fault grading of the level's final netlist with the project's fault simulator
FAULT_SIM_DIR ?= build/fault_sim
FAULT_SIM = $(FAULT_SIM_DIR)/fault_sim
FAULT_SIM_SOURCES = $(sort $(wildcard scripts/fault_sim/*.cpp scripts/fault_sim/*.h))

$(FAULT_SIM): $(FAULT_SIM_SOURCES)
	@mkdir -p $(@D)
	g++ -O2 -std=c++17 -pthread -o $@.new $(filter %.cpp,$^)
	mv $@.new $@

FAULT_GRADE_DIR = $(CHECKS_DIR)/fault-grade
FAULT_GRADE_PATTERNS ?= $(SCAN_PATTERNS)
FAULT_GRADE_RANDOM ?= 65536
FAULT_GRADE_SEED ?= 1
FAULT_GRADE_THREADS ?= 4
FAULT_GRADE_SOLVER ?= z3 -dimacs
FAULT_GRADE_SOLVER_TIMEOUT ?= 10
FAULT_GRADE_SOLVER_BUDGET ?= 1800

# the scan test's patterns, then random ones, then the solver on what is left
# The flow's variables are read for the level's Liberty files only, so they are not a prerequisite.
$(FAULT_GRADE_DIR)/fault_grade.rpt: $(FAULT_SIM) $(FAULT_GRADE_PATTERNS) $(CHECKED_NETLIST) scripts/fault_grade.py
	@mkdir -p $(@D)
	@test -s $(FLOW_VARS) || { echo "fault-grade: no $(FLOW_VARS), run make vars first"; exit 1; }
	. $(FLOW_VARS) && python3 scripts/fault_grade.py grade --simulator $(FAULT_SIM) --netlist $(CHECKED_NETLIST) \
	  --liberty "$$LIB_FILES" --patterns $(FAULT_GRADE_PATTERNS) --def $(CHECKED_DEF) --level $(SCAN_TEST_LEVEL) \
	  --random $(FAULT_GRADE_RANDOM) --seed $(FAULT_GRADE_SEED) --rare-low rst_n --threads $(FAULT_GRADE_THREADS) \
	  $(SCAN_CONSTANT_OPTIONS) \
	  --solver "$(FAULT_GRADE_SOLVER)" --solver-timeout $(FAULT_GRADE_SOLVER_TIMEOUT) \
	  --solver-budget $(FAULT_GRADE_SOLVER_BUDGET) --out $(@D) > $(@D)/grade.log \
	  || { tail -n 20 $(@D)/grade.log; exit 1; }
	tail -n 48 $@

# a grade's level is its mode header change, a derivative's level its own layout
.PHONY: fault-grade fault-grade-level
ifneq ($(DERIVATIVE),)
fault-grade: fault-grade-level
else
fault-grade:
	@$(MAKE) --no-print-directory fault-grade-level $(MODE_HEADER_CHECKED)
endif

# The random patterns that detect a fault first, and those that the solver found, join the set only once they pass
# the scan test like the others.
define fault_grade_scan_test
@rm -rf $(FAULT_GRADE_DIR)/$(1)
@$(MAKE) --no-print-directory check-scan-test CHECKS_DIR=$(FAULT_GRADE_DIR)/$(1) \
  SCAN_TEST_GIVEN=$(FAULT_GRADE_DIR)/$(1)_patterns.json > $(FAULT_GRADE_DIR)/$(1).log 2>&1 \
  || { tail -n 5 $(FAULT_GRADE_DIR)/$(1).log; echo "fault-grade: the $(1) patterns fail the scan test"; exit 1; }
@grep -E '^(patterns|bits compared|mismatches):' $(FAULT_GRADE_DIR)/$(1)/scan-test/scan_test.rpt
@echo "fault-grade: the $(1) patterns pass the scan test, see $(FAULT_GRADE_DIR)/$(1)/scan-test/scan_test.rpt"
endef

fault-grade-level: $(FAULT_GRADE_DIR)/fault_grade.rpt
	$(call fault_grade_scan_test,useful)
	$(call fault_grade_scan_test,found)

# the hand-counted case, then a copy of its count with one fault in another class, which must fail
FAULT_CASE = tests/cases/fault_sim
FAULT_CASE_DIR = $(CHECKS_DIR)/fault-sim
FAULT_CASE_LIBS = $(addprefix $(FLOW_HOME)/platforms/$(PLATFORM)/lib/NLDM/,asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib)

.PHONY: check-fault-sim
check-fault-sim: $(FAULT_SIM)
	@rm -rf $(FAULT_CASE_DIR) && mkdir -p $(FAULT_CASE_DIR)
	$(FAULT_SIM) --netlist $(FAULT_CASE)/case.v --liberty "$(FAULT_CASE_LIBS)" --patterns $(FAULT_CASE)/patterns.json \
	  --check-expected --verify 100 --solver "$(FAULT_GRADE_SOLVER) -T:$(FAULT_GRADE_SOLVER_TIMEOUT)" --threads 1 \
	  --work $(FAULT_CASE_DIR) --faults $(FAULT_CASE_DIR)/faults.tsv --result $(FAULT_CASE_DIR)/result.json \
	  --found $(FAULT_CASE_DIR)/found_patterns.json 2> $(FAULT_CASE_DIR)/fault_sim.log \
	  || { cat $(FAULT_CASE_DIR)/fault_sim.log; exit 1; }
	python3 scripts/fault_grade.py compare --faults $(FAULT_CASE_DIR)/faults.tsv --expected $(FAULT_CASE)/expected.tsv
	sed 's/^g_nor\tA\t0\tpattern_found$$/g_nor\tA\t0\tdetected/' $(FAULT_CASE)/expected.tsv \
	  > $(FAULT_CASE_DIR)/expected_wrong.tsv
	@test "$$(diff $(FAULT_CASE)/expected.tsv $(FAULT_CASE_DIR)/expected_wrong.tsv | grep -c '^>')" = 1 \
	  || { echo "check-fault-sim: the wrong count does not differ in exactly one line"; exit 1; }
	@if python3 scripts/fault_grade.py compare --faults $(FAULT_CASE_DIR)/faults.tsv \
	  --expected $(FAULT_CASE_DIR)/expected_wrong.tsv; then \
	  echo "check-fault-sim: a wrong hand count passed"; exit 1; fi
	@echo "check-fault-sim: the lists equal the hand count, and a wrong count fails, as it must"
	$(MAKE) --no-print-directory check-fault-sim-held

# the case with test_mode held at 1, then a grading without the constant and one on a missing port, which must
# fail, and the scan test's cone tracing of the case with and without the constant
FAULT_HELD_DIR = $(FAULT_CASE_DIR)/held
FAULT_HELD_LIBS = $(FAULT_CASE_LIBS) $(addprefix $(FLOW_HOME)/platforms/$(PLATFORM)/lib/NLDM/,\
  asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz fakeram7_256x256.lib)
FAULT_HELD_SIM = $(FAULT_SIM) --netlist $(FAULT_CASE)/held.v --liberty "$(FAULT_HELD_LIBS)" \
  --patterns $(FAULT_CASE)/held_patterns.json --check-expected --threads 1 --work $(FAULT_HELD_DIR)
FAULT_HELD_CONES = python3 scripts/scan_test.py cones --netlist $(FAULT_CASE)/held.v \
  --scan-def $(FAULT_CASE)/held.scandef --cells $(CHECK_MODELS) --sram-model tests/models/fakeram7_256x256.sv --sram-bits 0

# one run that must fail with the expected line: $(call fault_held_fault,NAME,COMMAND,PATTERN)
define fault_held_fault
@$(2) > $(FAULT_HELD_DIR)/$(1).log 2>&1; status=$$?; \
if [ $$status -ne 0 ] && grep -qE '$(3)' $(FAULT_HELD_DIR)/$(1).log; then \
  grep -m 1 -E '$(3)' $(FAULT_HELD_DIR)/$(1).log; echo "check-fault-sim-held: $(1) fails as expected (exit $$status)"; \
else \
  tail -n 5 $(FAULT_HELD_DIR)/$(1).log; echo "check-fault-sim-held: $(1) NOT caught (exit $$status)"; exit 1; \
fi
endef

.PHONY: check-fault-sim-held
check-fault-sim-held: $(FAULT_SIM) $(CHECK_MODELS)
	@rm -rf $(FAULT_HELD_DIR) && mkdir -p $(FAULT_HELD_DIR)
	$(FAULT_HELD_SIM) --constant test_mode=1 --verify 100 --solver "$(FAULT_GRADE_SOLVER) -T:$(FAULT_GRADE_SOLVER_TIMEOUT)" \
	  --faults $(FAULT_HELD_DIR)/faults.tsv --result $(FAULT_HELD_DIR)/result.json \
	  --found $(FAULT_HELD_DIR)/found_patterns.json 2> $(FAULT_HELD_DIR)/fault_sim.log \
	  || { cat $(FAULT_HELD_DIR)/fault_sim.log; exit 1; }
	python3 scripts/fault_grade.py compare --faults $(FAULT_HELD_DIR)/faults.tsv --expected $(FAULT_CASE)/held_expected.tsv
	$(call fault_held_fault,unheld,$(FAULT_HELD_SIM),made with the constants test_mode=1. the grading holds none)
	$(call fault_held_fault,missing-port,$(FAULT_HELD_SIM) --constant test_mode=1 --constant held_missing=1,no input port held_missing)
	$(FAULT_HELD_CONES) --constant test_mode=1 -o $(FAULT_HELD_DIR)/cones.rpt > /dev/null \
	  || { cat $(FAULT_HELD_DIR)/cones.rpt; exit 1; }
	@grep -E '^(left out|compared only|CONES)' $(FAULT_HELD_DIR)/cones.rpt
	$(call fault_held_fault,cones-unheld,$(FAULT_HELD_CONES),^bits left out by SRAM read data: 1 a pattern. 0 expected)
	@echo "check-fault-sim-held: the list equals the hand count, and the runs without the constant fail, as they must"

# Faults of the grading are put into copies of the netlist, one each, and run through the scan test with the
# graded patterns. The test must fail on those detected by its patterns and those credited to the shift, and
# pass on the rest, and it must fail on a fault of a found pattern when it runs the found patterns.
FAULT_AGREE_DIR = $(FAULT_GRADE_DIR)/agreement
# The scan test of the fault on the scan-enable pin of cost_unit.code_gate took 1,303 s in the compact derivative
# and 923 s in the wide-word one in run 50 (cause not analysed), against 21 to 92 s for every other run; a run
# that reaches the bound has no verdict and fails the agreement.
FAULT_AGREE_TIMEOUT ?= 3600

.PHONY: fault-grade-agreement fault-grade-agreement-level
ifneq ($(DERIVATIVE),)
fault-grade-agreement: fault-grade-agreement-level
else
fault-grade-agreement:
	@$(MAKE) --no-print-directory fault-grade-agreement-level $(MODE_HEADER_CHECKED)
endif

# The flow's variables are read in a subshell of their own: exported into the scan test's make, they would change
# its record of the synthesis settings and make it synthesize and lay out the level again.
fault-grade-agreement-level: $(FAULT_GRADE_DIR)/fault_grade.rpt $(SCAN_TEST_DEF) $(CHECK_MODELS)
	@rm -rf $(FAULT_AGREE_DIR) && mkdir -p $(FAULT_AGREE_DIR)
	python3 scripts/fault_grade.py select --faults $(FAULT_GRADE_DIR)/faults.tsv --patterns $(FAULT_GRADE_PATTERNS) \
	  -o $(FAULT_AGREE_DIR)/faults.txt
	libs="$$(. $(FLOW_VARS) && echo $$LIB_FILES)" && test -n "$$libs" \
	  && python3 scripts/fault_grade.py agree --list $(FAULT_AGREE_DIR)/faults.txt \
	  --netlist $(CHECKED_NETLIST) --runs $(FAULT_AGREE_DIR) --target check-scan-test \
	  --set SCAN_TEST_DEF=$(SCAN_TEST_DEF) --set CHECK_MODELS=$(CHECK_MODELS) --simulator $(FAULT_SIM) \
	  --liberty "$$libs" --patterns $(FAULT_GRADE_PATTERNS) --found-patterns $(FAULT_GRADE_DIR)/found_patterns.json \
	  $(SCAN_CONSTANT_OPTIONS) \
	  --timeout $(FAULT_AGREE_TIMEOUT) -o $(FAULT_AGREE_DIR)/agreement.rpt
