# units are those of the ASAP7 libraries: ps and fF

# the period of the speed grade whose views the top reads, as in the macro's func.sdc
if {![info exists ::env(CLOCK_PERIOD_PS)]} {
  error "constraints.sdc: CLOCK_PERIOD_PS, the grade's clock period in ps, is not set"
}
create_clock -name clk -period $::env(CLOCK_PERIOD_PS) [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan_en is 0 in function, also inside the macros when they are timed flat
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The row memory inside the macros, the level's SRAM_MASTER, has a typical view only, so it takes twice the
# derate of the cells. Its cells are loaded only when the macros are timed flat, which is when the macro's own
# view is not. Timed flat, a master that matches no loaded cell stops here, or the derate would be left out.
set sram_master fakeram_256x128
if {[info exists ::env(SRAM_MASTER)]} {
  set sram_master $::env(SRAM_MASTER)
}
set row_memory [get_lib_cells -quiet */$sram_master]
if {[llength $row_memory]} {
  set_timing_derate -early 0.90 -cell_delay $row_memory
  set_timing_derate -late 1.10 -cell_delay $row_memory
} elseif {![llength [get_lib_cells -quiet */dunoon_mpp]]} {
  error "constraints.sdc: macros timed flat, but no library cell $sram_master for the row memory's derate (SRAM_MASTER)"
}

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every eye interface, scan included
# The far side of each port is taken as a register of the SoC on the same tree, whose clock to output
# and wire give at least 100 ps towards hold in either direction.
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 500 $inputs
set_input_delay {*}$outside -min 100 $inputs
set_output_delay {*}$outside -max 500 [all_outputs]
set_output_delay {*}$outside -min 100 [all_outputs]
