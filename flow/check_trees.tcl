set ::clock_tree_built 1
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}

set tree_failures {}

# The SRAM clock pins are held to the same 30 ps of the mean arrival as the port registers.
set sram_window 30

# Slew and load of the tree are left to the electrical checks, so this bound only catches a missing tree.
set scan_enable_fanout 128

# clock arrival at a pin, midway between early and late, as the port budgets take it
proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "check_trees: no rising clock arrival at [get_full_name $pin] in $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# SRAM clock pins against the mean of the registers
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
if {$srams eq {}} {
  lappend tree_failures "no SRAM found"
}
foreach corner $::env(CORNERS) {
  set mean [mean_clock_arrival clk $corner]
  foreach name $srams {
    set arrival [rise_arrival [get_pins $name/clk] $corner]
    set offset [expr {$arrival - $mean}]
    puts [format "check_trees: %s clk %.1f ps, register mean %.1f ps at %s" $name $arrival $mean $corner]
    if {abs($offset) > $sram_window} {
      lappend tree_failures [format "%s clk is %.1f ps off the register mean at %s" $name $offset $corner]
    }
  }
}

# scan_en fanout, through buffers and inverters
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  lappend tree_failures "scan_en has no net"
} else {
  set nets [list [$port getNet]]
  set leaves 0
  set widest 0
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        incr leaves
      }
    }
    if {$loads > $widest} {
      set widest $loads
      set widest_net [$net getName]
    }
  }
  puts "check_trees: scan_en reaches $leaves pins, at most $widest loads on a net ($widest_net)"
  if {$widest > $scan_enable_fanout} {
    lappend tree_failures "scan_en net $widest_net drives $widest loads, over $scan_enable_fanout"
  }
  if {$leaves == 0} {
    lappend tree_failures "scan_en reaches no scan flop or clock gate"
  }
}

if {$tree_failures ne {}} {
  foreach failure $tree_failures {
    puts "check_trees: FAIL $failure"
  }
  error "check_trees: [llength $tree_failures] failures"
}
puts "check_trees: pass"
