source [file join [file dirname [file normalize [info script]]] func_wide_mbist.sdc]

# synthesis only
# test_mode is given 100 ps less, because its tree to the 512 bypass selects is built only in layout and took
# about 110 ps there. With the full budget the compare behind the bypass came out two levels deeper.
set_input_delay {*}$outside -max 650 [get_ports test_mode]
