# 2-bit mode header against the bit limit, as a patch on a copy of the frozen sources
# Paths stay relative, so that a copy of the project builds into its own build folder.
MODE_HEADER_DIR ?= build/mode_header
MODE_HEADER_SOURCE ?= $(MODE_HEADER_DIR)/source
MODE_HEADER_FUNCTION_PATCH ?= eco/mode_header_function.patch
MODE_HEADER_CASES = header_arith header_random
MODE_HEADER_COMMITTED ?= tests/cases

# $(call mode_header_copy,DIR): the frozen sources copied afresh into DIR and patched, so that a change
# planted in rtl/ reaches the copy
define mode_header_copy
rm -rf $(1)
mkdir -p $(1)/doc
cp -r rtl model $(1)/
rm -rf $(1)/model/__pycache__
cp doc/specification.rst $(1)/doc/
patch -d $(1) -p1 -N --fuzz=0 --no-backup-if-mismatch < $(MODE_HEADER_FUNCTION_PATCH) \
  || { rm -rf $(1); echo "mode-header: $(MODE_HEADER_FUNCTION_PATCH) does not apply"; exit 1; }
endef

# design descriptions of both grades and the RTL list of the patched copy
.PHONY: mode-header-source
mode-header-source:
	$(call mode_header_copy,$(MODE_HEADER_SOURCE))
	python3 scripts/mode_header_design.py --source $(MODE_HEADER_SOURCE) --cases $(MODE_HEADER_CASES) \
	  --designs design.json design_1g2.json
	@echo "mode-header-source: $(MODE_HEADER_SOURCE)/design.json, design_1g2.json and rtl_files.txt written"

# The cases come from a copy of their own, which needs no cases to exist.
MODE_HEADER_GENERATOR = $(MODE_HEADER_DIR)/generator

# committed cases of the mode header, from the patched model
.PHONY: mode-header-cases
mode-header-cases:
	$(call mode_header_copy,$(MODE_HEADER_GENERATOR))
	python3 $(MODE_HEADER_GENERATOR)/model/gen_cases.py --out tests/cases $(MODE_HEADER_CASES)

# Every case is generated again from the patched model. The committed header cases must equal theirs, the
# cases they replace must differ in expected output alone, and every other case must be unchanged below its
# first line, which names the generator.
.PHONY: check-mode-header-cases
check-mode-header-cases:
	$(call mode_header_copy,$(MODE_HEADER_GENERATOR))
	rm -rf $(MODE_HEADER_DIR)/cases
	python3 $(MODE_HEADER_GENERATOR)/model/gen_cases.py --out $(MODE_HEADER_DIR)/cases > /dev/null
	@failed=""; same=0; \
	for name in $(MODE_HEADER_CASES); do \
	  for file in $$name.stim $$name.exp; do \
	    test -f $(MODE_HEADER_DIR)/cases/$$file || failed="$$failed $$file(not generated)"; \
	  done; \
	done; \
	for committed in $(MODE_HEADER_COMMITTED)/header_*; do \
	  test -f $(MODE_HEADER_DIR)/cases/$${committed##*/} || failed="$$failed $${committed##*/}(no generator)"; \
	done; \
	for generated in $(MODE_HEADER_DIR)/cases/*.stim $(MODE_HEADER_DIR)/cases/*.exp; do \
	  file=$${generated##*/}; name=$${file%.*}; committed=$(MODE_HEADER_COMMITTED)/$$file; \
	  if [ ! -f $$committed ]; then failed="$$failed $$file(missing)"; continue; fi; \
	  cmp -s <(tail -n +2 $$generated) <(tail -n +2 $$committed); equal=$$?; \
	  case " $(MODE_HEADER_CASES) " in \
	    *" $$name "*) cmp -s $$generated $$committed || failed="$$failed $$file(differs)";; \
	    *" header_$$name "*) \
	      if [ $$file = $$name.exp ] && [ $$equal -eq 0 ]; then failed="$$failed $$file(unchanged)"; fi; \
	      if [ $$file = $$name.stim ] && [ $$equal -ne 0 ]; then failed="$$failed $$file(changed)"; fi;; \
	    header_*) failed="$$failed $$file(not listed)";; \
	    *) if [ $$equal -eq 0 ]; then same=$$((same + 1)); else failed="$$failed $$file(changed)"; fi;; \
	  esac; \
	done; \
	if [ -n "$$failed" ]; then echo "check-mode-header-cases: FAIL against $(MODE_HEADER_COMMITTED):$$failed"; exit 1; fi; \
	echo "check-mode-header-cases: pass, $(MODE_HEADER_CASES) equal to the patched model's, $$same other files unchanged"

