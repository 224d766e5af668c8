read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# about 1000 pixels on the long side of the die
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
lassign $area x0 y0 x1 y1
set resolution [expr {max($x1 - $x0, $y1 - $y0) / 1000.0}]

save_image -area $area -resolution $resolution $::env(PICTURE_PNG)
