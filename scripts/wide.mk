# Wide-word derivative: release 1.4's patched copy with the wide row memory (rtl_wide/) in place of the
# four-bank one, and a design description of its own
WIDE_DIR ?= build/wide
WIDE_DESIGN = $(WIDE_DIR)/design.json
WIDE_ROW_MEMORY = rtl_wide/mpp_row_memory.sv

define wide_design
python3 scripts/wide_design.py --base $(MODE_HEADER_SOURCE)/design.json \
  --replace $(MODE_HEADER_SOURCE)/rtl/mpp_row_memory.sv=$(WIDE_ROW_MEMORY) --macro fakeram7_256x256 \
  --config flow/config_wide.mk -o $(WIDE_DESIGN)
endef

# the patched copy, then the description that points at it and at the wide row memory
.PHONY: wide-source
wide-source:
	$(MAKE) --no-print-directory DERIVATIVE= mode-header-source
	$(wide_design)
	@echo "wide-source: $(WIDE_DESIGN) and $(WIDE_DIR)/rtl_files.txt written"

# The derivative's sign-off reads the description, so a build from a clean checkout writes it with the copy.
ifeq ($(DERIVATIVE),wide)
$(WIDE_DESIGN): $(filter $(MODE_HEADER_SOURCE)/%,$(RTL_FILES)) \
  $(call content,$(WIDE_ROW_MEMORY) scripts/wide_design.py flow/config_wide.mk)
	$(wide_design)

signoff early: $(WIDE_DESIGN)
endif
