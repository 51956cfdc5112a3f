# Cell area in a window of the core, by the step that made the cells: the clock tree, hold
# repair, other repair (buffers and splits) and the netlist itself, named as the flow names them. Fill and tap cells are left
# out, and the share is of the window's area.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $::env(WINDOW) {expr {round($value * $dbu)}}] x0 y0 x1 y1
if {$x1 <= $x0 || $y1 <= $y0} {
  puts "Error: empty window $::env(WINDOW)"
  exit 1
}

set kinds {clock_tree hold repair netlist}
foreach kind $kinds {
  dict set areas $kind 0.0
  dict set counts $kind 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {fill|tap|decap} [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^clk(buf|load)} $name]} {
    set kind clock_tree
  } elseif {[string match hold* $name]} {
    set kind hold
  } elseif {[regexp {^(rebuffer|split|net|place|wire|max_cap|max_length|input|output)[0-9]} [lindex [split $name /] end]]} {
    set kind repair
  } else {
    set kind netlist
  }
  dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  dict incr counts $kind
}
set window [expr {double($x1 - $x0) * ($y1 - $y0) / ($dbu * $dbu)}]
set total 0.0
puts "window $::env(WINDOW) um, [format %.0f $window] um2"
foreach kind $kinds {
  set area [dict get $areas $kind]
  set total [expr {$total + $area}]
  puts [format "%-11s %7d cells %9.0f um2 %5.1f%%" $kind [dict get $counts $kind] $area [expr {100.0 * $area / $window}]]
}
puts [format "%-11s %7s       %9.0f um2 %5.1f%%" total "" $total [expr {100.0 * $total / $window}]]
