# Timing-driven placement and the repair after the tree may take a port's buffer off its net: in the 1.2 GHz
# grade (release 1.3, run 32) rst_n was left driving an inverter, a new buffer and an AND2 directly, and the
# sign-off wants a buffer at every port. Inputs that lost theirs are buffered again (buffer_ports leaves
# buffered inputs alone, but buffers every output anew, so outputs are only checked), and every net between
# a port and its buffer is made dont_touch, so that later repair works behind the buffer.
buffer_ports -inputs

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set kept 0
set unbuffered {}
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getName] in $clock_ports || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    lappend unbuffered [$port getName]
    continue
  }
  $net setDoNotTouch 1
  incr kept
}
puts "port_nets: $kept nets between a port and its buffer made dont_touch"
if {$unbuffered ne {}} {
  error "port_nets: [llength $unbuffered] ports without a buffer of their own, such as [lrange $unbuffered 0 4]"
}
