set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "check_placed: FAIL $message"
}

# The getters of an SDC read here record every pattern that matches nothing, where the timer would only warn.
set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
set unmatched {}
namespace eval check_placed_original {}

proc strict_getter {command args} {
  set found [::check_placed_original::$command {*}$args]
  if {$found eq {} && "-quiet" ni $args} {
    lappend ::unmatched "$::reading: $command [lindex $args end]"
  }
  return $found
}

proc read_strict_sdc {file} {
  set ::reading [file tail $file]
  foreach command $::getters {
    rename ::$command ::check_placed_original::$command
    interp alias {} ::$command {} strict_getter $command
  }
  set status [catch {read_sdc $file} message]
  foreach command $::getters {
    rename ::$command {}
    rename ::check_placed_original::$command ::$command
  }
  if {$status} {
    fail "$::reading could not be read: $message"
  }
}

# unconstrained endpoints, as listed by the timer
# The clock pins of spare flops are tied low by design (flow/spares.tcl), so they are left out of the
# unclocked list by name. Any other unclocked register pin still fails.
proc check_constrained {label} {
  redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
  set text [redirect_string_end]
  set lines {}
  set section {}
  set spare_clocks 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*$} $line]} {
      continue
    }
    if {![string match " *" $line]} {
      set section $line
    } elseif {[string match "*unclocked register/latch pins*" $section] && [regexp {^\s*spare_[^/]+/CLK$} $line]} {
      incr spare_clocks
      continue
    }
    lappend lines $line
  }
  set unclocked_header [lsearch -all -regexp $lines {unclocked register/latch pins}]
  foreach index [lsort -integer -decreasing $unclocked_header] {
    if {$index == [llength $lines] - 1 || ![string match " *" [lindex $lines [expr {$index + 1}]]]} {
      set lines [lreplace $lines $index $index]
    }
  }
  if {$spare_clocks > 0} {
    puts "check_placed: $label: $spare_clocks clock pins of spare flops are tied and left out"
  }
  if {$lines ne {}} {
    puts $text
    fail "$label: check_setup reports [llength $lines] lines, the first: [lindex $lines 0]"
  }
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_PLANT)] && $::env(CHECK_PLANT) ne ""} {
  source $::env(CHECK_PLANT)
}
set dbu [$block getDbUnitsPerMicron]

# macros
set core [$block getCoreArea]
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set grid_x [tcl::mathfunc::min {*}[lmap row $rows {lindex [$row getOrigin] 0}]]
set grid_y [tcl::mathfunc::min {*}[lmap row $rows {lindex [$row getOrigin] 1}]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  if {[$macro getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "macro $name is not placed"
    continue
  }
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name at ([expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]) lies outside the core"
  }
  if {([$box xMin] - $grid_x) % $site_width != 0 || ([$box yMin] - $grid_y) % $row_height != 0} {
    fail "macro $name at ([expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]) is off the site and row grid"
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# supply pins of every instance
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_supply < 10} {
        puts "check_placed: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_supply
    }
  }
}
if {$open_supply > 0} {
  fail "$open_supply supply pins are unconnected or on the wrong net"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] == 0} {
    fail "supply net [$net getName] has no grid"
  }
}

# threshold mix, SLVT at most 32% of the standard cells
set flavours [dict create]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set standard_cells [tcl::mathop::+ {*}[dict values $flavours]]
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set slvt_share [expr {100.0 * $slvt / max(1, $standard_cells)}]
if {$slvt_share > 32.0} {
  fail [format "SLVT is %.1f%% of the standard cells" $slvt_share]
}

# constraints of layout first, for the paths
set timed $::env(CHECK_SDC)
read_strict_sdc [lindex $timed 0]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
check_constrained [file tail [lindex $timed 0]]

redirect_file_begin $::env(CHECK_PATHS)
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1
redirect_file_end
set wns [worst_slack -max]
set tns [total_negative_slack -max]

# the modes, each read over the constraints before it
# Shift holds every test enable at 1, and the timer then passes no clock through the gates, so its
# endpoints are not counted here.
foreach file [lrange $timed 1 end] {
  read_strict_sdc $file
  check_constrained [file tail $file]
}
foreach file $::env(CHECK_SDC_MATCH) {
  read_strict_sdc $file
}
foreach entry $unmatched {
  fail "constraint matches nothing in $entry"
}

# summary
set report [open $::env(CHECK_REPORT) w]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps at the slow corner under the layout constraints" $wns $tns]
puts $report [format "%d standard cells (%s), %d macros, SLVT %.1f%%" $standard_cells $flavours [llength $macros] $slvt_share]
puts $report "failures [llength $failures]"
foreach failure $failures {
  puts $report "  $failure"
}
close $report
puts [format "check_placed: WNS %.1f ps, TNS %.1f ps" $wns $tns]

if {$failures ne {}} {
  puts "check_placed: [llength $failures] failures"
  exit 1
}
puts "check_placed: pass"
