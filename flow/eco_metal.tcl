define_corners {*}$::env(CORNERS)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_BASE)/6_final.odb
read_sdc $::env(ECO_BASE)/6_1_fill.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_BASE)/6_final.spef
}

set block [ord::get_db_block]
set patch_file $::env(ECO_PATCH)

# spare names from the plan
set plan [open $::env(ECO_SPARE_PLAN)]
foreach line [split [read $plan] "\n"] {
  if {[lindex $line 0] eq "prefix"} {
    set spare_prefix [lindex $line 1]
  }
}
close $plan
if {![info exists spare_prefix]} {
  error "eco_metal: $::env(ECO_SPARE_PLAN) gives no prefix"
}

proc fail {line message} {
  error "eco_metal: $::patch_file:$line: $message"
}

# names as written in the netlist, without the database's escapes
proc plain {name} {
  string map {\\ {}} $name
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc is_spare {inst} {
  regexp "^${::spare_prefix}g\\d+_\[a-z0-9\]+_\\d+\$" [$inst getName]
}

proc is_tie_net {net} {
  regexp "^${::spare_prefix}g\\d+_tie_net\$" [$net getName]
}

proc signal_iterms {inst} {
  lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set iterm
  }
}

proc find_cell {line name} {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    fail $line "no cell named $name"
  }
  return $inst
}

proc find_pin {line inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    fail $line "cell [plain [$inst getName]] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

# A spare in use would lose its function, so only one whose inputs all sit on its tie net and whose output
# is open may take a new one.
proc check_spare {line inst} {
  if {![is_spare $inst]} {
    fail $line "[plain [$inst getName]] is not a spare cell"
  }
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![is_tie_net $net])} {
      fail $line "spare [plain [$inst getName]] is in use: pin [[$iterm getMTerm] getName] is not tied"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      fail $line "spare [plain [$inst getName]] is in use: its output drives [plain [$net getName]]"
    }
  }
}

# a net given as INST/PIN (its net in the base), net:NAME or new:NAME
proc resolve {line text} {
  if {[regexp {^new:(\S+)$} $text -> name]} {
    if {[find_net $name] ne "NULL"} {
      fail $line "new net $name exists already"
    }
    return [list new $name]
  }
  if {[regexp {^net:(\S+)$} $text -> name]} {
    set net [find_net $name]
    if {$net eq "NULL"} {
      fail $line "no net named $name"
    }
    return [list net $net]
  }
  if {![regexp {^(\S+)/([^/]+)$} $text -> cell pin]} {
    fail $line "$text is neither INST/PIN, net:NAME nor new:NAME"
  }
  set net [[find_pin $line [find_cell $line $cell] $pin] getNet]
  if {$net eq "NULL"} {
    fail $line "pin $text is on no net"
  }
  return [list net $net]
}

# the clock gate or port that a clock net comes from, through buffers and inverters
proc clock_root {net} {
  for {set hops 0} {$hops < 64} {incr hops} {
    if {[llength [$net getBTerms]] > 0} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return "no driver on [plain [$net getName]]"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return "gate [plain [$driver getName]]"
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return "cell [plain [$driver getName]] ($master)"
    }
    set input {}
    foreach iterm [signal_iterms $driver] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq {} || $input eq "NULL"} {
      return "no input on [plain [$driver getName]]"
    }
    set net $input
  }
  return "no gate or port within 64 cells"
}

# scan chains of the base, as lines of chain, position and flop
set chains_in [open $::env(ECO_CHAINS_IN)]
set chain_text [read $chains_in]
close $chains_in
set chain_rows {}
foreach row [split $chain_text "\n"] {
  if {[regexp {^(\d+) (\d+) (\S+)$} $row -> chain position name]} {
    lappend chain_rows [list $chain $position $name]
  }
}

proc chain_next {name} {
  set rows $::chain_rows
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] chain position flop
    if {$flop eq $name} {
      set next [lindex $rows [expr {$index + 1}]]
      if {$next eq {} || [lindex $next 0] ne $chain} {
        return {}
      }
      return [lindex $next 2]
    }
  }
  return {}
}

