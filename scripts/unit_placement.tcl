set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# PROPOSED GUIDES
# A guide script named in UNIT_GUIDES runs on the layout, so that its regions are drawn and
# measured against the placement.
if {[info exists ::env(UNIT_GUIDES)]} {
  source $::env(UNIT_GUIDES)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc manhattan {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

set data [open $::env(UNIT_DATA) w]
puts $data "die [box_um [$block getDieArea]]"
puts $data "core [box_um [$block getCoreArea]]"

# UNIT OF EACH INSTANCE
# Names are matched with the DEF escapes removed. Flattening joins the levels with a dot or a
# slash, and the solver is split one level further into its register file, scheduler and lanes.
# The result output's last stage, which has a region of its own, is told apart from the rest.
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^u_solver[./](u_[a-z]+|g_lane\[[0-9]+\])[./]} $name -> part]} {
    return u_solver/$part
  }
  if {[regexp {^u_out[./](res_|spare_)} $name]} {
    return u_out/stage
  }
  if {[regexp {^(u_[a-z_]+[0-9]*)[./]} $name -> part]} {
    return $part
  }
  return {}
}

set physical {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in $physical} {
    continue
  }
  set unit [unit_of [$inst getName]]
  set box [box_um [$inst getBBox]]
  if {[$master isBlock]} {
    set signal_x 0.0
    set signal_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        set pin [$iterm getBBox]
        set signal_x [expr {$signal_x + [um [$pin xMin]] + [um [$pin dx]] / 2}]
        set signal_y [expr {$signal_y + [um [$pin yMin]] + [um [$pin dy]] / 2}]
        incr count
      }
    }
    set pin_centre [list [expr {$signal_x / $count}] [expr {$signal_y / $count}]]
    dict set srams $unit [list [$master getName] [$inst getOrient] $box $pin_centre]
    puts $data "sram $unit [$master getName] [$inst getOrient] $box $pin_centre"
    continue
  }
  if {$unit eq {}} {
    set unit other
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
      set transparent([$inst getId]) 1
    }
  }
  set unit_of_inst([$inst getId]) $unit
  puts $data "cell $unit $box"

  lassign $box x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  dict lappend units $unit [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $area]
}

# SIZE, PLACE AND SPREAD
# The SRAM band reaches down to the lowest SRAM, and the rest of the core is split into a
# middle and a south band of equal height.
set band_bottom [um [[$block getCoreArea] yMax]]
dict for {unit entry} $srams {
  set band_bottom [expr {min($band_bottom, [lindex $entry 2 1])}]
}
set core_y0 [um [[$block getCoreArea] yMin]]
set south_top [expr {($core_y0 + $band_bottom) / 2}]
puts [format "bands: SRAM band above %.1f um, south band below %.1f um" $band_bottom $south_top]

