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

# the known risks at a shorter period, worst setup slack of each
if {[info exists ::env(PATHS_RISKS)] && $::env(PATHS_RISKS) eq "1"} {
  set risks {
    {SAD accumulators} to {^cost_unit\.(group_sad|sad)\[}
    {step and force broadcast to the lanes} to {_path\.(lanes\[\d+\]\.unit\.(step|step_upper|force)_l[45]|late\[\d+\]\.forced\.force_late)}
    {SRAM read data} from {^row_memory\.memories\[\d+\]\.sram$}
    {SRAM address, data and enables} to {^row_memory\.memories\[\d+\]\.(sram|gate\.icg)$}
    {cost and rate products} to {^cost_unit\.(product|fallback_product|rate_cost)\[}
  }
  # the memory test's compare and controller, in a level that has them
  set memory_test [expr {[llength [get_ports -quiet test_mode]] > 0}]
  if {$memory_test} {
    lappend risks {memory test compare into mbist_fail} to {^row_memory\.mbist\.mbist_fail\[} \
      {memory test controller} from {^row_memory\.mbist\.(state|element|count|checkerboard|write_phase)}
  }
  # the database escapes the brackets of flat names
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend names [string map {\\ {}} [$inst getName]]
  }
  set summary [open $::env(PATHS_SUMMARY) a]
  foreach {risk direction pattern} $risks {
    set cells {}
    foreach name $names {
      if {[regexp $pattern $name]} {
        lappend cells [get_cells $name]
      }
    }
    if {$cells eq {}} {
      error "report_paths: no cell matches the risk '$risk'"
    }
    set path [lindex [find_timing_paths -path_delay max -$direction $cells -group_path_count 1] 0]
    puts $summary [format "  %-40s %6.1f ps, %d cells" $risk [sta::time_sta_ui [$path slack]] [llength $cells]]
  }
  set port_risks {
    {src_ inputs} src_* from
    {row_ inputs} row_* from
    {rc_ inputs} rc_* from
    {md_ outputs} md_* to
  }
  if {$memory_test} {
    lappend port_risks {test_mode input} test_mode from {mbist_start input} mbist_start from \
      {mbist_ outputs} {mbist_done mbist_fail*} to
  }
  foreach {risk ports direction} $port_risks {
    set path [lindex [find_timing_paths -path_delay max -$direction [get_ports $ports] -group_path_count 1] 0]
    puts $summary [format "  %-40s %6.1f ps" $risk [sta::time_sta_ui [$path slack]]]
  }
  close $summary
}
