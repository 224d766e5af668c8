# setup at the slow corner of a layout under the functional constraints of the grade being built
# Before the tree the clock is ideal and the parasitics are estimated from the placement. After it the
# clock is propagated, from the extracted parasitics where a SPEF is given.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(PATHS_ODB)

set ideal [expr {[info exists ::env(PATHS_IDEAL)] && $::env(PATHS_IDEAL) eq "1"}]
if {!$ideal} {
  set ::clock_tree_built 1
}
read_sdc $::env(PATHS_SDC)
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  read_spef $::env(PATHS_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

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
