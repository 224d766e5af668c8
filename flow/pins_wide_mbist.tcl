# Every pin of this level is placed from its pin list (PIN_LIST) before the pin placer runs, so the edges here
# only give each port its side: src_ on the west edge beside the logic region, the test pins on the east edge
# at the south end of the band beside the SRAM row, and the rest anywhere on the east edge.
set block [ord::get_db_block]
lassign [ord::get_die_area] - die_bottom - die_top
lassign [ord::get_core_area] - core_bottom - core_top
set logic_top $::env(SRAM_ROW_BOTTOM)

set west {}
set test {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match src_* $name]} {
    lappend west $name
  } elseif {$name eq "test_mode" || [string match mbist_* $name]} {
    lappend test $name
  } else {
    lappend east $name
  }
}
if {[llength $test] != 5} {
  error "pins: [llength $test] test pins, expected test_mode, mbist_start, mbist_done and mbist_fail\[1:0\]"
}

set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" $core_bottom $logic_top]
set_io_pin_constraint -pin_names $test -region [format "right:%.3f-%.3f" $logic_top [expr {$logic_top + 5.0}]]
set_io_pin_constraint -pin_names $east -region [format "right:%.3f-%.3f" $die_bottom $die_top]
puts "pins: [llength $west] ports on the west edge, [llength $east] and [llength $test] test pins on the east"
