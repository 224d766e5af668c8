foreach library $::env(TRIAL_LIBS) {
  read_liberty $library
}
read_db $::env(TRIAL_ODB)
set out $::env(TRIAL_OUT)
set block [ord::get_db_block]
set results [open $out/checks.txt w]

# parasitics and netlist for the timing sessions
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$::env(DESIGN_NAME).spef
write_verilog $out/$::env(DESIGN_NAME).v

# every signal pin of a macro on a net with another pin or a port
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {$macros eq {}} {
  puts $results "macros none"
}
foreach inst $macros {
  set name [$inst getName]
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      puts $results "unconnected $name [[$iterm getMTerm] getName]"
    }
  }
  puts $results "macro $name [[$inst getMaster] getName] [$inst getOrient] $count"
}

# supply grid, and the top's vias onto the M9 supply pins of each macro
# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply -error_file $out/grid_$supply.rpt} message]} {
    puts $results "grid $supply fail"
    puts "trial_checks: $supply: $message"
  } else {
    puts $results "grid $supply pass"
  }

  set net [$block findNet $supply]
  foreach inst $macros {
    set pins {}
    foreach mpin [[[$inst getMaster] findMTerm $supply] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "M9"} {
          set transform [$inst getTransform]
          set rect [odb::Rect]
          $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          $transform apply $rect
          lappend pins $rect
        }
      }
    }
    set vias 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getTopLayer] getName] ne "M9"} {
          continue
        }
        foreach rect $pins {
          if {[$box xMin] >= [$rect xMin] && [$box xMax] <= [$rect xMax]
              && [$box yMin] >= [$rect yMin] && [$box yMax] <= [$rect yMax]} {
            incr vias
            break
          }
        }
      }
    }
    puts $results "supply [$inst getName] $supply [llength $pins] $vias"
  }
}
puts $results "complete"
close $results
