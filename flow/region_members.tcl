# Both placers keep every cell that belongs to no group out of a region's boxes, whatever the
# region's type. Cells that a repair put inside a region are therefore given that region's group
# here, before the legaliser can push them out, away from the pins that they serve.
# The script is sourced into other steps' scripts, so its variables stay in a scope of their own.
apply {{} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # BOXES OF EACH REGION
  set region_boxes {}
  foreach region [$block getRegions] {
    set region_groups [$region getGroups]
    if {[llength $region_groups] == 0} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $region_groups 0]]
    }
  }

  # CELLS WITHOUT A GROUP
  set adopted {}
  if {[llength $region_boxes]} {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed]
          || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach entry $region_boxes {
        lassign $entry x0 y0 x1 y1 region_group
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          $region_group addInst $inst
          dict incr adopted [$region_group getName]
          break
        }
      }
    }
  }
  set counts {}
  dict for {name count} $adopted {
    lappend counts "$name $count"
  }
  utl::info FLW 970 "Region members: [llength $region_boxes] region boxes, cells given the region they stand in: [expr {[llength $counts] ? [join $counts {, }] : {none}}]."
}}