# patch
set patch [open $patch_file]
set text [read $patch]
close $patch

set connections {}
set frees [dict create]
set moves {}
set news {}
set connected [dict create]
set used_spares [dict create]
set assigned [dict create]
set line_number 0
foreach raw [split $text "\n"] {
  incr line_number
  set words [regexp -all -inline {\S+} [lindex [split $raw "#"] 0]]
  if {$words eq {}} {
    continue
  }
  set keyword [lindex $words 0]
  set pairs {}
  foreach word [lrange $words 1 end] {
    if {[regexp {^([A-Za-z0-9_]+)=(\S+)$} $word -> pin ref]} {
      lappend pairs $pin $ref
    }
  }
  switch -- $keyword {
    spare {
      if {[llength $words] < 3 || [llength $pairs] != 2 * ([llength $words] - 2)} {
        fail $line_number "line not understood: [string trim $raw]"
      }
      set inst [find_cell $line_number [lindex $words 1]]
      check_spare $line_number $inst
      foreach {pin ref} $pairs {
        set iterm [find_pin $line_number $inst $pin]
        set target [resolve $line_number $ref]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin eq "CLK"} {
          set root [expr {[lindex $target 0] eq "net" ? [clock_root [lindex $target 1]] : "a new net"}]
          if {![regexp {^(gate|port) } $root]} {
            fail $line_number "clock pin $pin of [plain [$inst getName]] would be on $root, not on a leaf of a clock\
              gate or the clock port"
          }
        }
        lappend connections [list $line_number $iterm $target]
      }
      dict set used_spares [$inst getName] $inst
    }
    move {
      if {[llength $words] < 4 || [llength $pairs] != 2 * ([llength $words] - 3)} {
        fail $line_number "line not understood: [string trim $raw]"
      }
      set register [find_cell $line_number [lindex $words 1]]
      set spare [find_cell $line_number [lindex $words 2]]
      if {[is_spare $register]} {
        fail $line_number "[plain [$register getName]] is a spare, not a register of the design"
      }
      foreach pin {CLK D SE SI QN} {
        find_pin $line_number $register $pin
      }
      check_spare $line_number $spare
      foreach pin {CLK D SE SI QN} {
        find_pin $line_number $spare $pin
      }
      if {![dict exists $pairs D]} {
        fail $line_number "a move needs D=<net>"
      }
      foreach pin [dict keys $pairs] {
        if {$pin ni {D CLK}} {
          fail $line_number "a move takes D and CLK only, not $pin"
        }
      }
      set register_clock [[$register findITerm CLK] getNet]
      set clock [expr {[dict exists $pairs CLK] ? [resolve $line_number [dict get $pairs CLK]] \
        : [list net $register_clock]}]
      if {[lindex $clock 0] ne "net" || $register_clock eq "NULL"} {
        fail $line_number "the spare flop's clock must be an existing clock net"
      }
      set root [clock_root [lindex $clock 1]]
      set register_root [clock_root $register_clock]
      if {$root ne $register_root || ![regexp {^(gate|port) } $root]} {
        fail $line_number "clock [plain [[lindex $clock 1] getName]] comes from $root, but the clock of\
          [plain [$register getName]] from $register_root"
      }
      lappend connections [list $line_number [$spare findITerm CLK] $clock]
      lappend connections [list $line_number [$spare findITerm D] [resolve $line_number [dict get $pairs D]]]
      foreach pin {SE SI QN} {
        set net [[$register findITerm $pin] getNet]
        if {$net eq "NULL"} {
          fail $line_number "pin $pin of [plain [$register getName]] is on no net"
        }
        lappend connections [list $line_number [$spare findITerm $pin] [list net $net]]
      }
      dict set used_spares [$spare getName] $spare
      lappend moves [list $line_number $register $spare $root]
    }
    new {
      if {[llength $words] != 8 || [llength $pairs] != 10} {
        fail $line_number "line not understood: [string trim $raw]"
      }
      set register_name [lindex $words 1]
      if {[find_inst $register_name] ne "NULL"} {
        fail $line_number "a cell named $register_name exists already"
      }
      if {[string match ${spare_prefix}* $register_name]} {
        fail $line_number "a new register may not take a spare's name ($register_name)"
      }
      set spare [find_cell $line_number [lindex $words 2]]
      check_spare $line_number $spare
      foreach pin {CLK D SE SI QN} {
        find_pin $line_number $spare $pin
      }
      foreach pin [dict keys $pairs] {
        if {$pin ni {D QN CLK GATE AFTER}} {
          fail $line_number "a new register takes D, QN, CLK, GATE and AFTER only, not $pin"
        }
      }
      set gate [find_cell $line_number [dict get $pairs GATE]]
      if {![string match ICG* [[$gate getMaster] getName]]} {
        fail $line_number "[plain [$gate getName]] is not a clock gate"
      }
      set clock [resolve $line_number [dict get $pairs CLK]]
      if {[lindex $clock 0] ne "net"} {
        fail $line_number "the new register's clock must be an existing clock net"
      }
      set root [clock_root [lindex $clock 1]]
      if {$root ne "gate [plain [$gate getName]]"} {
        fail $line_number "clock [plain [[lindex $clock 1] getName]] comes from $root, not from gate\
          [plain [$gate getName]]"
      }
      set after [find_cell $line_number [dict get $pairs AFTER]]
      if {[is_spare $after]} {
        fail $line_number "[plain [$after getName]] is a spare, not a flop of a scan chain"
      }
      set next_name [chain_next [plain [$after getName]]]
      if {$next_name eq {}} {
        fail $line_number "[plain [$after getName]] is in no scan chain or ends its chain"
      }
      set next [find_cell $line_number $next_name]
      foreach pin {SE QN} {
        if {[[find_pin $line_number $after $pin] getNet] eq "NULL"} {
          fail $line_number "pin $pin of [plain [$after getName]] is on no net"
        }
      }
      find_pin $line_number $next SI
      set output [resolve $line_number [dict get $pairs QN]]
      lappend connections [list $line_number [$spare findITerm CLK] $clock]
      lappend connections [list $line_number [$spare findITerm D] [resolve $line_number [dict get $pairs D]]]
      lappend connections [list $line_number [$spare findITerm QN] $output]
      lappend connections [list $line_number [$spare findITerm SE] [list net [[$after findITerm SE] getNet]]]
      lappend connections [list $line_number [$spare findITerm SI] [list net [[$after findITerm QN] getNet]]]
      lappend connections [list $line_number [$next findITerm SI] $output]
      dict set used_spares [$spare getName] $spare
      dict set connected [$next getName] [list $line_number $next]
      lappend news [list $line_number $register_name $spare $root [plain [$after getName]] $next_name]
    }
    connect {
      if {[llength $words] < 3 || [llength $pairs] != 2 * ([llength $words] - 2)} {
        fail $line_number "line not understood: [string trim $raw]"
      }
      set inst [find_cell $line_number [lindex $words 1]]
      if {[is_spare $inst] || [string match ${spare_prefix}* [$inst getName]]} {
        fail $line_number "[plain [$inst getName]] is a spare cell, which a spare line connects"
      }
      foreach {pin ref} $pairs {
        set iterm [find_pin $line_number $inst $pin]
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" || $pin eq "CLK"} {
          fail $line_number "pin $pin of [plain [$inst getName]] is not a data input"
        }
        lappend connections [list $line_number $iterm [resolve $line_number $ref]]
      }
      dict set connected [$inst getName] [list $line_number $inst]
    }
    free {
      if {[llength $words] != 3} {
        fail $line_number "line not understood: [string trim $raw]"
      }
      set inst [find_cell $line_number [lindex $words 1]]
      if {[is_spare $inst] || [string match ${spare_prefix}* [$inst getName]]} {
        fail $line_number "[plain [$inst getName]] is a spare cell, which a patch never frees"
      }
      set tie [find_net [lindex $words 2]]
      if {$tie eq "NULL" || ![is_tie_net $tie]} {
        fail $line_number "[lindex $words 2] is not the tie net of a spare group"
      }
      if {[dict exists $frees [$inst getName]]} {
        fail $line_number "[plain [$inst getName]] is freed twice"
      }
      dict set frees [$inst getName] [list $line_number $inst $tie]
    }
    default {
      fail $line_number "line not understood: [string trim $raw]"
    }
  }
}
dict for {name entry} $connected {
  if {[dict exists $frees $name]} {
    fail [lindex $entry 0] "[plain $name] is freed and connected"
  }
}
if {$connections eq {} && [dict size $frees] == 0} {
  error "eco_metal: $patch_file holds no change"
}

