# The memory test level against the wide-word derivative with test_mode and mbist_start at 0
MBIST_EQUIV_DIR ?= $(WIDE_MBIST_DIR)/equivalence
MBIST_EQUIV_NEW ?= $(WIDE_MBIST_DIR)/rtl_files.txt
MBIST_EQUIV_WIDE = $(WIDE_DIR)/rtl_files.txt
MBIST_EQUIV_CASES = tests/mbist_equivalence
MBIST_EQUIV_FAULTS = reset_not_idle:controller bypass_select_inverted:design

include tools/mbist_equivalence.mk

# The controller powers up anywhere, and from the first reset edge on, with mbist_start at 0, its select,
# access, write, done and fail outputs must stay 0. The proof is unbounded, and only a pass counts.
.PHONY: mbist-equivalence-controller
mbist-equivalence-controller:
	rm -rf $(MBIST_EQUIV_DIR)/controller
	mkdir -p $(MBIST_EQUIV_DIR)/controller/in
	controller=$$(grep '/mpp_mbist\.sv$$' $(MBIST_EQUIV_NEW)) \
	  || { echo "mbist-equivalence: no mpp_mbist.sv in $(MBIST_EQUIV_NEW)"; exit 1; }; \
	cp $$controller $(MBIST_EQUIV_DIR)/controller/in/mpp_mbist.sv
	cp $(MBIST_EQUIV_CASES)/controller_idle.sv $(MBIST_EQUIV_CASES)/controller_idle.sby $(MBIST_EQUIV_DIR)/controller/in/
	cd $(MBIST_EQUIV_DIR)/controller/in && sby -f -d ../run controller_idle.sby > ../sby.log 2>&1; \
	  status=$$?; grep -m 1 -o 'DONE (.*' ../sby.log; \
	  case $$status in \
	    0) ;; \
	    2) echo "mbist-equivalence-controller: FAIL, counterexample in $(MBIST_EQUIV_DIR)/controller/run/engine_0"; exit 1;; \
	    *) echo "mbist-equivalence-controller: exit $$status, no answer"; exit 1;; \
	  esac
	@asserts=$$(grep -c 'FLAVOR "assert"' $(MBIST_EQUIV_DIR)/controller/run/model/design.il); \
	  if [ "$$asserts" != 5 ] || [ "$$(cut -d ' ' -f 1 $(MBIST_EQUIV_DIR)/controller/run/status)" != PASS ]; then \
	    echo "mbist-equivalence-controller: $$asserts assertions in the model, 5 expected, status $$(cat $(MBIST_EQUIV_DIR)/controller/run/status)"; \
	    exit 1; \
	  fi; \
	  echo "mbist-equivalence-controller: proved, 5 assertions"

# the three proofs on the level's own libraries, those of the wide-word derivative
.PHONY: mbist-equivalence-proof
mbist-equivalence-proof: mbist-equivalence-controller mbist-equivalence-reading mbist-equivalence-design
	touch $(MBIST_EQUIV_DIR)/pass
	@echo "mbist-equivalence: proved for $(MBIST_EQUIV_NEW) against $(MBIST_EQUIV_WIDE)"

.PHONY: wide-mbist-equivalence
wide-mbist-equivalence:
	$(MAKE) --no-print-directory wide-mbist-rtl
	rm -f $(MBIST_EQUIV_DIR)/pass
	$(MAKE) --no-print-directory GRADE= DERIVATIVE=wide_mbist mbist-equivalence-proof

# Each fault is planted in a copy of the new RTL, and its proof must end in a counterexample or a difference
# at the step named after the colon, not in a refusal, a time-out or no answer.
.PHONY: wide-mbist-equivalence-fault
wide-mbist-equivalence-fault:
	$(MAKE) --no-print-directory wide-mbist-rtl
	@failed=""; \
	for entry in $(MBIST_EQUIV_FAULTS); do \
	  fault=$${entry%%:*}; step=$${entry##*:}; copy=$(MBIST_EQUIV_DIR)/fault_$$fault; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r $(WIDE_MBIST_SOURCE)/rtl $$copy/; \
	  if ! patch -d $$copy -p1 -N --fuzz=0 --no-backup-if-mismatch < $(MBIST_EQUIV_CASES)/$$fault.patch \
	    > $$copy/patch.log 2>&1; then \
	    failed="$$failed $$fault(does not apply)"; continue; \
	  fi; \
	  sed "s|^$(WIDE_MBIST_SOURCE)/|$$copy/|" $(WIDE_MBIST_DIR)/rtl_files.txt > $$copy/rtl_files.txt; \
	  $(MAKE) --no-print-directory GRADE= DERIVATIVE=wide_mbist mbist-equivalence-proof MBIST_EQUIV_DIR=$$copy/proof \
	    MBIST_EQUIV_NEW=$$copy/rtl_files.txt > $$copy/proof.log 2>&1; status=$$?; \
	  echo "$$fault:"; grep -E '^(mbist-equivalence|DONE|Verdict)' $$copy/proof.log | cut -c 1-300; \
	  if [ $$status -eq 0 ]; then \
	    failed="$$failed $$fault(proved)"; \
	  elif ! grep -qE "^mbist-equivalence-$$step: (FAIL, counterexample|exit 1, not proved)" $$copy/proof.log; then \
	    failed="$$failed $$fault(no answer at $$step, see $$copy/proof.log)"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "wide-mbist-equivalence-fault: FAIL:$$failed"; exit 1; fi; \
	echo "wide-mbist-equivalence-fault: every planted fault fails its proof, as it must"
