INTEGRATION_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(INTEGRATION_DIR)/..)

export DESIGN_NAME = dunoon_mpp_pair
export PLATFORM = asap7
export WORK_HOME ?= $(PROJECT_DIR)/build/trial/flow

# machine
export NUM_CORES = 4
export SKIP_REPORT_METRICS = 1

# libraries
# Each corner reads the view of dunoon_mpp written for it alone, SS with the slow cells and FF with the fast.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
# views of the macro's speed grade, and that grade's period in ps, which the constraints read
VIEWS_DIR ?= $(PROJECT_DIR)/build/views
export CLOCK_PERIOD_PS ?= 1000
export ADDITIONAL_LEFS = $(VIEWS_DIR)/dunoon_mpp.lef
DRIVER_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
DRIVER_SLOW_LIB = $(DRIVER_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
DRIVER_FAST_LIB = $(DRIVER_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(DRIVER_SLOW_LIB) $(VIEWS_DIR)/dunoon_mpp_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(DRIVER_FAST_LIB) $(VIEWS_DIR)/dunoon_mpp_FF.lib

# The RVT buffer is only the port driver of the constraints. The platform assigns this list
# unconditionally, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R \
  DFFHQx4_* DFFLQx4_* DFFLQN* SDFL* DFFASRHQN* DHL* DLL* ICG*

# synthesis
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/netlist.v
export SDC_FILE = $(INTEGRATION_DIR)/constraints.sdc

# floorplan
export DIE_AREA = 0 0 289.170 204.120
export CORE_AREA = 1.080 1.080 288.090 203.040
export MACRO_PLACEMENT_TCL = $(INTEGRATION_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export MACRO_PLACE_HALO = 2.16 2.16
export IO_CONSTRAINTS = $(INTEGRATION_DIR)/pins.tcl
export PDN_TCL = $(INTEGRATION_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M7
export TNS_END_PERCENT = 100

# placement
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# clock tree
# Timing is repaired after the tree, once the port budgets have been set again from its mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(INTEGRATION_DIR)/cts_repair.tcl
export LAYOUT_SDC = $(SDC_FILE)

# repair margins, in ps, as in the block
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 5

# the macros' own cells and row memory in place of their views, for flat timing
# SRAM_MASTER is the macro's, and the constraints read it for the row memory's derate.
RAM_DIR = $(FLOW_HOME)/platforms/asap7
export SRAM_MASTER ?= fakeram_256x128
export FLAT_LEFS = $(filter-out $(VIEWS_DIR)/%,$(ADDITIONAL_LEFS)) $(RAM_DIR)/lef/$(SRAM_MASTER).lef
export FLAT_SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(DRIVER_SLOW_LIB) $(RAM_DIR)/lib/NLDM/$(SRAM_MASTER).lib
export FLAT_FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(DRIVER_FAST_LIB) $(RAM_DIR)/lib/NLDM/$(SRAM_MASTER).lib
