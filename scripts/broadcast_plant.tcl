# A fault case of the broadcast report: extra loads planted on one register of a database, after which the
# report must fail and name that register. The database on disk is left as it is.
#   BROADCAST_ODB         the database
#   BROADCAST_PLANT       a glob on the register's name; the first register in name order that matches it
#   BROADCAST_PLANT_LOADS the number of loads planted (default 33), each the first input of a new NAND2
set ::broadcast_library 1
source [file join [file dirname [file normalize [info script]]] broadcast_report.tcl]

foreach name {BROADCAST_ODB BROADCAST_PLANT} {
  if {![info exists ::env($name)]} {
    error "broadcast_plant: $name is not set"
  }
}
set loads 33
if {[info exists ::env(BROADCAST_PLANT_LOADS)]} {
  set loads $::env(BROADCAST_PLANT_LOADS)
}

read_db $::env(BROADCAST_ODB)
set block [ord::get_db_block]

# the register: any flop of the block, whether the report's set holds it or not
set target {}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && [string match $::env(BROADCAST_PLANT) [plain_name $inst]]} {
    if {$target eq {} || [string compare [plain_name $inst] [plain_name $target]] < 0} {
      set target $inst
    }
  }
}
if {$target eq {}} {
  error "broadcast_plant: no register matches $::env(BROADCAST_PLANT)"
}

set output {}
foreach iterm [$target getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    set output $iterm
    break
  }
}
if {$output eq {}} {
  error "broadcast_plant: [plain_name $target] drives no net"
}

set master {}
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]]} {
    set master [$inst getMaster]
    break
  }
}
if {$master eq {}} {
  error "broadcast_plant: the block holds no NAND2 to copy"
}
set input {}
foreach mterm [$master getMTerms] {
  if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
    set input [$mterm getName]
    break
  }
}

set before [leaf_loads $target]
for {set index 0} {$index < $loads} {incr index} {
  set load [odb::dbInst_create $block $master broadcast_plant_$index]
  [$load findITerm $input] connect [$output getNet]
}
set after [leaf_loads $target]
if {$after != $before + $loads} {
  error "broadcast_plant: [plain_name $target] has $after leaf loads after planting $loads on $before"
}
puts "broadcast_plant: [plain_name $target] from $before to $after leaf loads"

check_broadcast $block
