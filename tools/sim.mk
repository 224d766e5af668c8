SIMULATOR_EXE ?= $(shell command -v poppy)
SIM_THREADS ?= 2

# one testbench run: $(call sim_run,FILE_LIST,TOP,DEFINES,PLUSARGS,BUILD_DIR)
# The simulator compiles and runs in one call and keeps its work in BUILD_DIR/cache.
sim_run = $(SIMULATOR_EXE) sim -f $(1) --top $(2) --timescale 1ns/1ps \
  --threads $(SIM_THREADS) --cache $(5)/cache \
  $(foreach define,$(3),+define+$(define)) $(4)
