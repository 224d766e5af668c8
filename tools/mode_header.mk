# synthesis of the patched copy at the grade's settings, in a folder of its own
# The copy is made afresh first, because the patch and the frozen RTL are its only inputs.
$(MODE_HEADER_SYNTH_DIR)/netlist.v: $(call content,$(RTL_FILES) $(MODE_HEADER_FUNCTION_PATCH) tools/synth.tcl \
  constraints/func.sdc $(DESIGN_CONFIG)) $(SUMS)/rtl.vars $(SUMS)/synth.vars | $(FLOW_VARS)
	$(MAKE) --no-print-directory mode-header-source
	@mkdir -p $(@D)
	. $(FLOW_VARS) && SYNTH_OUT=$(@D) SYNTH_SOURCES="$(MODE_HEADER_RTL)" SYNTH_INCLUDE="$(RTL_INCLUDE)" \
	  SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_SDC=constraints/func.sdc SYNTH_SDC_DIR=/opt/signoff \
	  $(SYNTHESIS_EXE) tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|PROOF-001' $(@D)/synth.log

# reference of the patched RTL and its proof job, which the own checks of the change copy
$(MODE_HEADER_EQUIV_DIR)/in/reference.v: $(call content,$(RTL_FILES) $(MODE_HEADER_FUNCTION_PATCH)) $(SUMS)/rtl.vars \
  | $(FLOW_VARS)
	$(MAKE) --no-print-directory mode-header-source
	@mkdir -p $(@D)
	. $(FLOW_VARS) && $(SYNTHESIS_EXE) ref --top $(DESIGN_NAME) $$(printf -- '--lib %s ' $$SLOW_LIB_FILES) \
	  $(foreach folder,$(RTL_INCLUDE),-I $(folder)) $(foreach define,$(RTL_DEFINES),-D $(define)) \
	  --remove-port scan_out \
	  --findings $(@D)/reference.findings -o $@ $(MODE_HEADER_RTL)

$(MODE_HEADER_EQUIV_DIR)/job.yaml: tools/eqcheck.yaml.in $(MODE_HEADER_SYNTH_DIR)/netlist.v \
  $(MODE_HEADER_EQUIV_DIR)/in/reference.v | $(FLOW_VARS)
	rm -rf $(@D)/in/hints && cp -r $(MODE_HEADER_SYNTH_DIR)/hints $(@D)/in/hints
	. $(FLOW_VARS) && sed -e 's|@TOP@|$(DESIGN_NAME)|g' -e "s|@LIBERTY@|$${SLOW_LIB_FILES// /, }|" \
	  -e "s|@IGNORED@|$$TAP_CELL_NAME|" -e 's|@THREADS@|$(NUM_CORES)|' $< > $@
