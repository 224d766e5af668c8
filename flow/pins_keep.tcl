# every signal pin at the place that its list gives, fixed, so that the pin placer leaves it: where release
# 1.0 put it (flow/pins_release.txt) unless PIN_LIST names another list, such as an outline's own
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set kept 0
if {[info exists ::env(PIN_LIST)] && $::env(PIN_LIST) ne ""} {
  set pin_list $::env(PIN_LIST)
} else {
  set pin_list [file join [file dirname [info script]] pins_release.txt]
}
set source [open $pin_list]
while {[gets $source line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 6} {
    error "pins_keep: line not understood: $line"
  }
  lassign $line name layer_name x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins_keep: the design has no port $name"
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "pins_keep: no layer $layer_name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus "FIRM"
  incr kept
}
close $source

set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
if {$kept != $signals} {
  error "pins_keep: $kept pins kept of $signals signal ports"
}
puts "pins_keep: $kept signal pins placed from [file tail $pin_list]"
