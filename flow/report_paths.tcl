# setup at the slow corner of a routed layout under the functional constraints of the grade being built
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(PATHS_ODB)

set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# failing endpoints in bands of 20 ps
set bands [dict create]
set failing 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set band [expr {int(floor([sta::time_sta_ui [$path slack]] / 20.0)) * 20}]
  dict incr bands $band
  incr failing
}

set summary [open $::env(PATHS_SUMMARY) w]
puts $summary [format "period %s ps, setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
  $::env(CLOCK_PERIOD_PS) [worst_slack -max] [total_negative_slack -max] $failing]
foreach band [lsort -integer [dict keys $bands]] {
  puts $summary [format "  %4d to %4d ps: %d" $band [expr {$band + 20}] [dict get $bands $band]]
}
close $summary

report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 \
  > $::env(PATHS_REPORT)
