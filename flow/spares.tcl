# Spare cells for metal-only changes, inserted after the first global placement, so that the placer,
# the clock tree and repair all see them. The plan (kinds, counts, pitch, names) is flow/spare_plan.txt,
# or the file that SPARE_PLAN_FILE names for an outline of its own; the specification's section "Spare
# cells" gives the reasons.
#
# Groups stand on a grid over the standard-cell area outside the SRAM block, whose pin channels are
# kept clear. Each group is two abutting runs of cells on two neighbouring rows at the grid point, with a
# tie cell of its own: every spare input is tied to it and every output is left open, so no spare
# switches. Spare cells and tie nets are fixed in place and marked dont_touch, so that buffer removal,
# repair and resizing leave them; the scan stitching and the clean-up after the tree skip them by name.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# plan
if {[info exists ::env(SPARE_PLAN_FILE)] && $::env(SPARE_PLAN_FILE) ne ""} {
  set plan_file $::env(SPARE_PLAN_FILE)
} else {
  set plan_file [file join [file dirname [file normalize [info script]]] spare_plan.txt]
}
set plan [open $plan_file]
set spare_kinds {}
foreach line [split [read $plan] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch -- [lindex $line 0] {
    pitch_um { set spare_pitch [lindex $line 1] }
    bound_um { set spare_bound [lindex $line 1] }
    prefix { set spare_prefix [lindex $line 1] }
    tie { set spare_tie [lrange $line 1 2] }
    kind { lappend spare_kinds [lrange $line 1 4] }
    default { error "spares: $plan_file: line not understood: $line" }
  }
}
close $plan
foreach name {spare_pitch spare_bound spare_prefix spare_tie} {
  if {![info exists $name]} {
    error "spares: $plan_file gives no [string range $name 6 end]"
  }
}
if {[llength $spare_kinds] == 0} {
  error "spares: $plan_file gives no kind"
}
foreach kind $spare_kinds {
  if {[llength $kind] != 4} {
    error "spares: $plan_file: kind $kind needs a name, a cell, a count and a row"
  }
}
if {[llength $spare_tie] != 2} {
  error "spares: $plan_file: the tie needs a cell and a row"
}
foreach master [concat [list [lindex $spare_tie 0]] [lmap kind $spare_kinds {lindex $kind 1}]] {
  if {[$db findMaster $master] eq "NULL"} {
    error "spares: no cell $master in the libraries"
  }
}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    error "spares: [$inst getName] is already in the design"
  }
}

# standard-cell regions: the core without the SRAM block, its halo and its pin channels, whose
# rectangle the floorplan generator writes as "keepout"
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set floorplan [open $::env(SPARE_FLOORPLAN)]
set floorplan_text [read $floorplan]
close $floorplan
if {![regexp {"keepout":\s*\[\s*([-0-9.]+),\s*([-0-9.]+),\s*([-0-9.]+),\s*([-0-9.]+)\s*\]} $floorplan_text \
  -> kx0 ky0 kx1 ky1]} {
  error "spares: $::env(SPARE_FLOORPLAN) gives no keepout rectangle"
}
set keepout [lmap value [list $kx0 $ky0 $kx1 $ky1] {expr {round($value * $dbu)}}]
lassign $core_box cx0 cy0 cx1 cy1
set regions {}
if {$keepout eq {}} {
  lappend regions $core_box
} else {
  lassign $keepout kx0 ky0 kx1 ky1
  set kx0 [expr {max($kx0, $cx0)}]
  set ky0 [expr {max($ky0, $cy0)}]
  set kx1 [expr {min($kx1, $cx1)}]
  set ky1 [expr {min($ky1, $cy1)}]
  if {$ky0 > $cy0} { lappend regions [list $cx0 $cy0 $cx1 $ky0] }
  if {$ky1 < $cy1} { lappend regions [list $cx0 $ky1 $cx1 $cy1] }
  if {$kx0 > $cx0} { lappend regions [list $cx0 $ky0 $kx0 $ky1] }
  if {$kx1 < $cx1} { lappend regions [list $kx1 $ky0 $cx1 $ky1] }
}

# grid points: each region gets round(side / pitch) groups a side, at the centres of equal cells
set pitch [expr {double($spare_pitch) * $dbu}]
set points {}
foreach region $regions {
  lassign $region x0 y0 x1 y1
  set columns [expr {max(1, round(($x1 - $x0) / $pitch))}]
  set rows_n [expr {max(1, round(($y1 - $y0) / $pitch))}]
  for {set j 0} {$j < $rows_n} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      lappend points [list [expr {round($x0 + ($x1 - $x0) * ($i + 0.5) / $columns)}] \
        [expr {round($y0 + ($y1 - $y0) * ($j + 0.5) / $rows_n)}]]
    }
  }
}
# numbered from south to north, west to east
set points [lsort -integer -index 0 $points]
set points [lsort -integer -index 1 $points]

