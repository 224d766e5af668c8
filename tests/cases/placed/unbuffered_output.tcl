# planted fault for flow/port_nets.tcl: the output md_valid loses its buffer after the second global
# placement, so the hook must stop on it
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(PLANT_ODB)
read_sdc $::env(PLANT_SDC)
set_dont_use $::env(DONT_USE_CELLS)

set net [[[ord::get_db_block] findBTerm md_valid] getNet]
$net setDoNotTouch 0
foreach iterm [$net getITerms] {
  $iterm disconnect
}
puts "unbuffered_output: md_valid left without its buffer"
source flow/port_nets.tcl