puts [format "%-20s %7s %9s  %-27s  %-15s %7s  %s" unit cells area bbox centroid radius "north/middle/south %"]
dict for {unit cells} $units {
  set total 0.0
  set sum_x 0.0
  set sum_y 0.0
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach cell $cells {
    lassign $cell x y area
    set total [expr {$total + $area}]
    set sum_x [expr {$sum_x + $x * $area}]
    set sum_y [expr {$sum_y + $y * $area}]
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  set centre [list [expr {$sum_x / $total}] [expr {$sum_y / $total}]]
  dict set centroid $unit $centre

  set radius 0.0
  array set share {north 0.0 middle 0.0 south 0.0}
  foreach cell $cells {
    lassign $cell x y area
    set radius [expr {$radius + [manhattan [list $x $y] $centre] * $area}]
    if {$y >= $band_bottom} {
      set band north
    } elseif {$y >= $south_top} {
      set band middle
    } else {
      set band south
    }
    set share($band) [expr {$share($band) + $area}]
  }
  set radius [expr {$radius / $total}]
  set shares [format "%.0f/%.0f/%.0f" \
    [expr {100 * $share(north) / $total}] [expr {100 * $share(middle) / $total}] [expr {100 * $share(south) / $total}]]
  puts [format "%-20s %7d %9.0f  %6.0f %6.0f %6.0f %6.0f  %7.0f %7.0f %7.0f  %s" \
    $unit [llength $cells] $total $x0 $y0 $x1 $y1 {*}$centre $radius $shares]
  puts $data [format "unit %s %d %.1f %.1f %.1f %.1f %.1f %.1f %.1f %.1f %s" \
    $unit [llength $cells] $total $x0 $y0 $x1 $y1 {*}$centre $radius $shares]
}

# PIN GROUPS
# The tone and result streams are separate interfaces on the west edge, and clock, reset and
# scan share the south edge.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -regexp -- $name {
    {^tone_} { set group pins/tone }
    {^res_} { set group pins/result }
    default { set group pins/south }
  }
  set box [$bterm getBBox]
  set point [list [expr {[um [$box xMin]] + [um [$box dx]] / 2}] [expr {[um [$box yMin]] + [um [$box dy]] / 2}]]
  puts $data "pin $name $point"
  dict lappend pin_points $group $point
  if {[$bterm getNet] ne "NULL"} {
    dict lappend pin_nets [[$bterm getNet] getId] $group
  }
}
dict for {group points} $pin_points {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  dict set centroid $group [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# SRAMs are measured to the middle of their signal pins, not to the centre of the macro.
dict for {unit entry} $srams {
  dict set centroid $unit [lindex $entry 3]
}

# NETS BETWEEN UNITS
# Buffers and inverters that the flow inserted belong to no unit, so the nets on either side
# of one are joined before counting. Clock, reset and scan pins are left out, because they
# reach every unit and say nothing about the data flow.
proc root_of {net} {
  while {$::parent($net) != $net} {
    set ::parent($net) $::parent($::parent($net))
    set net $::parent($net)
  }
  return $net
}

set skipped_pins {CLK GCLK A_CLK A_BIST_CLK RESET_B SCD SCE}
foreach net [$block getNets] {
  set parent([$net getId]) [$net getId]
}
foreach inst [$block getInsts] {
  if {![info exists transparent([$inst getId])]} {
    continue
  }
  set joined {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend joined [root_of [[$iterm getNet] getId]]
    }
  }
  foreach net [lrange $joined 1 end] {
    set parent([root_of $net]) [root_of [lindex $joined 0]]
  }
}

foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set root [root_of [$net getId]]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in $skipped_pins} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set unit [unit_of [$inst getName]]
    } elseif {[info exists unit_of_inst([$inst getId])]} {
      set unit $unit_of_inst([$inst getId])
    } else {
      continue
    }
    if {$unit ne "other"} {
      dict set members $root $unit 1
    }
  }
  if {[dict exists $pin_nets [$net getId]]} {
    foreach group [dict get $pin_nets [$net getId]] {
      dict set members $root $group 1
    }
  }
}

set links {}
dict for {root present} $members {
  set names [lsort [dict keys $present]]
  for {set i 0} {$i < [llength $names]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
      dict incr links [list [lindex $names $i] [lindex $names $j]]
    }
  }
}

# PARTNER DISTANCES
# Every pair joined by at least 16 nets is listed, with the Manhattan distance between
# centroids and the product of the two, which is the wire that the pair asks for. Pairs of
# SRAMs only share the buses of their writer and reader, so they are not listed.
puts [format "%-20s %-20s %6s %8s %10s" unit partner nets distance net_mm]
foreach {pair nets} [lsort -integer -decreasing -stride 2 -index 1 $links] {
  lassign $pair first second
  set distance [manhattan [dict get $centroid $first] [dict get $centroid $second]]
  puts $data [format "link %s %s %d %.1f" $first $second $nets $distance]
  if {$nets >= 16 && !([dict exists $srams $first] && [dict exists $srams $second])} {
    puts [format "%-20s %-20s %6d %8.0f %10.0f" $first $second $nets $distance [expr {$nets * $distance / 1000}]]
  }
}
# REGIONS
# Each region is measured by the share of its members' cell area that lies inside it and by
# the distance from their centroid to its centre.
set region_count 0
foreach region [$block getRegions] {
  set boxes {}
  foreach boundary [$region getBoundaries] {
    lappend boxes [box_um $boundary]
    puts $data "region [$region getName] [box_um $boundary]"
  }
  set total 0.0
  set inside 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      set area [expr {($x1 - $x0) * ($y1 - $y0)}]
      set total [expr {$total + $area}]
      set sum_x [expr {$sum_x + $x * $area}]
      set sum_y [expr {$sum_y + $y * $area}]
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
          set inside [expr {$inside + $area}]
          break
        }
      }
    }
  }
  lassign [lindex $boxes 0] bx0 by0 bx1 by1
  set centre [list [expr {($bx0 + $bx1) / 2}] [expr {($by0 + $by1) / 2}]]
  set offset [manhattan [list [expr {$sum_x / $total}] [expr {$sum_y / $total}]] $centre]
  puts [format "region %-14s centre %6.0f %6.0f  members inside %3.0f%%  centroid offset %5.0f" \
    [$region getName] {*}$centre [expr {100 * $inside / $total}] $offset]
  incr region_count
}

close $data
puts "ok: [dict size $units] units, [dict size $srams] SRAMs, [dict size $links] unit pairs, $region_count regions"
