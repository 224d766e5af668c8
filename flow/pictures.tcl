read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set run unrecorded
if {[info exists ::env(PICTURE_RUN)] && $::env(PICTURE_RUN) ne ""} {
  set run $::env(PICTURE_RUN)
}
set pixels 1000
if {[info exists ::env(PICTURE_PIXELS)]} {
  set pixels $::env(PICTURE_PIXELS)
}

# units by name
set units {}
set open {}
set neutral 0
set spare_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  set prefix [lindex [split $name .] 0]
  if {[string match clkbuf* $name]} {
    incr neutral
  } elseif {[string match spare_* $name]} {
    incr spare_cells
  } elseif {$prefix ne $name} {
    dict set units $inst $prefix
  } else {
    dict set open $inst {}
  }
}
set named [dict size $units]
if {$named == 0} {
  error "pictures: no cell carries a unit prefix"
}

# An unnamed cell takes the unit held by most of the cells it shares a net
# with, in rounds outward from the named cells. Clock nets and nets of more
# than 32 pins (reset, scan enable) are left out because they join every unit.
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[$net getSigType] ne "SIGNAL" || [llength $iterms] > 32} {
    continue
  }
  set insts [lmap iterm $iterms {$iterm getInst}]
  foreach inst $insts {
    if {[dict exists $open $inst]} {
      dict lappend open $inst {*}$insts
    }
  }
}
set rounds 0
while {[dict size $open] > 0} {
  set found {}
  dict for {inst others} $open {
    set votes {}
    foreach other $others {
      if {[dict exists $units $other]} {
        dict incr votes [dict get $units $other]
      }
    }
    if {$votes ne {}} {
      dict set found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  if {$found eq {}} {
    break
  }
  set units [dict merge $units $found]
  foreach inst [dict keys $found] {
    dict unset open $inst
  }
  incr rounds
}
puts "pictures: $named named cells, [expr {[dict size $units] - $named}] assigned in $rounds rounds,\
  [dict size $open] left without a unit, $neutral clock tree buffers, $spare_cells spare cells apart"

# place of each unit
set dbu [$block getDbUnitsPerMicron]
set places {}
dict for {inst unit} $units {
  set box [$inst getBBox]
  dict lappend places $unit [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
# centroid and the span of the middle 80% of the cells, in um
puts [format "pictures: %-14s %6s %7s %7s  %13s  %13s" unit cells x y "x 10-90%" "y 10-90%"]
foreach unit [lsort [dict keys $places]] {
  set points [dict get $places $unit]
  set count [llength $points]
  set line [format "pictures: %-14s %6d" $unit $count]
  foreach axis {0 1} {
    set values [lsort -real [lmap point $points {lindex $point $axis}]]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    append line [format " %7.1f" $mean]
    set spans($axis) [format "%6.1f-%-6.1f" [lindex $values [expr {$count / 10}]] \
      [lindex $values [expr {$count * 9 / 10}]]]
  }
  puts "$line  $spans(0)  $spans(1)"
}

# pin groups, the first pattern that matches wins
set pin_groups {
  src_* src_ row_* row_ md_ycocg_* md_ycocg_ md_fallback_* md_fallback_ md_* md_rgb_
  rc_* rc_ clk clk rst_n rst_n scan_* scan_ test_mode mbist_ mbist_* mbist_
}
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lassign [$bterm getFirstPinLocation] placed x y
  if {!$placed} {
    error "pictures: port $name is not placed"
  }
  set group ""
  foreach {pattern group} $pin_groups {
    if {[string match $pattern $name]} {
      break
    }
    set group ""
  }
  if {$group eq ""} {
    error "pictures: port $name is in no pin group"
  }
  dict lappend pins $group [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# colours of the highlight groups 0 to 7 as they show on black
set unit_groups {
  ycocg_path 0 rgb_path 1 fallback_path 2 cost_unit 3 predictor 4
  row_memory 6 source_port 7 input_buffer 7
}
set legend {
  0 #30ca30 ycocg_path
  1 #caca30 rgb_path
  2 #30cacc fallback_path
  4 #ca3030 predictor
  3 #ca30ca cost_unit
  7 #5050ff "source_port, input_buffer"
  6 #a030a0 row_memory
  5 #30a030 "sequencer, rate_port, error_flags"
}

# spare groups by name, each with the top centre of its cells, where its label goes
set spare_boxes {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} {
    set box [$inst getBBox]
    dict lappend spare_boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set spare_groups {}
dict for {group boxes} $spare_boxes {
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  dict set spare_groups $group [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {$y1 / double($dbu)}]]
}
if {[info exists ::env(PICTURE_SPARES)] && [dict size $spare_groups] == 0} {
  error "pictures: the layout has no spare groups to draw"
}
puts "pictures: [dict size $spare_groups] spare groups of [llength [concat {*}[dict values $spare_boxes]]] cells with their ties"

set die [$block getDieArea]
lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}] \
  die_x0 die_y0 die_x1 die_y1
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMax]) / $dbu}]

