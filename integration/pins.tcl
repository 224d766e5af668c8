proc port_names {pattern {except {}}} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && ($except eq {} || ![string match $except $name])} {
      lappend names $name
    }
  }
  if {$names eq {}} {
    error "pins: no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

proc constrain_edge {names edge low high} {
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $low $high]
  lappend ::pin_sides {*}$names
}

set ::pin_sides {}
set block [ord::get_db_block]
lassign [ord::get_die_area] die_left die_bottom die_right die_top

# The macros are placed after the pins are constrained. The floorplan is symmetric, so the centre
# channel between their src_ edges is centred on the die.
set centre [expr {($die_left + $die_right) / 2.0}]

# md_, rc_, row_ and scan pins face the outer edges, as the macros' own east edges do
constrain_edge [port_names left_* left_src_*] left $die_bottom $die_top
constrain_edge [port_names right_* right_src_*] right $die_bottom $die_top

# src_ inputs on the south edge, each eye on its own side of the clock and the shared inputs
# The memory test level's top shares its two test inputs as well.
set shared {clk rst_n scan_en}
foreach name {test_mode mbist_start} {
  if {[$block findBTerm $name] ne "NULL"} {
    lappend shared $name
  }
}
constrain_edge [port_names left_src_*] bottom [expr {$centre - 72.0}] [expr {$centre - 2.5}]
constrain_edge $shared bottom [expr {$centre - 2.0}] [expr {$centre + 2.0}]
constrain_edge [port_names right_src_*] bottom [expr {$centre + 2.5}] [expr {$centre + 72.0}]

# every port needs a side
set free {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $::pin_sides} {
    lappend free [$bterm getName]
  }
}
if {$free ne {}} {
  error "pins: ports without a side: $free"
}
puts "pins: [llength $::pin_sides] ports constrained"
