# scan chains as a DEF scan view, traced in the netlist, and the test protocol and patterns in STIL
# The scan test writes the patterns, and its make file names them.
SCAN_PATTERNS ?= $(CHECKS_DIR)/scan-test/patterns.json

# The release's views come from the change's layout, so their patterns come from the change's own scan test.
ifeq ($(PATCH)$(DERIVATIVE),)
SCAN_VIEW_JSON = $(patsubst $(CHECKS_DIR)/%,$(MODE_HEADER_CHECKS_DIR)/%,$(SCAN_PATTERNS))
ifneq ($(abspath $(SCAN_VIEW_JSON)),$(abspath $(SCAN_PATTERNS)))
$(SCAN_VIEW_JSON): FORCE
	$(MAKE) --no-print-directory $(MODE_HEADER_CHECKED) $@
endif
else
SCAN_VIEW_JSON = $(SCAN_PATTERNS)
endif

SCAN_VIEW_DEF = $(VIEWS_DIR)/$(DESIGN_NAME).scandef
SCAN_VIEW_PROTOCOL = $(VIEWS_DIR)/$(DESIGN_NAME).stil
SCAN_VIEW_PATTERNS = $(VIEWS_DIR)/$(DESIGN_NAME)_patterns.stil
SCAN_VIEW_FAULTS = $(VIEWS_DIR)/scan_faults

$(SCAN_VIEW_DEF): $(VIEW_RESULTS)/6_final.v $(VIEW_RESULTS)/scan_chains.txt $(call content,scripts/scan_def.py)
	@mkdir -p $(@D)
	python3 scripts/scan_def.py --netlist $(VIEW_RESULTS)/6_final.v --chains $(VIEW_RESULTS)/scan_chains.txt -o $@

$(SCAN_VIEW_PROTOCOL): $(SCAN_VIEW_DEF) $(call content,scripts/scan_stil.py scripts/check_scan_def.py)
	python3 scripts/scan_stil.py protocol --netlist $(VIEW_RESULTS)/6_final.v --scan-def $< $(SCAN_CONSTANT_OPTIONS) -o $@

$(SCAN_VIEW_PATTERNS): $(SCAN_VIEW_PROTOCOL) $(SCAN_VIEW_JSON) $(call content,scripts/scan_stil.py)
	python3 scripts/scan_stil.py patterns --protocol $< --patterns $(SCAN_VIEW_JSON) -o $@

# one edited copy that the check must fail with the expected line: $(call scan_fault,NAME,COMMAND,PATTERN)
define scan_fault
@$(2) > $(SCAN_VIEW_FAULTS)/$(1).rpt 2>&1; status=$$?; \
if [ $$status -ne 0 ] && grep -qE '$(3)' $(SCAN_VIEW_FAULTS)/$(1).rpt; then \
  grep -m 1 -E '$(3)' $(SCAN_VIEW_FAULTS)/$(1).rpt | cut -c 1-200 >> $@.new; \
  echo "scan fault $(1): fails as expected (exit $$status)" >> $@.new; \
else \
  tail -n 5 $(SCAN_VIEW_FAULTS)/$(1).rpt; \
  echo "scan fault $(1): NOT caught, no '$(3)' (exit $$status), see $(SCAN_VIEW_FAULTS)/$(1).rpt"; exit 1; \
fi
endef

SCAN_STIL_CHECK = python3 scripts/scan_stil.py check --netlist $(VIEW_RESULTS)/6_final.v --scan-def $(SCAN_VIEW_DEF) \
  $(SCAN_CONSTANT_OPTIONS)

# the chains traced against the scan DEF, then both STIL files against it, then two edited STIL files, and a third
# where the level holds inputs: the capture holding the first of them at the other value
$(VIEWS_DIR)/scan_check.rpt: $(SCAN_VIEW_DEF) $(SCAN_VIEW_PROTOCOL) $(SCAN_VIEW_PATTERNS) \
  $(call content,scripts/check_scan_def.py scripts/scan_stil.py $(VIEW_PATCH))
	@rm -rf $(SCAN_VIEW_FAULTS) && mkdir -p $(SCAN_VIEW_FAULTS)
	python3 scripts/check_scan_def.py --netlist $(VIEW_RESULTS)/6_final.v --scan-def $(SCAN_VIEW_DEF) \
	  $(if $(VIEW_PATCH),--patch $(VIEW_PATCH)) > $@.new || { cat $@.new; exit 1; }
	echo >> $@.new
	$(SCAN_STIL_CHECK) --protocol $(SCAN_VIEW_PROTOCOL) --patterns $(SCAN_VIEW_PATTERNS) >> $@.new \
	  || { cat $@.new; exit 1; }
	echo >> $@.new
	awk '!done && /ScanInversion [01];/{sub(/[01];/, /0;/ ? "1;" : "0;"); done=1} {print}' \
	  $(SCAN_VIEW_PROTOCOL) > $(SCAN_VIEW_FAULTS)/inversion.stil
	$(call scan_fault,inversion,$(SCAN_STIL_CHECK) --protocol $(SCAN_VIEW_FAULTS)/inversion.stil,^FAIL: chain0: ScanInversion [01])
	awk '/Call "load_unload"/{call=1} call && !done && /^ *[01]+$$/{sub(/[01]/, ""); done=1} {print}' \
	  $(SCAN_VIEW_PATTERNS) > $(SCAN_VIEW_FAULTS)/short_load.stil
	$(call scan_fault,short_load,$(SCAN_STIL_CHECK) --protocol $(SCAN_VIEW_PROTOCOL) \
	  --patterns $(SCAN_VIEW_FAULTS)/short_load.stil,^FAIL: load_unload 0: scan_in\[0\] has [0-9]+ bits)
