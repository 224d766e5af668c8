set ::broadcast_library 1
source [file join [file dirname [file normalize [info script]]] .. scripts broadcast_report.tcl]

proc center {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
  } else {
    set box [[$object getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# leaf pins through buffers and inverters, each with the number of inverters on its way
proc clone_items {net polarity} {
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[passes_through $inst]} {
      lappend ::clone_passes $inst
      set next [expr {[is_inverter $inst] ? 1 - $polarity : $polarity}]
      if {[is_inverter $inst] && $::clone_inverter eq {}} {
        set ::clone_inverter [$inst getMaster]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend items {*}[clone_items [$output getNet] $next]
        }
      }
    } else {
      lappend items [list $iterm 1 [center $iterm] $polarity]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend items [list $bterm 1 [center $bterm] $polarity]
    }
  }
  return $items
}

# buffers and inverters left without loads go, and their nets with them
proc remove_idle_passes {} {
  set removed 1
  while {$removed} {
    set removed 0
    set kept {}
    foreach inst [lsort -unique $::clone_passes] {
      set idle 1
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          lappend outputs $net
          if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            set idle 0
          }
        }
      }
      if {$idle} {
        odb::dbInst_destroy $inst
        foreach net $outputs {
          odb::dbNet_destroy $net
        }
        set removed 1
      } else {
        lappend kept $inst
      }
    }
    set ::clone_passes $kept
  }
}

# halves along the longer side until every part carries at most capacity leaves
proc split_items {items capacity} {
  set total 0
  foreach item $items {
    incr total [lindex $item 1]
  }
  if {$total <= $capacity || [llength $items] < 2} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 2 0}]
  set ys [lmap item $items {lindex $item 2 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index [list 2 $axis] $items]
  set sum 0
  set cut 1
  foreach item $sorted {
    incr sum [lindex $item 1]
    if {$sum * 2 >= $total} {
      break
    }
    incr cut
  }
  set cut [expr {min($cut, [llength $sorted] - 1)}]
  return [concat [split_items [lrange $sorted 0 [expr {$cut - 1}]] $capacity] \
    [split_items [lrange $sorted $cut end] $capacity]]
}

proc centroid {items} {
  set x 0.0
  set y 0.0
  set weight 0
  foreach item $items {
    lassign [lindex $item 2] item_x item_y
    set x [expr {$x + $item_x * [lindex $item 1]}]
    set y [expr {$y + $item_y * [lindex $item 1]}]
    incr weight [lindex $item 1]
  }
  return [list [expr {round($x / $weight)}] [expr {round($y / $weight)}]]
}

proc read_chains {path} {
  set chains [dict create]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain index name]} {
      dict lappend chains $chain $name
    }
  }
  close $file
  return $chains
}

proc write_chains {path chains} {
  set file [open $path w]
  puts $file "# chain flops inversions"
  dict for {chain names} $chains {
    puts $file "# $chain [llength $names] [llength $names]"
  }
  puts $file "chain order instance"
  dict for {chain names} $chains {
    set index 0
    foreach name $names {
      puts $file "$chain $index $name"
      incr index
    }
  }
  close $file
}

# chain files give names without escapes
proc find_flop {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# a clone joins the shortest chain after the flop nearest to it
proc join_chain {block clone} {
  set shortest {}
  dict for {chain names} $::chains {
    if {$shortest eq {} || [llength $names] < [llength [dict get $::chains $shortest]]} {
      set shortest $chain
    }
  }
  set names [dict get $::chains $shortest]
  lassign [center [$clone findITerm QN]] x y
  set best {}
  set after 0
  for {set index 0} {$index < [llength $names]} {incr index} {
    set member [find_flop $block [lindex $names $index]]
    lassign [center [$member findITerm QN]] member_x member_y
    set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
      set after $index
      set previous $member
    }
  }

  set hop [[$previous findITerm QN] getNet]
  if {$after == [llength $names] - 1} {
    set next [$block findBTerm "scan_out\[$shortest\]"]
  } else {
    set next [[find_flop $block [lindex $names [expr {$after + 1}]]] findITerm SI]
  }
  $next disconnect
  $next connect [[$clone findITerm QN] getNet]
  [$clone findITerm SI] connect $hop
  dict set ::chains $shortest [linsert $names [expr {$after + 1}] [plain_name $clone]]
}

