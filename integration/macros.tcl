set block [ord::get_db_block]

# Both macros sit on the 8.64 um grid in y, which is common to the row height and the M2, M4 and M6
# tracks, and on the 1.728 um grid in x, so that their edge pins land on the top's tracks. The y origin
# must also stay 1.08 um above a multiple of 5.4 um, or the top's M8 straps in the grid script land on
# the macros' own. left_eye is mirrored, so that each macro turns its src_ edge to the centre channel.
set places {
  left_eye  {20.736 17.280 MY}
  right_eye {157.248 17.280 R0}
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
