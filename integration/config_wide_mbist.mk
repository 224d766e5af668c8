# trial top of two macros of the wide-word derivative with the memory test, which keep the compact macro's
# outline (98.010 x 156.600 um) and pins, five test pins added on its east edge
LEVEL_PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export WORK_HOME ?= $(LEVEL_PROJECT_DIR)/build/trial_wide_mbist/flow
VIEWS_DIR ?= $(LEVEL_PROJECT_DIR)/build/views_wide_mbist
export SRAM_MASTER = fakeram7_256x256
include $(LEVEL_PROJECT_DIR)/integration/config.mk

# floorplan
# the die and channels of the compact trial top, from integration/config_compact.mk
export DIE_AREA = 0 0 263.898 183.060
export CORE_AREA = 1.080 1.080 262.818 181.980
export MACRO_PLACEMENT_TCL = $(INTEGRATION_DIR)/macros_wide_mbist.tcl
