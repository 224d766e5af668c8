set block [ord::get_db_block]
set chain_count 8

proc find_port {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch: the design has no port $name"
  }
  return $port
}

proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $output connect $net
  }
  return $net
}

# the cell that drives a flop's clock pin, or the clock port
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan_stitch: [$inst getName] has no clock"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  error "scan_stitch: the clock net [$net getName] of [$inst getName] has no driver"
}

# the buffer that the flow put at a port, once it has: the only load of an input's net, the driver of
# an output's
proc port_buffer {net direction} {
  set iterms [$net getITerms]
  foreach iterm $iterms {
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    if {$direction eq "input" && [llength $iterms] == 1 && [$iterm isInputSignal]} {
      return [$iterm getInst]
    }
    if {$direction eq "output" && [$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# a leaf's flops from the one nearest the chain so far, each time to the nearest left
proc nearest_order {flops previous} {
  if {$previous eq {}} {
    set previous [lindex $flops 0]
  }
  set x [lindex $previous 1]
  set y [lindex $previous 2]
  set order {}
  while {$flops ne {}} {
    set best 0
    set best_distance {}
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set flops [lreplace $flops $best $best]
    set x [lindex $flop 1]
    set y [lindex $flop 2]
  }
  return $order
}

# scan flops by location
# Spare flops (flow/spares.tcl) stay out of the chains: they are dont_touch, with every input tied.
set flops {}
set spares_left 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares_left
    continue
  }
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set total [llength $flops]
if {$total < $chain_count} {
  error "scan_stitch: $total scan flops for $chain_count chains"
}

# eight bands of equal count from south to north, each walked in an even
# number of strips so that a chain leaves and returns on the east side, where
# the scan ports stand; sqrt(3 A / n) is the strip height that keeps a
# serpentine through n evenly spread points shortest
set flops [lsort -integer -index 2 $flops]
set dbu [$block getDbUnitsPerMicron]
set chains {}
set crossings 0
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set band [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  set xs [lsort -integer [lmap flop $band {lindex $flop 1}]]
  set bottom [lindex $band 0 2]
  set top [lindex $band end 2]
  set area [expr {max(1.0, double([lindex $xs end] - [lindex $xs 0]) * ($top - $bottom + 1))}]
  set pitch [expr {sqrt(3.0 * $area / $length)}]
  set strips [expr {max(2, 2 * int(round(($top - $bottom) / (2.0 * $pitch))))}]
  set height [expr {($top - $bottom + 1.0) / $strips}]

  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members {}
    foreach flop $band {
      set row [expr {min($strips - 1, int(([lindex $flop 2] - $bottom) / $height))}]
      if {$row == $strip} {
        lappend members $flop
      }
    }
    if {$strip % 2 == 0} {
      lappend order {*}[lsort -integer -decreasing -index 1 $members]
    } else {
      lappend order {*}[lsort -integer -increasing -index 1 $members]
    }
  }

  # Once the tree is built, the flops of one leaf are kept together. A hop between two leaves crosses
  # their skew and needs hold buffers, which switch with the data in functional mode; a hop within a
  # leaf almost never does.
  if {![info exists ::scan_stitch_by_leaf]} {
    lappend chains $order
    continue
  }
  set leaves [dict create]
  foreach flop $order {
    dict lappend leaves [clock_source [lindex $flop 0]] $flop
  }

  # leaves in a serpentine of their own centroids
  set groups {}
  dict for {source leaf_flops} $leaves {
    set x 0.0
    set y 0.0
    foreach flop $leaf_flops {
      set x [expr {$x + [lindex $flop 1]}]
      set y [expr {$y + [lindex $flop 2]}]
    }
    lappend groups [list $source [expr {$x / [llength $leaf_flops]}] [expr {$y / [llength $leaf_flops]}]]
  }
  set leaf_pitch [expr {sqrt(3.0 * $area / [llength $groups])}]
  set leaf_strips [expr {max(2, 2 * int(round(($top - $bottom) / (2.0 * $leaf_pitch))))}]
  set leaf_height [expr {($top - $bottom + 1.0) / $leaf_strips}]
  set order {}
  for {set strip 0} {$strip < $leaf_strips} {incr strip} {
    set row_groups {}
    foreach group $groups {
      if {min($leaf_strips - 1, int(([lindex $group 2] - $bottom) / $leaf_height)) == $strip} {
        lappend row_groups $group
      }
    }
    set direction [expr {$strip % 2 == 0 ? "-decreasing" : "-increasing"}]
    foreach group [lsort -real $direction -index 1 $row_groups] {
      lappend order {*}[nearest_order [dict get $leaves [lindex $group 0]] [lindex $order end]]
    }
  }
  incr crossings [expr {[llength $groups] - 1}]
  lappend chains $order
}

# stitch, replacing the ties of scan_out
set wire 0
set summary {}
set records {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input [find_port $block "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  set buffer [port_buffer $net input]
  if {$buffer ne {}} {
    set net [[$buffer findITerm Y] getNet]
  }

  set previous {}
  set index 0
  foreach flop [lindex $chains $chain] {
    lassign $flop inst x y
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [output_net $block $inst]
    if {$previous ne {}} {
      set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
    lappend records "$chain $index [string map {\\ {}} [$inst getName]]"
    incr index
  }

  set output [find_port $block "scan_out\[$chain\]"]
  set tie_net [$output getNet]
  set buffer {}
  if {$tie_net ne "NULL"} {
    set buffer [port_buffer $tie_net output]
  }
  if {$buffer ne {}} {
    set buffer_input [$buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $net
  } elseif {$tie_net ne "NULL"} {
    $output disconnect
    if {[llength [$tie_net getBTerms]] == 0} {
      set ties {}
      set loads 0
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tie_net
      }
    }
  }
  if {$buffer eq {}} {
    $output connect $net
  }
  lappend summary "# $chain $index $index"
}

# one line per flop, with the inversions of each chain on top: every hop
# goes through QN, so a chain inverts once per flop
if {[info exists ::env(SCAN_CHAINS_FILE)]} {
  set path $::env(SCAN_CHAINS_FILE)
} else {
  set path $::env(RESULTS_DIR)/scan_chains.txt
}
set out [open $path w]
puts $out "# chain flops inversions"
puts $out [join $summary "\n"]
puts $out "chain order instance"
puts $out [join $records "\n"]
close $out

set lengths [lmap order $chains {llength $order}]
puts "scan_stitch: $total scan flops in $chain_count chains of [join $lengths {, }] flops, $spares_left spare flops left out"
if {[info exists ::scan_stitch_by_leaf]} {
  puts "scan_stitch: $crossings hops between two leaves of the clock tree"
}
puts [format "scan_stitch: %.0f um of chain wire by manhattan distance, written to %s" [expr {double($wire) / $dbu}] $path]
