# Dunoon-MPP 1.2 GHz grade: the configuration of the 1.0 GHz grade at a period of 833 ps, in the same outline
# and with the same pins, built in a work folder and results folder of its own. Only what differs stands here.
GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export WORK_HOME ?= $(abspath $(GRADE_DIR)/..)/build/flow_1g2
include $(GRADE_DIR)/config.mk

export FLOW_VARIANT = 1g2
export CLOCK_PERIOD_PS = 833