# every pin once, every moved register freed, and one driver on each net that a spare drives
set spare_usage [dict create]
set drivers [dict create]
foreach connection $connections {
  lassign $connection line iterm target
  set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[dict exists $assigned $key]} {
    fail $line "pin [plain $key] is connected twice"
  }
  dict set assigned $key 1
  if {[$iterm isOutputSignal]} {
    set name [expr {[lindex $target 0] eq "new" ? [lindex $target 1] : [[lindex $target 1] getName]}]
    if {[dict exists $drivers $name]} {
      fail $line "net [plain $name] would have two drivers"
    }
    dict set drivers $name 1
    if {[lindex $target 0] eq "net"} {
      foreach other [[lindex $target 1] getITerms] {
        if {[$other isOutputSignal] && ![dict exists $frees [[$other getInst] getName]]} {
          fail $line "net [plain $name] keeps its driver [plain [[$other getInst] getName]], which the patch does not free"
        }
      }
    }
  }
  set spare_name [[$iterm getInst] getName]
  if {[dict exists $spare_usage $spare_name] && [dict get $spare_usage $spare_name] != $line} {
    fail $line "spare [plain $spare_name] is given a function twice"
  }
  dict set spare_usage $spare_name $line
}
foreach connection $connections {
  lassign $connection line iterm target
  if {[lindex $target 0] eq "new" && ![dict exists $drivers [lindex $target 1]]} {
    fail $line "new net [lindex $target 1] has no driver"
  }
}
foreach move $moves {
  lassign $move line register
  if {![dict exists $frees [$register getName]]} {
    fail $line "the moved register [plain [$register getName]] must be freed as well"
  }
}
dict for {name free} $frees {
  lassign $free line inst
  if {[dict exists $used_spares $name]} {
    fail $line "[plain $name] is freed and used"
  }
}
puts "eco_metal: $patch_file: [dict size $used_spares] spares take functions, [dict size $frees] cells are freed,\
  [llength $moves] registers move, [llength $news] registers are new, [dict size $connected] cells are rewired"

