SYNTHESIS_EXE := $(shell command -v gatesyn)
LAYOUT_EXE := $(shell command -v laypnr)
EQUIVALENCE_EXE := $(shell command -v eqcheck)

# clock tree
# The tree builder spends skew on timing unless a bound is given. The port registers must lie within
# 30 ps of the mean arrival, and a bound of 30 ps leaves the builder no reserve for routing, so 50 is set
# unless the configuration gives CTS_SKEW_BOUND_PS.
CTS_ARGS = -max_skew $(or $(CTS_SKEW_BOUND_PS),50)

# HOLD_REPAIR_MISSED_ONLY = 1 on the make command line: hold repair after global route and in the
# post-route ECO on missed endpoints only, which the 1.2 GHz grade tried and left out
ECO_HOLD_ARGS = $(if $(filter 1,$(HOLD_REPAIR_MISSED_ONLY)),-hold_missed_only)
GRT_TOOL_HOOKS = tools/repair_hold.tcl

# stages of the layout flow
# The layout flow is never asked to synthesize, and its synthesis command fails if it ever is.
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK_HOME) \
  OPENROAD_EXE=$(LAYOUT_EXE) YOSYS_EXE=/bin/false CTS_ARGS="$(CTS_ARGS)" \
  $(if $(filter 1,$(HOLD_REPAIR_MISSED_ONLY)),PRE_GLOBAL_ROUTE_TCL=$(abspath tools/repair_hold.tcl))

# Tcl scripts on a saved database
LAYOUT_TCL = $(call layout_tcl,$(NUM_CORES))
layout_tcl = $(LAYOUT_EXE) -no_init -no_splash -threads $(1) -exit

# synthesis
$(SYNTH_DIR)/netlist.v: $(call content,$(RTL_FILES) tools/synth.tcl $(FUNC_SDC_FILES) \
  $(filter-out $(FUNC_SDC_FILES),$(SYNTH_SDC_FILE)) $(DESIGN_CONFIG)) \
  $(SUMS)/rtl.vars $(SUMS)/synth.vars | $(FLOW_VARS)
	@mkdir -p $(SYNTH_DIR)
	. $(FLOW_VARS) && SYNTH_OUT=$(SYNTH_DIR) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_INCLUDE="$(RTL_INCLUDE)" \
	  SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_SDC=$(SYNTH_SDC_FILE) SYNTH_SDC_DIR=/opt/signoff \
	  $(SYNTHESIS_EXE) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log

# reference for the equivalence check, without the scan outputs that only the layout drives
$(EQUIV_DIR)/in/reference.v: $(call content,$(RTL_FILES)) $(SUMS)/rtl.vars | $(FLOW_VARS)
	@mkdir -p $(@D)
	. $(FLOW_VARS) && $(SYNTHESIS_EXE) ref --top $(DESIGN_NAME) $$(printf -- '--lib %s ' $$SLOW_LIB_FILES) \
	  $(foreach folder,$(RTL_INCLUDE),-I $(folder)) $(foreach define,$(RTL_DEFINES),-D $(define)) \
	  --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/reference.findings -o $@ $(RTL_FILES)

# last netlist of the flow, scan outputs taken off as in the reference
$(EQUIV_DIR)/in/netlist.v: $(RESULTS_DIR)/3_place.odb
	@mkdir -p $(@D)
	rm -f $(RESULTS_DIR)/3_place.odb.v
	$(ORFS_MAKE) 3_place.odb.v
	sed -E -e 's/^(\s*)output (\[[0-9]+:0\] )?scan_out;/\1wire \2scan_out;/' \
	  -e '/^module $(DESIGN_NAME)/,/\);/{/^\s*scan_out,?$$/d}' \
	  $(RESULTS_DIR)/3_place.odb.v > $@
	@! grep -q 'output .*scan_out' $@

# Tap cells have no function, so the job leaves them out.
$(EQUIV_DIR)/job.yaml: tools/eqcheck.yaml.in $(SYNTH_DIR)/netlist.v | $(FLOW_VARS)
	@mkdir -p $(EQUIV_DIR)/in
	rm -rf $(EQUIV_DIR)/in/hints && cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	. $(FLOW_VARS) && sed -e 's|@TOP@|$(DESIGN_NAME)|g' -e "s|@LIBERTY@|$${SLOW_LIB_FILES// /, }|" \
	  -e "s|@IGNORED@|$$TAP_CELL_NAME|" -e 's|@THREADS@|$(NUM_CORES)|' $< > $@

# The checker refuses paths through links, so it runs in the real folder with its inputs one folder below.
$(EQUIV_DIR)/pass: $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/in/reference.v $(EQUIV_DIR)/in/netlist.v
	rm -f $@
	cd $(realpath $(EQUIV_DIR)) && $(EQUIVALENCE_EXE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
	touch $@
