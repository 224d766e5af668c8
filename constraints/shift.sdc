# units are those of the ASAP7 libraries: ps and fF

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan_en is 1 through the whole shift, which opens every clock gate and selects the scan inputs of the flops
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the row memory has a typical view only, so it takes twice the derate of the cells
# The master is the level's SRAM_MASTER. A name that matches no loaded cell stops here, because the derate would
# otherwise be left out without a word.
set sram_master fakeram_256x128
if {[info exists ::env(SRAM_MASTER)]} {
  set sram_master $::env(SRAM_MASTER)
}
set row_memory [get_lib_cells -quiet */$sram_master]
if {![llength $row_memory]} {
  error "shift.sdc: no library cell $sram_master is loaded for the row memory's derate (SRAM_MASTER)"
}
set_timing_derate -early 0.90 -cell_delay $row_memory
set_timing_derate -late 1.10 -cell_delay $row_memory

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port, scan and functional alike
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
