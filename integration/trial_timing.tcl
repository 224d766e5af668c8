set mode $::env(TRIAL_MODE)
set corner $::env(TRIAL_CORNER)
foreach library $::env(TRIAL_LIBS) {
  read_liberty $library
}

# the routed top with the views, or with the macros as their final netlist and parasitics
switch $mode {
  views {
    read_db $::env(TRIAL_ODB)
    read_spef $::env(TRIAL_SPEF)
  }
  flat {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(FLAT_LEFS)] {
      read_lef $lef
    }
    read_verilog $::env(TRIAL_MACRO_NETLIST)
    read_verilog $::env(TRIAL_NETLIST)
    link_design -hier $::env(DESIGN_NAME)
    read_spef $::env(TRIAL_SPEF)
  }
  default {
    error "trial_timing: TRIAL_MODE must be views or flat, not $mode"
  }
}

# Linked flat, each copy of the macro gets a module name of its own, so there they are found as the
# hierarchical instances of the top.
set macros {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[string first / $name] >= 0} {
    continue
  }
  if {$mode eq "views"} {
    set macro [expr {[get_property $cell ref_name] eq $::env(TRIAL_MACRO)}]
  } else {
    set macro [get_property $cell is_hierarchical]
  }
  if {$macro} {
    lappend macros $name
  }
}
if {$mode eq "flat"} {
  foreach name $macros {
    read_spef -path $name $::env(TRIAL_MACRO_SPEF)
  }
}

# the port budgets follow the built tree
set ::clock_tree_built 1
source $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]

set results [open $::env(TRIAL_OUT) w]
puts $results "mode $mode $corner"

proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1]
  if {$ends eq {}} {
    return "none -"
  }
  set end [lindex $ends 0]
  return [format "%.1f %s" [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  return [expr {$sum / [llength $pins]}]
}

# the top's own registers
set top_clocks {}
foreach pin [all_registers -clock_pins] {
  if {[lsearch -exact $macros [lindex [split [get_full_name $pin] /] 0]] < 0} {
    lappend top_clocks $pin
  }
}
puts $results [format "clock top %.1f" [mean_arrival $top_clocks]]

# paths into and out of each macro, over its functional pins
foreach name $macros {
  set inputs {}
  set outputs {}
  set untimed {}
  set test_inputs {}
  set test_outputs {}
  foreach pin [get_pins $name/*] {
    set port [get_property $pin lib_pin_name]
    if {$mode eq "flat"} {
      set port [lindex [split [get_full_name $pin] /] end]
    }
    if {$port eq "clk" || $port eq "scan_en"} {
      continue
    }
    if {$mode eq "views" && ([get_property $pin lib_pin_name] eq "" || [get_property $pin slack_max] > 1e20)} {
      lappend untimed [get_full_name $pin]
    }
    if {[string match scan_* $port]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
    if {$port eq "test_mode" || [string match mbist_* $port]} {
      if {[get_property $pin direction] eq "input"} {
        lappend test_inputs $pin
      } else {
        lappend test_outputs $pin
      }
    }
  }
  puts $results "pins $name [llength $inputs] [llength $outputs]"
  if {$mode eq "views"} {
    puts $results "untimed $name [llength $untimed] [join [lrange $untimed 0 9]]"
    set into [list -to $inputs]
    puts $results [format "clock $name pin %.1f" [mean_arrival [get_pins $name/clk]]]
  } else {
    set into [list -through $inputs]
    set inside_clocks {}
    set inside_data {}
    # Spare flops have their clock tied low and no arrival, so they stay out of the mean.
    foreach pin [all_registers -clock_pins] {
      if {[string match $name/* [get_full_name $pin]] && ![string match $name/spare_* [get_full_name $pin]]} {
        lappend inside_clocks $pin
      }
    }
    foreach pin [all_registers -data_pins] {
      if {[string match $name/* [get_full_name $pin]]} {
        lappend inside_data $pin
      }
    }
    puts $results [format "clock $name registers %.1f" [mean_arrival $inside_clocks]]
    puts $results "inside $name hold [worst -from $inside_clocks -to $inside_data -path_delay min]"
  }
  puts $results "into $name setup [worst {*}$into -path_delay max]"
  puts $results "into $name hold [worst {*}$into -path_delay min]"
  puts $results "out $name setup [worst -through $outputs -path_delay max]"
  puts $results "out $name hold [worst -through $outputs -path_delay min]"

  # the memory test level's test pins, which the lines above include, once more on their own
  if {$test_inputs ne {} || $test_outputs ne {}} {
    set test_into [list [lindex $into 0] $test_inputs]
    puts $results "test $name into setup [worst {*}$test_into -path_delay max]"
    puts $results "test $name into hold [worst {*}$test_into -path_delay min]"
    puts $results "test $name out setup [worst -through $test_outputs -path_delay max]"
    puts $results "test $name out hold [worst -through $test_outputs -path_delay min]"
  }
}

puts $results "worst setup [worst -path_delay max]"
puts $results "worst hold [worst -path_delay min]"
puts $results "complete"
close $results
