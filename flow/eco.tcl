define_corners {*}$::env(CORNERS)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_IN)

# The constraints are those that the final report reads, written after global route with the port budgets
# referred to registers chosen once the tree was built. Read afresh here, before any parasitics, they chose
# another reference register, whose clock came 3.2 ps later at FF once extracted, so the ECO read 3.2 ps more
# hold on input ports than the final report (run 28). scan_en is free in both, so shift paths are timed too.
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set block [ord::get_db_block]

# extraction, read for each corner
proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}

proc figures {} {
  set figures [dict create]
  foreach corner $::env(CORNERS) {
    dict set figures $corner [list [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  dict set figures limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  dict set figures cells [llength [[ord::get_db_block] getInsts]]
  dict set figures area [rsz::design_area]
  return $figures
}

# endpoints under a margin at either corner
proc endpoints_under {path_delay margin} {
  set endpoints [dict create]
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max [expr {$margin - 0.001}]] {
      dict set endpoints [get_full_name [$path pin]] 1
    }
  }
  return [dict size $endpoints]
}

extract
set before [figures]
set setup_ends [endpoints_under max $setup_margin]
set hold_ends [endpoints_under min $hold_margin]
lassign [dict get $before limits] slew_count capacitance_count fanout_count
set limit_count [expr {$slew_count + $capacitance_count + $fanout_count}]

set report [open $::env(ECO_REPORT) w]
puts $report "margins: setup $setup_margin ps, hold $hold_margin ps"
puts $report "below them: $setup_ends setup and $hold_ends hold endpoints, $slew_count slew,\
  $capacitance_count capacitance and $fanout_count fanout violations"

if {$setup_ends == 0 && $hold_ends == 0 && $limit_count == 0} {
  puts $report "nothing lies below the margins, so the routed database is copied unchanged"
  close $report
  file copy -force $::env(ECO_IN) $::env(ECO_OUT)
  exit
}

# cells as routed, to tell the new, resized and moved ones afterwards
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}

global_route -start_incremental
if {$limit_count > 0} {
  repair_design
}
if {$setup_ends > 0} {
  repair_timing -setup -setup_margin $setup_margin -verbose
}
if {$hold_ends > 0} {
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose {*}$::env(ECO_HOLD_ARGS)
}

# Hold repair can stop with a few endpoints just under its margin. Where the configuration names a buffer in
# ECO_HOLD_MEND, each such endpoint gets one before its pin.
set mended 0
if {$hold_ends > 0 && [info exists ::env(ECO_HOLD_MEND)] && $::env(ECO_HOLD_MEND) ne ""} {
  set mend_cell [lindex [get_lib_cells */$::env(ECO_HOLD_MEND)] 0]
  if {$mend_cell eq ""} {
    error "eco: no buffer $::env(ECO_HOLD_MEND) for ECO_HOLD_MEND"
  }
  set left [dict create]
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max [expr {$hold_margin - 0.001}]] {
      dict set left [get_full_name [$path pin]] 1
    }
  }
  foreach pin_name [lsort [dict keys $left]] {
    insert_buffer -buffer_cell $mend_cell -load_pins [get_pins $pin_name] -buffer_name hold_mend \
      -net_name hold_mend_net
    incr mended
  }
}

set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}

# Only the new and resized cells may move in legalization, so the rest keep their wires.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added && $inst ni $resized} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched [dict create]
set moved 0
foreach inst [concat $added $resized] {
  if {$inst in $resized && [dict get $locations [$inst getName]] ne [$inst getLocation]} {
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

detailed_route -output_drc $::env(ECO_DRC) -verbose 1
check_antennas

# The router's report is empty when no violation is left.
set violations 0
if {[file exists $::env(ECO_DRC)] && [file size $::env(ECO_DRC)] > 0} {
  set drc [open $::env(ECO_DRC)]
  set violations [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
  if {$violations == 0} {
    error "eco: $::env(ECO_DRC) is not empty but lists no violation that this script can read"
  }
}

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 \
    && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}

extract
set after [figures]

puts $report "cells: [llength $added] added, [llength $resized] resized ($moved of them moved)"
if {$mended > 0} {
  puts $report "hold endpoints that the repair left under its margin, given a $::env(ECO_HOLD_MEND) each: $mended"
}
puts $report "nets rerouted: [dict size $touched] whose pins changed; left: $violations routing violations, $unrouted unrouted nets"
puts $report [format "%-8s %-6s %10s %12s %10s %12s %6s %6s %6s %7s %10s" "" corner "setup WNS" "setup TNS" \
  "hold WNS" "hold TNS" slew cap fanout cells "area um2"]
foreach stage {before after} {
  set stage_figures [set $stage]
  foreach corner $::env(CORNERS) {
    lassign [dict get $stage_figures $corner] setup_wns setup_tns hold_wns hold_tns
    lassign [dict get $stage_figures limits] slew capacitance fanout
    puts $report [format "%-8s %-6s %10.1f %12.1f %10.1f %12.1f %6d %6d %6d %7d %10.1f" $stage $corner $setup_wns \
      $setup_tns $hold_wns $hold_tns $slew $capacitance $fanout [dict get $stage_figures cells] \
      [expr {[dict get $stage_figures area] * 1e12}]]
  }
}
close $report

if {$violations > 0 || $unrouted > 0} {
  error "eco: $violations routing violations and $unrouted unrouted nets left after the ECO"
}
write_db $::env(ECO_OUT)
