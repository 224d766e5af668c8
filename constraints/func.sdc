# units are those of the ASAP7 libraries: ps and fF

# The period is the speed grade's, in ps: 1000 for the 1.0 GHz grade and 833 for the 1.2 GHz grade. Synthesis,
# layout and sign-off each set CLOCK_PERIOD_PS from the grade's configuration, and a reader without it stops here.
if {![info exists ::env(CLOCK_PERIOD_PS)]} {
  error "func.sdc: CLOCK_PERIOD_PS, the grade's clock period in ps, is not set"
}
create_clock -name clk -period $::env(CLOCK_PERIOD_PS) [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan_en is 0 in function, so the scan muxes and the clock gates' test enables are held off
set_case_analysis 0 [get_ports scan_en]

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
  error "func.sdc: no library cell $sram_master is loaded for the row memory's derate (SRAM_MASTER)"
}
set_timing_derate -early 0.90 -cell_delay $row_memory
set_timing_derate -late 1.10 -cell_delay $row_memory

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# source interface, west edge
set_input_delay {*}$outside -max 400 [get_ports src_*]
set_input_delay {*}$outside -min 0 [get_ports src_*]

# committed-row return
set_input_delay {*}$outside -max 500 [get_ports row_*]
set_input_delay {*}$outside -min 0 [get_ports row_*]

# rate control
set_input_delay {*}$outside -max 550 [get_ports rc_*]
set_input_delay {*}$outside -min 0 [get_ports rc_*]

# reset and scan inputs
set_input_delay {*}$outside -max 550 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]

# mode decision
set_output_delay {*}$outside -max 450 [get_ports md_*]
set_output_delay {*}$outside -min 0 [get_ports md_*]

# scan outputs
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
