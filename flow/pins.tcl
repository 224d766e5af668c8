proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  if {$names eq {}} {
    error "pins: no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

proc constrain_edge {patterns edge low high} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[port_names $pattern]
  }
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $low $high]
  lappend ::pin_sides {*}$names
}

set ::pin_sides {}

lassign [ord::get_die_area] - die_bottom - die_top
lassign [ord::get_core_area] - core_bottom - core_top
set logic_top $::env(SRAM_ROW_BOTTOM)
set band [expr {($logic_top - $core_bottom) / 3.0}]
set middle [expr {$core_bottom + 1.5 * $band}]

# west edge, beside the logic region
constrain_edge {src_*} left $core_bottom $logic_top

# row return beside the corridor, clock at mid-height
set clock_pin [expr {($die_bottom + $die_top) / 2.0}]
constrain_edge {clk} right [expr {$clock_pin - 1.0}] [expr {$clock_pin + 1.0}]
constrain_edge {row_*} right [expr {$clock_pin + 2.0}] [expr {$core_top - 1.0}]

# mode decision, one band per path from north to south, with rate control
# at the middle of the logic region between the two halves of the rgb band
constrain_edge {md_ycocg_*} right [expr {$logic_top - $band}] $logic_top
constrain_edge {md_rgb_sample*} right [expr {$middle + 2.0}] [expr {$logic_top - $band}]
constrain_edge {rc_*} right [expr {$middle - 2.0}] [expr {$middle + 2.0}]
constrain_edge {md_rgb_residual* md_rgb_cost* md_rgb_yield md_valid md_sop md_cost_valid md_error*} \
  right [expr {$core_bottom + $band}] [expr {$middle - 2.0}]
constrain_edge {md_fallback_*} right $core_bottom [expr {$core_bottom + $band}]

# reset and scan anywhere on the east edge
constrain_edge {rst_n scan_*} right $die_bottom $die_top

# every port needs a side
set free {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $::pin_sides} {
    lappend free [$bterm getName]
  }
}
if {$free ne {}} {
  error "pins: ports without a side: $free"
}
puts "pins: [llength $::pin_sides] ports constrained to the west and east edges"
