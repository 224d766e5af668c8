source [file join [file dirname [file normalize [info script]]] func_wide_mbist.sdc]

# scan_en stays free through layout, as in flow.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_en]

# layout only
# test_mode is given 50 ps less, so that the repair after the tree works on its path into mbist_fail, which
# otherwise ends as the block's worst.
set_input_delay {*}$outside -max 600 [get_ports test_mode]
