# the functional constraints, with the budgets of the memory test's pins, which func.sdc does not name
source [file join [file dirname [file normalize [info script]]] func.sdc]

# test mode and memory test, east edge
# Both inputs are left free in function, so their paths into the bypass, the compare and the controller are timed.
set_input_delay {*}$outside -max 550 [get_ports {test_mode mbist_start}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode mbist_start}]
set_output_delay {*}$outside -max 450 [get_ports {mbist_done mbist_fail*}]
set_output_delay {*}$outside -min 0 [get_ports {mbist_done mbist_fail*}]