# timing through the touched pins
# Each pin reports the worst path through it, or the worst to it where it is a register's data pin.
proc slack_at {pin path_delay corner} {
  set name [get_full_name $pin]
  if {[get_property $pin direction] eq "input" && [regexp {/(D|SI|SE)$} $name]} {
    set paths [find_timing_paths -path_delay $path_delay -corner $corner -to $pin -group_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay $path_delay -corner $corner -through $pin -group_path_count 1]
  }
  set worst {}
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc pin_rows {insts} {
  set rows {}
  foreach inst $insts {
    foreach iterm [signal_iterms $inst] {
      if {[$iterm getNet] eq "NULL" || [is_tie_net [$iterm getNet]]} {
        continue
      }
      if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set row [list [plain [get_full_name $pin]]]
      foreach corner $::env(CORNERS) {
        foreach path_delay {max min} {
          lappend row [slack_at $pin $path_delay $corner]
        }
      }
      lappend rows $row
    }
  }
  return $rows
}

proc figures {} {
  set figures {}
  foreach corner $::env(CORNERS) {
    lappend figures [list $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  return $figures
}

set freed_insts [lmap {name free} $frees {lindex $free 1}]
set spare_insts [dict values $used_spares]
set spare_names [lmap inst $spare_insts {plain [$inst getName]}]
set connected_insts [lmap {name entry} $connected {lindex $entry 1}]
set before_rows [pin_rows [concat $freed_insts $connected_insts]]
set before_figures [figures]
set clock_before [dict create]
foreach move $moves {
  lassign $move line register
  dict set clock_before [$register getName] [get_property [get_pins "[$register getName]/CLK"] arrival_max_rise]
}

# cells as they stand, which must not change, taken by object because moved registers change names
proc cell_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $state
}
set cells_before [cell_state]

# connections
set touched [dict create]
set tie_nets [dict create]
foreach inst $spare_insts {
  foreach iterm [signal_iterms $inst] {
    if {[$iterm getNet] ne "NULL" && [is_tie_net [$iterm getNet]]} {
      dict set tie_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
dict for {name free} $frees {
  dict set tie_nets [[lindex $free 2] getName] [lindex $free 2]
}

# Other nets and cells that the patch touches may carry dont_touch too, and keep it.
set held {}
foreach inst [concat $spare_insts $freed_insts $connected_insts] {
  foreach iterm [signal_iterms $inst] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
      lappend held [$iterm getNet]
    }
  }
  if {[$inst isDoNotTouch] && $inst ni $spare_insts && $inst ni $connected_insts} {
    lappend held $inst
  }
}
foreach connection $connections {
  set target [lindex $connection 2]
  if {[lindex $target 0] eq "net" && [[lindex $target 1] isDoNotTouch]} {
    lappend held [lindex $target 1]
  }
}
set held [lsort -unique $held]

global_route -start_incremental

set connected_held {}
foreach inst $connected_insts {
  if {[$inst isDoNotTouch]} {
    lappend connected_held $inst
  }
}
foreach object [concat $spare_insts [dict values $tie_nets] $held $connected_held] {
  $object setDoNotTouch 0
}

dict for {name free} $frees {
  lassign $free line inst tie
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set touched [$net getName] $net
      $iterm disconnect
    }
    if {[$iterm isInputSignal]} {
      $iterm connect $tie
      dict set touched [$tie getName] $tie
    }
  }
}

set new_nets [dict create]
foreach connection $connections {
  lassign $connection line iterm target
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
    $iterm disconnect
  }
  if {[lindex $target 0] eq "new"} {
    set name [lindex $target 1]
    if {![dict exists $new_nets $name]} {
      set net [odb::dbNet_create $block $name]
      $net setSigType SIGNAL
      dict set new_nets $name $net
    }
    set net [dict get $new_nets $name]
  } else {
    set net [lindex $target 1]
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

# The spare flop takes the register's name and the register the spare's, because sign-off pairs the
# registers of the layout with those of the synthesized netlist and the RTL by name.
set moved_names {}
foreach move $moves {
  lassign $move line register spare
  set register_name [$register getName]
  set spare_name [$spare getName]
  $register rename "${spare_name}_eco"
  $spare rename $register_name
  $register rename $spare_name
  lappend moved_names [plain $register_name] [plain $spare_name]
}

# A new register takes its name from the patch, written as the database writes the names of registers.
foreach entry $news {
  lassign $entry line register_name spare
  $spare rename [string map {[ \\[ ] \\]} $register_name]
}

foreach object [concat $spare_insts [lmap move $moves {lindex $move 1}] [dict values $tie_nets] $held \
  $connected_held] {
  $object setDoNotTouch 1
}

# Nets left without pins are removed with their wires, the rest lose their wires and are routed again.
set removed_nets {}
set rerouted [dict create]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    lappend removed_nets [plain $name]
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  } else {
    dict set rerouted $name $net
  }
}
global_route -end_incremental

