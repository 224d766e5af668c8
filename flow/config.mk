FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = dunoon_mpp
export PLATFORM = asap7
export WORK_HOME ?= $(PROJECT_DIR)/build/flow

# machine
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1

# libraries
# SLVT is a second flavour for late paths. The flops and clock buffers come from the first one named.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
RAM_DIR = $(FLOW_HOME)/platforms/asap7
# the level's SRAM master, which the constraints, the floorplan, the grid and the checks read; the grades and
# the compact derivative keep fakeram_256x128
export SRAM_MASTER ?= fakeram_256x128
export ADDITIONAL_LEFS = $(RAM_DIR)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_LIBS = $(RAM_DIR)/lib/NLDM/$(SRAM_MASTER).lib

# The port driver of the constraints is an RVT buffer, so its library is read in both corners.
# Every RVT cell is barred below.
DRIVER_SLOW_LIB = $(RAM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
DRIVER_FAST_LIB = $(RAM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(DRIVER_SLOW_LIB) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(DRIVER_FAST_LIB) $(ADDITIONAL_LIBS)

# Cells without a scan twin, latches, asynchronous flops, clock gates and the falling-edge flops stay out.
# Clock gates come only from the RTL. The platform assigns this list unconditionally, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R \
  DFFHQx4_* DFFLQx4_* DFFLQN* SDFL* DFFASRHQN* DHL* DLL* ICG*

# synthesis
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/netlist.v
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
# the grade's clock period in ps, which the constraints read
export CLOCK_PERIOD_PS = 1000

# floorplan
# The generator writes the die, the core and MACRO_PLACEMENT_TCL for the synthesized netlist.
-include $(WORK_HOME)/floorplan/floorplan.mk
# The edge constraints placed the pins of release 1.0. Later releases keep those pins exactly, from the
# list that scripts/pin_placement.py wrote from its final DEF, so the pin placer has none left to place.
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins_keep.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MAX_ROUTING_LAYER = M7
export TNS_END_PERCENT = 100

# placement
# After the first global placement the spare cells are inserted (flow/spare_plan.txt), and the chains
# are stitched by location, before the pins are placed.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/first_placement.tcl
export SPARE_FLOORPLAN = $(WORK_HOME)/floorplan/floorplan.json
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# The nets between the ports and their buffers are kept as placement left them.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_nets.tcl

# Broadcast registers still above 32 loads after placement are cloned at their loads' centroid.
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/clone_broadcast.tcl

# clock tree
# Timing is repaired after the tree, once the port budgets have been set again from its mean arrival.
# The stock flow unsets SDC_FILE in that step, so the path is passed under a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export LAYOUT_SDC = $(SDC_FILE)

# repair margins, in ps
# The final hold slack of the flow came within 1 ps of sign-off's. A hold margin of 15 ps padded some
# 5,500 endpoints that already met hold, most of them scan hops, so 5 ps is kept.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 5

# post-route ECO margins, in ps
# Hold is raised to 10 ps on the extracted layout, where it cost 1,493 buffers and no setup. The same
# margin before routing had cost 1,006 buffers and 12 ps of setup for less gain (runs 07 and 11).
export ECO_SETUP_MARGIN := $(SETUP_SLACK_MARGIN)
export ECO_HOLD_MARGIN := 10

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/finish_layers.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/finish_timing.tcl
