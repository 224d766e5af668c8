# units are those of the ASAP7 libraries: ps and fF

# The timing models are written from this file alone. It sets no driving cell, because the model would add
# that cell's delay to every arc, and no uncertainty, which the top applies itself.
# scan_en is left free, so that the models keep the scan arcs that the shift mode of the top times.
# the period of the speed grade whose views are written, as in func.sdc
if {![info exists ::env(CLOCK_PERIOD_PS)]} {
  error "views.sdc: CLOCK_PERIOD_PS, the grade's clock period in ps, is not set"
}
create_clock -name clk -period $::env(CLOCK_PERIOD_PS) [get_ports clk]
set_propagated_clock [get_clocks clk]

# The setup and hold tables of the models hold the macro's clock tree and input paths, where the top's derate
# cannot reach, so they are written with the derates of the function mode. Clock-to-output arcs come out
# without derate, and the top derates them as cell arcs.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the row memory, the level's SRAM_MASTER, at twice the derate of the cells as in func.sdc
set sram_master fakeram_256x128
if {[info exists ::env(SRAM_MASTER)]} {
  set sram_master $::env(SRAM_MASTER)
}
set row_memory [get_lib_cells -quiet */$sram_master]
if {![llength $row_memory]} {
  error "views.sdc: no library cell $sram_master is loaded for the row memory's derate (SRAM_MASTER)"
}
set_timing_derate -early 0.90 -cell_delay $row_memory
set_timing_derate -late 1.10 -cell_delay $row_memory
