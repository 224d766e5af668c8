set block [ord::get_db_block]

# the places of macros_compact.tcl, since this macro has the compact outline and pins
# The grid rules of macros.tcl hold: y on 8.64 um and 1.08 um above a multiple of 5.4 um, x on 1.728 um,
# and left_eye mirrored to turn its src_ edge to the centre channel.
set places {
  left_eye  {20.736 17.280 MY}
  right_eye {145.152 17.280 R0}
}
dict for {name place} $places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "macros: no instance $name"
  }
  lassign $place x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "macros: $name at $x $y $orient"
}
