set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set port [$block findBTerm scan_en]
  if {$port eq "NULL"} {
    error "scan_swap: the design has no scan_en port"
  }
  set scan_enable [odb::dbNet_create $block scan_en]
  $port connect $scan_enable
}

set swapped 0
set already 0
set orphans {}
set drives [dict create]
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match SDF* $cell]} {
    incr already
    continue
  }
  if {![string match DFF* $cell]} {
    continue
  }
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $cell -> drive flavor]} {
    lappend orphans "[$inst getName] ($cell)"
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    lappend orphans "[$inst getName] ($cell)"
    continue
  }

  set name [$inst getName]
  set module [$inst getModule]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets D] eq "NULL"} {
    error "scan_swap: $name has no D net"
  }
  odb::dbInst_destroy $inst

  # SI stays on the flop's own D net until the chains are stitched, so the
  # flop captures D whatever scan_en does
  set scan_flop [odb::dbInst_create $block $twin $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_flop
  }
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SI] connect [dict get $nets D]
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
  dict incr drives "x$drive"
}

puts "scan_swap: $swapped flops swapped to SDFH ([join [lmap {drive count} $drives {string cat "$count $drive"}] {, }]), $already already scan flops"
if {$orphans ne {}} {
  error "scan_swap: [llength $orphans] flops have no scan twin: [lrange $orphans 0 9]"
}
if {$swapped + $already == 0} {
  error "scan_swap: no flops found"
}