ifneq ($(SCAN_CONSTANTS),)
	awk '/^  "capture" \{/{capture=1} capture && !done && /"constant_inputs"=[01]/{sub(/=[01]/, /=1/ ? "=0" : "=1"); done=1} \
	  {print}' $(SCAN_VIEW_PROTOCOL) > $(SCAN_VIEW_FAULTS)/released.stil
	$(call scan_fault,released,$(SCAN_STIL_CHECK) --protocol $(SCAN_VIEW_FAULTS)/released.stil,^FAIL: capture: constant_inputs held at)
endif
	rm -rf $(SCAN_VIEW_FAULTS)
	mv $@.new $@
	cat $@

# The same check on any netlist and chain record, with two damaged copies of the scan DEF that must fail: two
# flops of chain 1 swapped, and a flop of chain 2 left out.
SCAN_DEF_CHECK_DIR = $(CHECKS_DIR)/scan-def
SCAN_DEF_CHECKED = $(SCAN_DEF_CHECK_DIR)/$(DESIGN_NAME).scandef
SCAN_DEF_SWAP = /^- /{chain=$$2; flop=-1} /\( IN /{flop++} \
  chain == "chain1" && flop == 10 && /\( IN /{held=$$0; next} {print} chain == "chain1" && flop == 11 && /\( IN /{print held}
SCAN_DEF_DROP = /^- /{chain=$$2; flop=-1} /\( IN /{flop++} chain == "chain2" && flop == 100 && /\( IN /{next} {print}

$(SCAN_DEF_CHECKED): $(CHECKED_NETLIST) $(CHECKED_CHAINS) $(call content,scripts/scan_def.py)
	@mkdir -p $(@D)
	python3 scripts/scan_def.py --netlist $(CHECKED_NETLIST) --chains $(CHECKED_CHAINS) -o $@

define scan_def_fault
@awk '$(2)' $(SCAN_DEF_CHECKED) > $(SCAN_DEF_CHECK_DIR)/$(1).scandef
@test "$$(diff $(SCAN_DEF_CHECKED) $(SCAN_DEF_CHECK_DIR)/$(1).scandef | grep -c '^[<>]')" -eq $(3) \
  || { echo "scan DEF fault $(1): the edit did not change $(3) lines"; exit 1; }
@python3 scripts/check_scan_def.py --netlist $(CHECKED_NETLIST) --scan-def $(SCAN_DEF_CHECK_DIR)/$(1).scandef \
  > $(SCAN_DEF_CHECK_DIR)/$(1).rpt 2>&1; status=$$?; \
if [ $$status -ne 0 ] && grep -qE '$(4)' $(SCAN_DEF_CHECK_DIR)/$(1).rpt; then \
  grep -m 1 -E '$(4)' $(SCAN_DEF_CHECK_DIR)/$(1).rpt | cut -c 1-200; echo "scan DEF fault $(1): fails as expected (exit $$status)"; \
else \
  tail -n 5 $(SCAN_DEF_CHECK_DIR)/$(1).rpt; \
  echo "scan DEF fault $(1): NOT caught, no '$(4)' (exit $$status), see $(SCAN_DEF_CHECK_DIR)/$(1).rpt"; exit 1; \
fi
endef

define scan_def_faults
$(call scan_def_fault,swapped,$(SCAN_DEF_SWAP),2,^FAIL: chain1: order differs at index 10: )
$(call scan_def_fault,dropped,$(SCAN_DEF_DROP),1,^FAIL: chain2: flop not listed: .* at index 100)
endef

.PHONY: check-scan-def check-scan-def-fault
check-scan-def: $(SCAN_DEF_CHECKED) $(call content,scripts/check_scan_def.py $(CHECKED_PATCH))
	python3 scripts/check_scan_def.py --netlist $(CHECKED_NETLIST) --scan-def $(SCAN_DEF_CHECKED) \
	  $(if $(CHECKED_PATCH),--patch $(CHECKED_PATCH)) > $(SCAN_DEF_CHECK_DIR)/check.rpt || { cat $(SCAN_DEF_CHECK_DIR)/check.rpt; exit 1; }
	@cat $(SCAN_DEF_CHECK_DIR)/check.rpt
	$(scan_def_faults)

check-scan-def-fault: $(SCAN_DEF_CHECKED) $(call content,scripts/check_scan_def.py)
	$(scan_def_faults)
