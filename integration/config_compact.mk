# trial top of two compact macros (98.010 x 156.600 um), otherwise as in config.mk
COMPACT_PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export WORK_HOME ?= $(COMPACT_PROJECT_DIR)/build/trial_compact/flow
VIEWS_DIR ?= $(COMPACT_PROJECT_DIR)/build/views_compact
include $(COMPACT_PROJECT_DIR)/integration/config.mk

# floorplan
# The channels are those of the release top: 19.656 um outside each copy, 16.2 um below, 8.1 um above
# and 1.08 um of core margin. The centre channel is the narrowest at least as wide as the release's
# 25.326 um that keeps right_eye on the 1.728 um grid, 26.406 um.
export DIE_AREA = 0 0 263.898 183.060
export CORE_AREA = 1.080 1.080 262.818 181.980
export MACRO_PLACEMENT_TCL = $(INTEGRATION_DIR)/macros_compact.tcl