# rows and what is already fixed in them (taps, end cells)
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::spare_fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::spare_fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc run_is_free {x0 y0 x1 y1} {
  foreach box $::spare_fixed {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# the place nearest x in a row where a run of the given width fits between fixed cells
proc place_run {row x width} {
  set origin [$row getOrigin]
  lassign $origin rx ry
  set site [$row getSite]
  set sw [$site getWidth]
  set rh [$site getHeight]
  set row_end [expr {$rx + [$row getSiteCount] * $sw}]
  set start [expr {$rx + round(double($x - $rx) / $sw) * $sw}]
  for {set step 0} {$step < 400} {incr step} {
    foreach sign {1 -1} {
      set candidate [expr {$start + $sign * $step * $sw}]
      if {$candidate < $rx || $candidate + $width > $row_end} {
        continue
      }
      if {[run_is_free $candidate $ry [expr {$candidate + $width}] [expr {$ry + $rh}]]} {
        return $candidate
      }
    }
  }
  return {}
}

# rows by their lower edge
set ::spare_rows_by_y [dict create]
foreach row [$block getRows] {
  dict lappend ::spare_rows_by_y [lindex [$row getOrigin] 1] $row
}
set row_ys [lsort -integer [dict keys $::spare_rows_by_y]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# the row at a height that holds the point x, if any
proc row_at {y x width} {
  if {![dict exists $::spare_rows_by_y $y]} {
    return {}
  }
  foreach row [dict get $::spare_rows_by_y $y] {
    lassign [$row getOrigin] rx ry
    set row_end [expr {$rx + [$row getSiteCount] * [[$row getSite] getWidth]}]
    if {$x - $width >= $rx && $x + $width <= $row_end} {
      return $row
    }
  }
  return {}
}

set placed_cells 0
set group_count 0
set by_kind [dict create]
set lines {}
foreach point $points {
  lassign $point px py
  set group [format "g%02d" $group_count]
  set stem "${spare_prefix}${group}_"

  # cells of the group, by row
  set runs [dict create 0 {} 1 {}]
  dict lappend runs [lindex $spare_tie 1] [list tie [lindex $spare_tie 0]]
  foreach kind $spare_kinds {
    lassign $kind name master count run
    for {set index 1} {$index <= $count} {incr index} {
      dict lappend runs $run [list ${name}_$index $master]
    }
  }

  # the row whose lower edge is nearest below the point, and the one above it
  set lower {}
  foreach y $row_ys {
    if {$y <= $py - $row_height / 2} {
      set lower $y
    }
  }
  if {$lower eq {}} {
    error "spares: no row below the grid point of $group"
  }
  set index [lsearch -exact $row_ys $lower]
  set tie_net [odb::dbNet_create $block "${stem}tie_net"]
  $tie_net setSigType SIGNAL
  set members {}
  foreach run {0 1} {
    set cells [dict get $runs $run]
    set width 0
    foreach cell $cells {
      set width [expr {$width + [[$db findMaster [lindex $cell 1]] getWidth]}]
    }
    set y [lindex $row_ys [expr {$index + $run}]]
    set row [row_at $y $px $width]
    if {$row eq {}} {
      error "spares: no row at [expr {$y / double($dbu)}] um holds $group at [expr {$px / double($dbu)}] um"
    }
    set x [place_run $row [expr {$px - $width / 2}] $width]
    if {$x eq {}} {
      error "spares: no room for row $run of $group near ([expr {$px / double($dbu)}] [expr {$py / double($dbu)}]) um"
    }
    lappend ::spare_fixed [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
    foreach cell $cells {
      lassign $cell suffix master_name
      set master [$db findMaster $master_name]
      set name [expr {$suffix eq "tie" ? "${stem}tie" : "${stem}$suffix"}]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [$master getWidth]}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        } elseif {$suffix eq "tie" && [$iterm isOutputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
      incr placed_cells
      if {$suffix ne "tie"} {
        dict incr by_kind [lindex [split $suffix _] 0]
      }
    }
  }
  foreach inst $members {
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  lappend lines [format "spares: %s at (%.2f %.2f) um, %d cells" $group [expr {$px / double($dbu)}] \
    [expr {$py / double($dbu)}] [llength $members]]
  incr group_count
}
global_connect

foreach line $lines {
  puts $line
}
set kinds_text [join [lmap {kind count} $by_kind {string cat "$count $kind"}] ", "]
puts "spares: $group_count groups in [llength $regions] regions, $placed_cells cells ($kinds_text, and $group_count ties)"
