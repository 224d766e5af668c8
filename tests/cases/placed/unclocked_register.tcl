# planted fault for the placed-design check: the clock pin of one register that is not a spare is tied
# low, as a spare flop's is, so the check must report it as unclocked
set planted {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set planted $inst
    break
  }
}
if {$planted eq {}} {
  error "unclocked_register: no register found"
}
set clock [$planted findITerm CLK]
$clock disconnect
set tie [[ord::get_db_block] findInst spare_g00_tie]
if {$tie eq "NULL"} {
  error "unclocked_register: no spare tie spare_g00_tie"
}
set tie_net [[$tie findITerm L] getNet]
$tie_net setDoNotTouch 0
$clock connect $tie_net
puts "unclocked_register: the clock pin of [$planted getName] is tied low"