proc micron {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# save_image and the highlights only work inside the gui, which runs this proc
proc draw {} {
  global block units unit_groups legend pins run pixels spare_groups
  global die_x0 die_y0 die_x1 die_y1 core_x1

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true

  dict for {inst unit} $units {
    set group 5
    if {[dict exists $unit_groups $unit]} {
      set group [dict get $unit_groups $unit]
    }
    gui::highlight_inst [$inst getName] $group
  }

  # banks, channels and corridor
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend banks [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  set index 0
  foreach bank [lsort -real -index 0 $banks] {
    lassign $bank x y
    gui::add_label $x $y "bank $index" center white 8 bank$index
    incr index
  }
  set channels {}
  set keepout_x1 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set keepout_x1 [expr {max($keepout_x1, [micron [$box xMax]])}]
    if {[$blockage isSoft]} {
      set name [format %c [expr {65 + [llength $channels]}]]
      gui::add_label [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [$box yMax]] $name \
        "top center" white 8 channel$name
      lappend channels $name
    }
  }
  gui::add_label [expr {($keepout_x1 + $core_x1) / 2}] [expr {$die_y1 - 2}] corridor "top center" white 8 corridor

  # pin groups on the edges, a tick for each pin
  dict for {group points} $pins {
    set colour [expr {$group eq "scan_" ? "#a0a0a0" : "white"}]
    set ys {}
    foreach point $points {
      lassign $point x y
      if {$x < ($die_x0 + $die_x1) / 2} {
        set side west
        gui::add_label [expr {$die_x0 - 0.3}] $y "-" "right center" $colour 8
      } else {
        set side east
        gui::add_label [expr {$die_x1 + 0.3}] $y "-" "left center" $colour 8
      }
      lappend ys $y
    }
    if {$group eq "scan_"} {
      continue
    }
    set ys [lsort -real $ys]
    set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    if {$side eq "west"} {
      gui::add_label [expr {$die_x0 - 2.5}] $y $group "right center" white 8 pins_$group
    } else {
      gui::add_label [expr {$die_x1 + 2.5}] $y $group "left center" white 8 pins_$group
    }
  }

  # legend and caption
  set x [expr {$die_x1 + 20}]
  set y [expr {$die_y1 - 2}]
  foreach {group colour text} $legend {
    gui::add_label $x $y $text "left center" $colour 8 legend$group
    set y [expr {$y - 4.5}]
  }
  set keys {"grey: clock tree buffers" "- scan_ pin"}
  if {[llength $channels] == 1} {
    lappend keys "$channels: SRAM pin channel"
  } elseif {[llength $channels] > 1} {
    lappend keys "[join $channels {, }]: SRAM pin channels"
  }
  foreach text $keys {
    gui::add_label $x $y $text "left center" #c0c0c0 8 "legend $text"
    set y [expr {$y - 4.5}]
  }
  gui::add_label $die_x0 [expr {$die_y0 - 3}] "dunoon_mpp placement by unit, $run, drawn by flow/pictures.tcl" "left center" white 8 caption

  set area [list [expr {$die_x0 - 12}] [expr {$die_y0 - 7}] [expr {$die_x1 + 72}] [expr {$die_y1 + 3}]]
  set long [expr {max([lindex $area 2] - [lindex $area 0], [lindex $area 3] - [lindex $area 1])}]
  save_image -area $area -resolution [expr {$long / $pixels}] $::env(PICTURE_PLACEMENT)
  if {![file exists $::env(PICTURE_PLACEMENT)]} {
    error "pictures: $::env(PICTURE_PLACEMENT) was not written"
  }

  # the same view with the spare groups selected and named
  if {[info exists ::env(PICTURE_SPARES)]} {
    gui::delete_label caption
    gui::add_label $x $y "yellow: spare cells, gNN their group" "left center" #ffff60 8 "legend spares"
    dict for {group place} $spare_groups {
      lassign $place group_x group_y
      gui::add_label $group_x [expr {$group_y + 0.3}] $group "bottom center" white 7 spare$group
    }
    select -type Inst -name spare_*
    gui::add_label $die_x0 [expr {$die_y0 - 3}] "dunoon_mpp spare groups over the placement by unit, $run, drawn by flow/pictures.tcl" \
      "left center" white 8 caption
    save_image -area $area -resolution [expr {$long / $pixels}] $::env(PICTURE_SPARES)
    if {![file exists $::env(PICTURE_SPARES)]} {
      error "pictures: $::env(PICTURE_SPARES) was not written"
    }
    gui::clear_selections
  }

  # routed view, supply nets and the M8 and M9 mesh hidden
  gui::clear_highlights -1
  gui::clear_labels
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Layers/V8" visible false
  gui::set_display_controls "Layers/V9" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # key in the gui's default layer colours
  set y [expr {$die_y1 - 2}]
  foreach {layer colour} {M2 #dc0000 M3 #08c200 M4 #a4d346 M5 #bf1c52 M6 #1cb9d9 M7 #d95b89} {
    gui::add_label [expr {$die_x1 + 3}] $y $layer "left center" $colour 8 key$layer
    set y [expr {$y - 4.5}]
  }
  gui::add_label $die_x0 [expr {$die_y0 - 3}] "dunoon_mpp signal routing, supply nets hidden" "left center" white 8 caption
  gui::add_label $die_x0 [expr {$die_y0 - 7}] "$run, drawn by flow/pictures.tcl" "left center" white 8 run
  set area [list [expr {$die_x0 - 2}] [expr {$die_y0 - 10}] [expr {$die_x1 + 14}] [expr {$die_y1 + 2}]]
  set long [expr {max([lindex $area 2] - [lindex $area 0], [lindex $area 3] - [lindex $area 1])}]
  save_image -area $area -resolution [expr {$long / $pixels}] $::env(PICTURE_ROUTED)
  if {![file exists $::env(PICTURE_ROUTED)]} {
    error "pictures: $::env(PICTURE_ROUTED) was not written"
  }
}

gui::show draw false