detailed_route -output_drc $::env(ECO_DRC) -verbose 1
set antenna_nets [check_antennas]
if {![string is integer -strict $antenna_nets]} {
  error "eco_metal: check_antennas gave no count"
}

# The router's report is empty when no violation is left.
set violations 0
if {[file exists $::env(ECO_DRC)] && [file size $::env(ECO_DRC)] > 0} {
  set drc [open $::env(ECO_DRC)]
  set violations [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
  if {$violations == 0} {
    error "eco_metal: $::env(ECO_DRC) is not empty but lists no violation that this script can read"
  }
}

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 \
    && [$net getWire] eq "NULL"} {
    lappend unrouted [plain [$net getName]]
  }
}

# nets with no driver or several
set driver_faults {}
dict for {name net} $rerouted {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr count
    }
  }
  if {$count != 1} {
    lappend driver_faults "[plain $name] ($count drivers)"
  }
}

# cells added, removed, resized or moved
set cells_after [cell_state]
set added 0
set removed 0
set resized 0
set moved 0
dict for {inst state} $cells_after {
  if {![dict exists $cells_before $inst]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $inst] master location orient status
  lassign $state new_master new_location new_orient new_status
  if {$master ne $new_master} {
    incr resized
  }
  if {$location ne $new_location || $orient ne $new_orient || $status ne $new_status} {
    incr moved
  }
}
dict for {inst state} $cells_before {
  if {![dict exists $cells_after $inst]} {
    incr removed
  }
}

