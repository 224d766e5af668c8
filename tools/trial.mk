# the layout flow on the trial top, with its own configuration and work folder
TRIAL_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TRIAL_CONFIG) WORK_HOME=$(TRIAL_WORK) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
  CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
  OPENROAD_EXE=$(LAYOUT_EXE) YOSYS_EXE=/bin/false CTS_ARGS="$(CTS_ARGS)"

# synthesis of the top registers, with the macros as their SS view
$(TRIAL_SYNTH)/netlist.v: $(call content,$(TRIAL_RTL) integration/constraints.sdc tools/synth.tcl) \
  $(VIEWS_DIR)/$(DESIGN_NAME)_SS.lib \
  | $(TRIAL_VARS)
	@mkdir -p $(@D)
	. $(TRIAL_VARS) && SYNTH_OUT=$(@D) SYNTH_SOURCES="$(TRIAL_RTL)" SYNTH_INCLUDE= SYNTH_DEFINES= \
	  SYNTH_SDC=integration/constraints.sdc SYNTH_SDC_DIR=/opt/signoff \
	  $(SYNTHESIS_EXE) tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
