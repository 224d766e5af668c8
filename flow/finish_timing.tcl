# The final report reads the extracted parasitics once, which leaves the fast corner off by a few ps.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report [open $::env(REPORTS_DIR)/6_timing.rpt w]
foreach corner $::env(CORNERS) {
  puts $report [format "%-5s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report

report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 \
  > $::env(REPORTS_DIR)/6_paths_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 \
  > $::env(REPORTS_DIR)/6_paths_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_electrical.rpt

source [file join [file dirname [info script]] check_trees.tcl]
