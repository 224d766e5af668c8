# Wide-word derivative with the memory test: the wide-word derivative's sources assembled into a folder of
# their own, the test logic patched in, and the level's bench and design description
WIDE_MBIST_DIR ?= build/wide_mbist
WIDE_MBIST_SOURCE = $(WIDE_MBIST_DIR)/source
WIDE_MBIST_DESIGN = $(WIDE_MBIST_DIR)/design.json
WIDE_MBIST_BENCH = $(WIDE_MBIST_DIR)/dunoon_mpp_tb.sv
WIDE_MBIST_ADDED = rtl/mpp_mbist.sv
WIDE_MBIST_PATCH = rtl_mbist/test_logic.patch
WIDE_MBIST_RUNS = tests/mbist_bench/bench_runs.json

# the copy, the wide row memory and the controller, then the patch that joins them
define wide_mbist_assemble
rm -rf $(WIDE_MBIST_SOURCE)
mkdir -p $(WIDE_MBIST_SOURCE)/rtl
cp $(addprefix $(MODE_HEADER_SOURCE)/,$(RELEASE_RTL_FILES)) $(WIDE_MBIST_SOURCE)/rtl/
cp $(WIDE_ROW_MEMORY) $(WIDE_MBIST_SOURCE)/rtl/
cp rtl_mbist/mpp_mbist.sv $(WIDE_MBIST_SOURCE)/rtl/
patch -d $(WIDE_MBIST_SOURCE) -p1 -N --fuzz=0 --no-backup-if-mismatch < $(WIDE_MBIST_PATCH) \
  || { rm -rf $(WIDE_MBIST_SOURCE); echo "wide-mbist: $(WIDE_MBIST_PATCH) does not apply"; exit 1; }
printf '%s\n' $(addprefix $(WIDE_MBIST_SOURCE)/,$(RELEASE_RTL_FILES) $(WIDE_MBIST_ADDED)) > $(WIDE_MBIST_DIR)/rtl_files.txt
endef

define wide_mbist_describe
python3 scripts/wide_mbist_design.py --base $(WIDE_DESIGN) --source $(WIDE_MBIST_SOURCE) --copy $(MODE_HEADER_SOURCE) \
  --add $(WIDE_MBIST_ADDED) --bench $(WIDE_MBIST_BENCH) --runs $(WIDE_MBIST_RUNS) \
  --config flow/config_wide_mbist.mk --sdc constraints/func_wide_mbist.sdc -o $(WIDE_MBIST_DESIGN)
endef

# sources alone, then sources with the bench and the description
.PHONY: wide-mbist-rtl wide-mbist-source
wide-mbist-rtl:
	$(MAKE) --no-print-directory DERIVATIVE=wide wide-source
	$(wide_mbist_assemble)
	@echo "wide-mbist-rtl: $(WIDE_MBIST_SOURCE) and $(WIDE_MBIST_DIR)/rtl_files.txt written"

wide-mbist-source: wide-mbist-rtl
	$(MAKE) --no-print-directory wide-mbist-bench
	$(wide_mbist_describe)
	@echo "wide-mbist-source: $(WIDE_MBIST_DESIGN) written"

# The level's synthesis and checks read the assembled sources, made again when any of their inputs changes.
ifeq ($(DERIVATIVE),wide_mbist)
$(filter $(WIDE_MBIST_SOURCE)/%,$(RTL_FILES)) &: $(call content,$(RELEASE_RTL_FILES) $(MODE_HEADER_FUNCTION_PATCH) \
  $(WIDE_ROW_MEMORY) rtl_mbist/mpp_mbist.sv $(WIDE_MBIST_PATCH) scripts/mode_header_design.py scripts/wide_design.py \
  design.json design_1g2.json)
	$(MAKE) --no-print-directory wide-mbist-rtl

$(WIDE_MBIST_DESIGN): $(filter $(WIDE_MBIST_SOURCE)/%,$(RTL_FILES)) \
  $(call content,scripts/wide_mbist_design.py $(WIDE_MBIST_RUNS) flow/config_wide_mbist.mk \
  constraints/func_wide_mbist.sdc tests/bench/dunoon_mpp_tb.sv scripts/wide_mbist_bench.py tests/mbist_bench/added_lines.txt)
	$(MAKE) --no-print-directory wide-mbist-bench
	$(wide_mbist_describe)

signoff early: $(WIDE_MBIST_DESIGN)
endif