# extraction, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set after_rows [pin_rows [concat $spare_insts $connected_insts]]
set after_figures [figures]

# scan chains, where each moved register's name now stands for its spare flop in the same place, and each
# new register follows the flop that its scan input comes from
foreach {register_name spare_name} $moved_names {
  set count 0
  foreach line [split $chain_text "\n"] {
    if {[regexp {^\d+ \d+ (\S+)$} $line -> name] && $name eq $register_name} {
      incr count
    }
  }
  if {$count != 1} {
    error "eco_metal: $::env(ECO_CHAINS_IN) lists $register_name $count times"
  }
}
foreach entry $news {
  lassign $entry line register_name spare root after_name
  set grown {}
  foreach row [split $chain_text "\n"] {
    if {[regexp {^(\d+) \d+ (\S+)$} $row -> chain name] && $name eq $after_name} {
      set grown $chain
    }
  }
  if {$grown eq {}} {
    error "eco_metal: $::env(ECO_CHAINS_IN) does not list $after_name"
  }
  set rows {}
  set position -1
  foreach row [split [string trimright $chain_text "\n"] "\n"] {
    if {[regexp {^# (\d+) (\d+) (\d+)$} $row -> chain flops inversions] && $chain eq $grown} {
      set row "# $chain [expr {$flops + 1}] [expr {$inversions + 1}]"
    }
    if {[regexp {^(\d+) \d+ (\S+)$} $row -> chain name] && $chain eq $grown} {
      lappend rows "$chain [incr position] $name"
      if {$name eq $after_name} {
        lappend rows "$chain [incr position] $register_name"
      }
      continue
    }
    lappend rows $row
  }
  set chain_text "[join $rows "\n"]\n"
}
set chain_out [open $::env(ECO_CHAINS_OUT).new w]
puts -nonewline $chain_out $chain_text
close $chain_out

# report
proc slack_text {value} {
  expr {$value eq {} ? "-" : [format %.1f $value]}
}

set report [open $::env(ECO_REPORT) w]
puts $report "patch: $patch_file on $::env(ECO_BASE)/6_final.odb"
puts $report "spares taking a function: [join $spare_names {, }]"
puts $report "cells freed, inputs tied: [join [lmap {name free} $frees {string cat [plain $name] " to "\
  [plain [[lindex $free 2] getName]]}] {, }]"
foreach move $moves {
  lassign $move line register spare root
  set box [$spare getBBox]
  puts $report [format "register %s moved onto the spare flop at (%.2f %.2f) um, which takes its name, while its\
    former cell is named %s" [plain [$spare getName]] [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] \
    [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}] [plain [$register getName]]]
  puts $report [format "clock from %s, arrival at SS %.1f ps before and %.1f ps after" $root \
    [dict get $clock_before [$spare getName]] [get_property [get_pins "[$spare getName]/CLK"] arrival_max_rise]]
}
foreach entry $news {
  lassign $entry line register_name spare root after_name next_name
  set box [$spare getBBox]
  puts $report [format "new register %s on the spare flop at (%.2f %.2f) um, clock from %s, arrival at SS %.1f ps,\
    scan chain between %s and %s" $register_name [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] \
    [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}] $root \
    [get_property [get_pins "[$spare getName]/CLK"] arrival_max_rise] $after_name $next_name]
}
puts $report "cells rewired: [join [lmap inst $connected_insts {plain [$inst getName]}] {, }]"

