# registers whose D cone could be rebuilt from one spare group, for a rehearsal of the metal-only ECO
# A cone is the D pin's driver and, level by level, the drivers of its inputs whose output feeds the cone
# alone. Each cone cell must map onto spare kinds (flow/spare_plan.txt), and the cone together with the
# register must fit one group placed at least ECO_CANDIDATE_DISTANCE um from every cell of it.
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
set dbu [$block getDbUnitsPerMicron]
set min_distance $::env(ECO_CANDIDATE_DISTANCE)
set min_slack $::env(ECO_CANDIDATE_SLACK)
set max_levels 3

# spare kinds that rebuild each cell family, the two-input forms of AOI21 and OAI21 with both B pins on B
set recipes {
  INV {inv} BUF {buf} NAND2 {nand2} NOR2 {nor2} XOR2 {xor2} XNOR2 {xor2 inv}
  AOI21 {aoi22} AOI22 {aoi22} OAI21 {oai22} OAI22 {oai22}
  AND2 {nand2 inv} OR2 {nor2 inv} AO21 {aoi22 inv} AO22 {aoi22 inv} OA21 {oai22 inv} OA22 {oai22 inv}
}

# free spares of each group by kind, and the group centres
set plan [open $::env(ECO_SPARE_PLAN)]
foreach line [split [read $plan] "\n"] {
  if {[lindex $line 0] eq "prefix"} {
    set spare_prefix [lindex $line 1]
  }
}
close $plan

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match *_tie_net [$net getName]])} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

set group_cells [dict create]
set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}(g\\d+)_(\[a-z0-9\]+)_\\d+\$" [$inst getName] -> group kind]} {
    dict lappend group_cells $group $inst
    if {[is_free $inst]} {
      dict update free $group counts {
        dict incr counts $kind
      }
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set group_centres [dict create]
dict for {group insts} $group_cells {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [centre $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  dict set group_centres $group [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

proc family {inst} {
  if {[regexp {^([A-Z0-9]+?)x[0-9p]+f?_ASAP7} [[$inst getMaster] getName] -> name]} {
    return $name
  }
  return {}
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the cell driving an input pin, if it may join the cone
proc cone_driver {iterm recipes} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return {}
  }
  set driver {}
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    } else {
      incr loads
    }
  }
  if {$driver eq {} || $loads != 1 || [string match spare_* [$driver getName]]} {
    return {}
  }
  if {![dict exists $recipes [family $driver]]} {
    return {}
  }
  return $driver
}

proc pin_slack {inst pin kind} {
  set name "[$inst getName]/$pin"
  set slack [get_property [get_pins $name] $kind]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return $slack
}

set rows {}
foreach register [$block getInsts] {
  if {![string match SDFH* [[$register getMaster] getName]] || [string match spare_* [$register getName]]} {
    continue
  }
  set d_slack [pin_slack $register D slack_max]
  if {$d_slack < $min_slack} {
    continue
  }
  set cone {}
  set grown 0
  set frontier [list [$register findITerm D]]
  for {set level 1} {$level <= $max_levels} {incr level} {
    set next {}
    foreach iterm $frontier {
      set driver [cone_driver $iterm $recipes]
      if {$driver eq {}} {
        continue
      }
      lappend cone $driver
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend next $input
        }
      }
    }
    if {[llength $cone] == $grown} {
      break
    }
    set grown [llength $cone]
    set frontier $next

    # spare cells needed, and whether the cone shows the three kinds of gate asked for
    set needed [dict create]
    foreach inst $cone {
      foreach kind [dict get $recipes [family $inst]] {
        dict incr needed $kind
      }
    }
    dict incr needed sdfh
    set has_inverter [dict exists $needed inv]
    set has_simple [expr {[dict exists $needed nand2] || [dict exists $needed nor2] || [dict exists $needed xor2]}]
    set has_complex [expr {[dict exists $needed aoi22] || [dict exists $needed oai22]}]
    if {!$has_inverter || !$has_simple || !$has_complex} {
      continue
    }

    # nearest group with the free spares, at the distance from every cell of the cone and the register
    set members [concat [list $register] $cone]
    set best {}
    dict for {group point} $group_centres {
      set fits 1
      dict for {kind count} $needed {
        if {![dict exists $free $group $kind] || $count > [dict get $free $group $kind]} {
          set fits 0
        }
      }
      if {!$fits} {
        continue
      }
      lassign $point gx gy
      set nearest 1e12
      set sum 0.0
      foreach inst $members {
        lassign [centre $inst] x y
        set distance [expr {hypot($x - $gx, $y - $gy) / $dbu}]
        set nearest [expr {min($nearest, $distance)}]
        set sum [expr {$sum + $distance}]
      }
      if {$nearest >= $min_distance && ($best eq {} || $sum < [lindex $best 2])} {
        set best [list $group $nearest $sum]
      }
    }
    if {$best eq {}} {
      continue
    }
    lassign $best group nearest sum
    set direct [expr {[llength $cone] + 1 == [tcl::mathop::+ {*}[dict values $needed]]}]
    lappend rows [list [format %.1f $d_slack] [format %.1f [pin_slack $register QN slack_max]] \
      [format %.1f [pin_slack $register D slack_min]] [format %.1f [pin_slack $register QN slack_min]] \
      $group [format %.1f $nearest] [format %.1f [expr {$sum / [llength $members]}]] $direct \
      [string map {\\ {}} [$register getName]] \
      [lmap inst $cone {string cat [string map {\\ {}} [$inst getName]] ":" [family $inst]}]]
  }
}

# direct mappings first, then the shortest mean distance
set rows [lsort -real -index 6 $rows]
set rows [lsort -integer -decreasing -index 7 $rows]
set out [open $::env(ECO_CANDIDATES) w]
puts $out "# D setup, QN setup, D hold, QN hold (ps, worst corner), group, nearest and mean distance (um),\
  direct mapping, register, cone"
foreach row $rows {
  puts $out [join $row "  "]
}
close $out
puts "eco_candidates: [llength $rows] cones in $::env(ECO_CANDIDATES)"