set block [ord::get_db_block]
set ::clone_passes {}
if {[info exists ::env(SCAN_CHAINS_FILE)]} {
  set chain_path $::env(SCAN_CHAINS_FILE)
} else {
  set chain_path $::env(RESULTS_DIR)/scan_chains.txt
}
if {![file exists $chain_path]} {
  error "clone_broadcast: no scan chain file at $chain_path"
}
set ::chains [read_chains $chain_path]

# split the loads of every register above the limit; a clone loads the
# register that feeds its D, so the passes repeat until none is above
set clones {}
for {set pass 0} {$pass < 4} {incr pass} {
  set split 0
  foreach inst [broadcast_registers $block] {
    if {[leaf_loads $inst] <= $::broadcast_limit} {
      continue
    }
    set output [$inst findITerm QN]
    set ::clone_inverter {}
    set fixed 0
    set movable {}
    foreach item [clone_items [$output getNet] 0] {
      set object [lindex $item 0]
      if {[string match *dbBTerm* $object] || [[$object getMTerm] getName] eq "SI"} {
        incr fixed
      } else {
        lappend movable $item
      }
    }
    set groups [split_items $movable [expr {$::broadcast_limit - max(1, $fixed)}]]

    # the original keeps the part nearest to it
    lassign [center $output] home_x home_y
    set nearest 0
    set best {}
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [centroid [lindex $groups $index]] x y
      set distance [expr {abs($x - $home_x) + abs($y - $home_y)}]
      if {$best eq {} || $distance < $best} {
        set best $distance
        set nearest $index
      }
    }

    set number 1
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {$index == $nearest} {
        continue
      }
      set group [lindex $groups $index]
      regsub {_clone[0-9]+$} [$inst getName] {} base
      while {[$block findInst "${base}_clone$number"] ne "NULL"} {
        incr number
      }
      set clone [odb::dbInst_create $block [$inst getMaster] "${base}_clone$number"]
      foreach pin {D CLK SE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set clone_net [odb::dbNet_create $block "${base}_clone$number"]
      [$clone findITerm QN] connect $clone_net

      # leaves behind an odd number of inverters get an inverter of their own
      set inverted {}
      foreach item $group {
        if {[lindex $item 3]} {
          lappend inverted $item
        }
      }
      if {$inverted ne {}} {
        set inverter [odb::dbInst_create $block $::clone_inverter "${base}_clone${number}_inverter"]
        set inverter_net [odb::dbNet_create $block "${base}_clone${number}_inverted"]
        foreach iterm [$inverter getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $clone_net
          } elseif {[$iterm isOutputSignal]} {
            $iterm connect $inverter_net
          }
        }
        lassign [centroid $inverted] x y
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
      }
      foreach item $group {
        set object [lindex $item 0]
        $object disconnect
        if {[lindex $item 3]} {
          $object connect $inverter_net
        } else {
          $object connect $clone_net
        }
      }
      lassign [centroid $group] x y
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      join_chain $block $clone
      lappend clones $clone
      incr split
      puts "clone_broadcast: [plain_name $clone] takes [tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] loads"
    }
  }
  if {$split == 0} {
    break
  }
}

if {$clones ne {}} {
  remove_idle_passes
  global_connect
  detailed_placement
  check_placement
  write_chains $chain_path $::chains
}
puts "clone_broadcast: [llength $clones] clones placed"

set over [report_broadcast $block]
if {$over ne {}} {
  error "clone_broadcast: still above $::broadcast_limit leaf loads: [lrange $over 0 9]"
}
