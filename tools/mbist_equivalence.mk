# gate-level reading of the new RTL, the controller's five status outputs held at 0
.PHONY: mbist-equivalence-candidate
mbist-equivalence-candidate: | $(FLOW_VARS)
	rm -rf $(MBIST_EQUIV_DIR)/candidate
	mkdir -p $(MBIST_EQUIV_DIR)/candidate
	controller=$$(grep '/mpp_mbist\.sv$$' $(MBIST_EQUIV_NEW)) \
	  || { echo "mbist-equivalence: no mpp_mbist.sv in $(MBIST_EQUIV_NEW)"; exit 1; }; \
	sed 's/^module mpp_mbist #/module mpp_mbist_core #/' $$controller > $(MBIST_EQUIV_DIR)/candidate/mpp_mbist_core.sv
	@grep -q '^module mpp_mbist_core #' $(MBIST_EQUIV_DIR)/candidate/mpp_mbist_core.sv \
	  || { echo "mbist-equivalence: the controller's module line was not found"; exit 1; }
	{ grep -v '/mpp_mbist\.sv$$' $(MBIST_EQUIV_NEW); printf '%s\n' $(MBIST_EQUIV_DIR)/candidate/mpp_mbist_core.sv \
	  $(MBIST_EQUIV_CASES)/mpp_mbist_idle.sv $(MBIST_EQUIV_CASES)/mbist_test_pins.sv; } \
	  > $(MBIST_EQUIV_DIR)/candidate/sources.txt
	. $(FLOW_VARS) && READING_TOP=dunoon_mpp_mbist_pins READING_SOURCES="$$(cat $(MBIST_EQUIV_DIR)/candidate/sources.txt)" \
	  READING_OUT=$(MBIST_EQUIV_DIR)/candidate/candidate.gates.v $(SYNTHESIS_EXE) tools/gate_reading.tcl \
	  > $(MBIST_EQUIV_DIR)/candidate/reading.log 2>&1 || { tail -20 $(MBIST_EQUIV_DIR)/candidate/reading.log; exit 1; }

# $(call mbist_reference,STEP,TOP,SOURCES): reference and job of one proof, with its inputs in STEP/in
define mbist_reference
rm -rf $(MBIST_EQUIV_DIR)/$(1)
mkdir -p $(MBIST_EQUIV_DIR)/$(1)/in
. $(FLOW_VARS) && $(SYNTHESIS_EXE) ref --top $(2) --threads 4 $$(printf -- '--lib %s ' $$SLOW_LIB_FILES) \
  --findings $(MBIST_EQUIV_DIR)/$(1)/in/reference.findings -o $(MBIST_EQUIV_DIR)/$(1)/in/reference.v $(3)
cp $(MBIST_EQUIV_DIR)/candidate/candidate.gates.v $(MBIST_EQUIV_DIR)/$(1)/in/
. $(FLOW_VARS) && sed -e 's|@REFERENCE_TOP@|$(2)|' -e 's|@CANDIDATE_TOP@|dunoon_mpp_mbist_pins|' \
  -e "s|@LIBERTY@|$${SLOW_LIB_FILES// /, }|" \
  $(if $(MBIST_EQUIV_CONSTANTS_$(1)),-e 's|@CONSTANTS@|$(MBIST_EQUIV_CONSTANTS_$(1))|',-e '/@CONSTANTS@/d') \
  tools/eqcheck_mbist.yaml.in > $(MBIST_EQUIV_DIR)/$(1)/job.yaml
endef

# $(call mbist_proof,STEP): the checker refuses paths through links, so it runs in the physical folder
define mbist_proof
cd -P $(MBIST_EQUIV_DIR)/$(1) && $(EQUIVALENCE_EXE) --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; grep -m 1 -o 'Verdict: .*' eqcheck.log | cut -c 1-400; \
  if [ $$status -ne 0 ]; then echo "mbist-equivalence-$(1): exit $$status, not proved"; exit 1; fi
endef

# the gate-level reading against the reference of the same sources, with no pin held
MBIST_EQUIV_CONSTANTS_reading =

.PHONY: mbist-equivalence-reading
mbist-equivalence-reading: mbist-equivalence-candidate | $(FLOW_VARS)
	$(call mbist_reference,reading,dunoon_mpp_mbist_pins,$$(cat $(MBIST_EQUIV_DIR)/candidate/sources.txt))
	$(call mbist_proof,reading)

# the same reading against the wide-word derivative's RTL, with the test pins at 0
MBIST_EQUIV_CONSTANTS_design = test_mode: 0, mbist_start: 0

.PHONY: mbist-equivalence-design
mbist-equivalence-design: mbist-equivalence-candidate | $(FLOW_VARS)
	$(call mbist_reference,design,dunoon_mpp_wide_pins,$$(cat $(MBIST_EQUIV_WIDE)) $(MBIST_EQUIV_CASES)/wide_test_pins.sv)
	$(call mbist_proof,design)
