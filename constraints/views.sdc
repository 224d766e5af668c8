# units are those of the ASAP7 libraries: ps and fF

# The timing models are written from this file alone. It sets no driving cell, because the model would add
# that cell's delay to every arc, and no uncertainty or derate, because the top applies its own to the macro.
# scan_en is left free, so that the models keep the scan arcs that the shift mode of the top times.
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]
