if {[info exists ::env(BROADCAST_PATTERNS)]} {
  set ::broadcast_patterns $::env(BROADCAST_PATTERNS)
} else {
  # Every register whose name holds a stem of the broadcast values: the step sizes (rate control's and the
  # fallback step, with every path, lane, upper-half and cost-unit copy), the force (the word, its valid and
  # every copy) and the predictor (central registers and lane copies). A copy added later under one of these
  # stems joins the set without a change here.
  set ::broadcast_patterns {*step* *force* *pred_* *valid_east*}
}
if {[info exists ::env(BROADCAST_LIMIT)]} {
  set ::broadcast_limit $::env(BROADCAST_LIMIT)
} else {
  set ::broadcast_limit 32
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc passes_through {inst} {
  return [regexp {^(BUF|HB[0-9]|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# sinks behind a net, through buffers and inverters: {iterm or port, leaf count}
proc fanout_items {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[passes_through $inst]} {
      set count 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach item [fanout_items [$output getNet]] {
            incr count [lindex $item 1]
          }
        }
      }
      lappend items [list $iterm $count]
    } else {
      lappend items [list $iterm 1]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend items [list $bterm 1]
    }
  }
  return $items
}

proc leaf_loads {inst} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach item [fanout_items [$iterm getNet]] {
        incr loads [lindex $item 1]
      }
    }
  }
  return $loads
}

proc broadcast_registers {block} {
  set registers {}
  foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
      continue
    }
    set name [plain_name $inst]
    foreach pattern $::broadcast_patterns {
      if {[string match $pattern $name]} {
        lappend registers $inst
        break
      }
    }
  }
  return [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} $registers]
}

proc report_broadcast {block {path {}}} {
  set registers [broadcast_registers $block]
  puts "broadcast: patterns [join $::broadcast_patterns], limit $::broadcast_limit leaf loads"
  if {$registers eq {}} {
    error "broadcast: no register matches the patterns"
  }

  set over {}
  set most 0
  set lines [list [format "%-64s %-24s %5s %s" register cell loads status]]
  foreach inst $registers {
    set loads [leaf_loads $inst]
    set most [expr {max($most, $loads)}]
    set status ok
    if {$loads > $::broadcast_limit} {
      set status over
      lappend over [plain_name $inst]
    }
    lappend lines [format "%-64s %-24s %5d %s" [plain_name $inst] [[$inst getMaster] getName] $loads $status]
  }
  if {$path ne {}} {
    set out [open $path w]
    puts $out [join $lines "\n"]
    close $out
  } else {
    puts [join $lines "\n"]
  }
  puts "broadcast: [llength $registers] registers and clones, at most $most leaf loads, [llength $over] above $::broadcast_limit"
  return $over
}

# the report, and an error naming the registers above the limit
proc check_broadcast {block {path {}}} {
  set over [report_broadcast $block $path]
  if {$over ne {}} {
    error "broadcast: above $::broadcast_limit leaf loads: [lrange $over 0 9]"
  }
}

if {![info exists ::broadcast_library]} {
  if {[ord::get_db_block] eq "NULL"} {
    if {[info exists ::env(BROADCAST_ODB)]} {
      read_db $::env(BROADCAST_ODB)
    } elseif {[info exists ::env(BROADCAST_DEF)]} {
      read_lef $::env(TECH_LEF)
      foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
      }
      read_def $::env(BROADCAST_DEF)
    } else {
      error "broadcast: no design loaded, and neither BROADCAST_ODB nor BROADCAST_DEF is set"
    }
  }

  set report {}
  if {[info exists ::env(BROADCAST_REPORT)]} {
    set report $::env(BROADCAST_REPORT)
  }
  check_broadcast [ord::get_db_block] $report
}
