# Dunoon-MPP compact derivative: the configuration of the 1.0 GHz grade in the compact outline, with its own
# pins and spare plan, built from release 1.4's RTL in a work folder and results folder of its own. Only what
# differs stands here; the specification's section "Compact derivative" gives the reasons.
DERIVATIVE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export WORK_HOME ?= $(abspath $(DERIVATIVE_DIR)/..)/build/flow_compact
include $(DERIVATIVE_DIR)/config.mk

export FLOW_VARIANT = compact

# floorplan: the largest outline inside the slot, channels as narrow as their nets allow
export FLOORPLAN_OUTLINE = compact

# pins of release 1.0 moved onto this outline by scripts/pin_map.py
export PIN_LIST = $(DERIVATIVE_DIR)/pins_compact.txt

# spare groups on a 15 um grid, to keep 1 to 2% of the cells in the smaller regions
export SPARE_PLAN_FILE = $(DERIVATIVE_DIR)/spare_plan_compact.txt

# The cells at the start of placement fill 64% of the standard-cell area outside the SRAM block and its
# channels, above the platform's placement density of 60%.
export PLACE_DENSITY = 0.72

# The post-route hold repair left one scan input 0.2 ps under the 10 ps margin (run 39), so each endpoint
# that it leaves under the margin gets a buffer before its pin.
export ECO_HOLD_MEND = BUFx2_ASAP7_75t_L