# distance from each spare in use to the nearest cell of the design that its logic joins, through data pins
# alone, because the clock, scan enable and scan path reach every flop
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set microns [expr {double([$block getDbUnitsPerMicron])}]
foreach inst $spare_insts name $spare_names {
  lassign [centre $inst] x y
  set nearest {}
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell in $spare_insts || [[$other getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      lassign [centre $cell] other_x other_y
      set distance [expr {hypot($other_x - $x, $other_y - $y) / $microns}]
      if {$nearest eq {} || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [plain [$cell getName]]]
      }
    }
  }
  if {$nearest eq {}} {
    puts $report "spare $name: joins no cell of the design but other spares"
  } else {
    puts $report [format "spare %s: %.1f um from %s" $name {*}$nearest]
  }
}
puts $report "cells: $added added, $removed removed, $resized resized, $moved moved"
puts $report "nets: [dict size $rerouted] rerouted, [dict size $new_nets] of them new, [llength $removed_nets]\
  removed without pins ([join $removed_nets {, }])"
puts $report "rerouted: [join [lmap name [lsort [dict keys $rerouted]] {plain $name}] {, }]"
puts $report "routing: $violations violations, $antenna_nets nets breaking antenna rules, [llength $unrouted] unrouted\
  nets, [llength $driver_faults] nets without exactly one driver"
puts $report ""
puts $report "worst slack through each touched pin, ps (- where no path is timed)"
puts $report [format "%-8s %-44s %9s %9s %9s %9s" "" pin "SS setup" "SS hold" "FF setup" "FF hold"]
foreach {stage rows} [list before $before_rows after $after_rows] {
  foreach row $rows {
    lassign $row pin ss_setup ss_hold ff_setup ff_hold
    puts $report [format "%-8s %-44s %9s %9s %9s %9s" $stage $pin [slack_text $ss_setup] \
      [slack_text $ss_hold] [slack_text $ff_setup] [slack_text $ff_hold]]
  }
}
puts $report ""
puts $report "whole design, ps"
puts $report [format "%-8s %-6s %10s %12s %10s %12s" "" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach {stage stage_figures} [list before $before_figures after $after_figures] {
  foreach figure $stage_figures {
    lassign $figure corner setup_wns setup_tns hold_wns hold_tns
    puts $report [format "%-8s %-6s %10.1f %12.1f %10.1f %12.1f" $stage $corner $setup_wns $setup_tns $hold_wns \
      $hold_tns]
  }
}
close $report

if {$added + $removed + $resized + $moved > 0} {
  error "eco_metal: cells changed ($added added, $removed removed, $resized resized, $moved moved)"
}
if {$violations > 0 || $antenna_nets > 0 || [llength $unrouted] > 0 || [llength $driver_faults] > 0} {
  error "eco_metal: $violations routing violations, $antenna_nets antenna nets, unrouted nets [list $unrouted],\
    driver faults [list $driver_faults]"
}
file rename -force $::env(ECO_CHAINS_OUT).new $::env(ECO_CHAINS_OUT)
write_db $::env(ECO_OUT)
