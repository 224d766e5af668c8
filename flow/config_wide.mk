# Dunoon-MPP wide-word derivative: the compact derivative with its committed row in two fakeram7_256x256
# SRAMs in place of four fakeram_256x128, built from release 1.4's RTL with the wide row memory, in a work
# folder and results folder of its own. Only what differs from the 1.0 GHz grade stands here; the
# specification's section "Wide-word derivative" gives the reasons.
DERIVATIVE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export WORK_HOME ?= $(abspath $(DERIVATIVE_DIR)/..)/build/flow_wide
export SRAM_MASTER = fakeram7_256x256
include $(DERIVATIVE_DIR)/config.mk

export FLOW_VARIANT = wide

# floorplan: the compact derivative's outline, with the two SRAMs around one pin channel
export FLOORPLAN_OUTLINE = compact

# the compact derivative's pins, unchanged
export PIN_LIST = $(DERIVATIVE_DIR)/pins_compact.txt

# spare groups for the regions of this arrangement
export SPARE_PLAN_FILE = $(DERIVATIVE_DIR)/spare_plan_wide.txt

export PLACE_DENSITY = 0.72

export ECO_HOLD_MEND = BUFx2_ASAP7_75t_L
