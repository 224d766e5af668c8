# Dunoon-MPP wide-word derivative with the memory test: the wide-word derivative's settings, with five test pins
# more and the test logic, in a work folder and results folder of its own. Only what differs from the 1.0 GHz
# grade stands here.
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export WORK_HOME ?= $(abspath $(LEVEL_DIR)/..)/build/flow_wide_mbist
export SRAM_MASTER = fakeram7_256x256
include $(LEVEL_DIR)/config.mk

export FLOW_VARIANT = wide_mbist

# constraints
# func.sdc has no budget for the test pins, so the level reads it through a file that adds them. Synthesis and
# layout each read a copy that gives test_mode less time, because its path into mbist_fail ends as the worst.
FUNC_SDC = constraints/func_wide_mbist.sdc
SYNTH_SDC_FILE = constraints/synth_wide_mbist.sdc
export SDC_FILE = $(PROJECT_DIR)/constraints/flow_wide_mbist.sdc

# floorplan
# With the test logic 776 nets leave the channel, not 742, because the compare reads the 16 upper bits of each
# SRAM and the test writes them. By the rule that would widen the channel to 16.2 um and move bank 1, so the
# channel is held at the wide-word derivative's 15.444 um and both SRAMs stay where they are there. Global
# routing is then a track short on a few edges at the channel's mouth, which detailed routing clears.
export FLOORPLAN_OUTLINE = compact
export FLOORPLAN_CHANNEL = 15.444

# the compact pins, with the test pins beside the SRAM row on the east edge
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins_wide_mbist.tcl
export PIN_LIST = $(LEVEL_DIR)/pins_wide_mbist.txt

# placement
export SPARE_PLAN_FILE = $(LEVEL_DIR)/spare_plan_wide_mbist.txt
export PLACE_DENSITY = 0.72

# post-route ECO
export ECO_HOLD_MEND = BUFx2_ASAP7_75t_L
