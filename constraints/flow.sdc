source [file join [file dirname [file normalize [info script]]] func.sdc]

# scan_en stays free through layout, so that the shift paths along the chains get their hold repair in the same runs
unset_case_analysis [get_ports scan_en]

# scan_en is timed by the shift mode at 10 ns, so in layout it is given the whole cycle from the clock edge
set_input_delay {*}$outside -max 0 [get_ports scan_en]