# The boundary case must fail on the release's RTL, with the mismatches it shows on midpoint costs and yield
# flags alone, and pass on the patched copy.
MODE_HEADER_BOUNDARY = $(MODE_HEADER_DIR)/boundary
MODE_HEADER_BENCH = tests/models/fakeram_256x128.sv tests/models/icg_model.sv tests/bench/dunoon_mpp_tb.sv

.PHONY: mode-header-boundary
mode-header-boundary: mode-header-source
	rm -rf $(MODE_HEADER_BOUNDARY)
	mkdir -p $(MODE_HEADER_BOUNDARY)/release $(MODE_HEADER_BOUNDARY)/patched
	printf '%s\n' $(RTL_FILES) $(MODE_HEADER_BENCH) > $(MODE_HEADER_BOUNDARY)/release/files.f
	printf '%s\n' $$(cat $(MODE_HEADER_SOURCE)/rtl_files.txt) $(MODE_HEADER_BENCH) > $(MODE_HEADER_BOUNDARY)/patched/files.f
	@for rtl in release patched; do \
	  $(call sim_run,$(MODE_HEADER_BOUNDARY)/$$rtl/files.f,dunoon_mpp_tb,,+test=header_arith +period_ns=1.0,$(MODE_HEADER_BOUNDARY)/$$rtl) \
	    > $(MODE_HEADER_BOUNDARY)/$$rtl.log 2>&1; echo $$? > $(MODE_HEADER_BOUNDARY)/$$rtl.status; \
	done
	@failed=""; \
	release=$(MODE_HEADER_BOUNDARY)/release.log; patched=$(MODE_HEADER_BOUNDARY)/patched.log; \
	count=$$(sed -nE 's/^checked .* ([0-9]+) mismatches$$/\1/p' $$release); \
	others=$$(grep '^MISMATCH' $$release | grep -cvE ' md_(rgb|ycocg)_(cost|yield) '); \
	echo "release RTL: $$(grep -m 1 -E '^BENCH (PASS|FAIL)$$' $$release), $${count:-no} mismatches, exit $$(cat $(MODE_HEADER_BOUNDARY)/release.status)"; \
	grep '^MISMATCH' $$release | head -3; \
	echo "patched RTL: $$(tail -n 1 $$patched), exit $$(cat $(MODE_HEADER_BOUNDARY)/patched.status)"; \
	if ! grep -qx 'BENCH FAIL' $$release || grep -qx 'BENCH PASS' $$release \
	  || [ "$$(cat $(MODE_HEADER_BOUNDARY)/release.status)" = 0 ] \
	  || [ -z "$$count" ] || [ "$$count" = 0 ] || [ "$$others" != 0 ]; then \
	  failed="$$failed release(not failed on the boundary, see $$release)"; \
	fi; \
	if [ "$$(tail -n 1 $$patched)" != "BENCH PASS" ] || [ "$$(cat $(MODE_HEADER_BOUNDARY)/patched.status)" != 0 ]; then \
	  failed="$$failed patched(not passed, see $$patched)"; \
	fi; \
	if [ -n "$$failed" ]; then echo "mode-header-boundary: FAIL:$$failed"; exit 1; fi; \
	echo "mode-header-boundary: pass"

# A derivative reads the patched copy as its RTL (RTL_FILES), which is made again when the frozen RTL, the patch
# or the design descriptions change.
ifneq ($(DERIVATIVE),)
$(filter $(MODE_HEADER_SOURCE)/%,$(RTL_FILES)) &: $(call content,$(RELEASE_RTL_FILES) $(MODE_HEADER_FUNCTION_PATCH) scripts/mode_header_design.py \
  design.json design_1g2.json)
	$(MAKE) --no-print-directory DERIVATIVE= mode-header-source

# The metal-only targets write into the shipped grades' folders, so they stop before make reads a rule.
METAL_ONLY_GOALS = mode-header mode-header-boundary mode-header-checks mode-header-equivalence-fault mode-header-signoff \
  eco-metal eco-metal-faults eco-candidates rehearsal rehearsal-fault rehearsal-signoff
ifneq ($(filter $(METAL_ONLY_GOALS),$(MAKECMDGOALS)),)
$(error DERIVATIVE=$(DERIVATIVE) is laid out from release 1.4's RTL and has no metal-only change: \
  $(filter $(METAL_ONLY_GOALS),$(MAKECMDGOALS)))
endif
endif
