# scan chains again, each band's flops taken leaf by leaf of the built tree
set ::scan_stitch_by_leaf 1
source [file join [file dirname [info script]] scan_stitch.tcl]

# buffers that drove only the old scan hops
# Spare buffers and inverters (flow/spares.tcl) have no load by design and are dont_touch, so they stay.
set removed 0
set spares_kept 0
while {1} {
  set unloaded {}
  set spares_kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      incr spares_kept
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
          lappend unloaded $inst
        }
      }
    }
  }
  if {$unloaded eq {}} {
    break
  }
  foreach inst $unloaded {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "scan_stitch: $removed buffers without loads removed, $spares_kept spare buffers and inverters kept"

# port budgets from the mean arrival of the tree
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

source [file join [file dirname [info script]] check_trees.tcl]
