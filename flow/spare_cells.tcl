set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# GROUP
# Tie-low inputs: inverters, NOR gates, buffer and flop D (8 loads). Tie-high inputs: NAND
# gates and the flop's RESET_B (5 loads). Both stay within the cells' fanout limit of 8.
set group {
  inv   sg13g2_inv_2    2 {A low}
  nand2 sg13g2_nand2_2  2 {A high B high}
  nor2  sg13g2_nor2_2   2 {A low B low}
  buf   sg13g2_buf_2    1 {A low}
  flop  sg13g2_dfrbp_1  1 {D low RESET_B high}
}
set columns 7
set rows 10

# KEEP-OUTS
# SRAMs with their halo, and room for a group (about 36 um of sites) beside them.
set room [expr {round(40 * $dbu)}]
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
set margin [expr {$halo + $room}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Row bottom under a point that lies clear of every keep-out, else -1
proc free_row {x y keepouts row_boxes room} {
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return -1
    }
  }
  foreach box $row_boxes {
    lassign $box x0 y0 x1 y1
    if {$y >= $y0 && $y < $y1 && $x >= $x0 + $room && $x <= $x1 - $room} {
      return $y0
    }
  }
  return -1
}

# CLOCK
# The spare flop hangs on the root clock net before the tree is built, so the tree builder
# gives it a leaf like any other register.
set clock_port [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
set clock_net [[$block findBTerm $clock_port] getNet]

# TILES
# Each tile of the grid gets one group at the free row point nearest its centre.
set core [$block getCoreArea]
set tile_x [expr {[$core dx] / $columns}]
set tile_y [expr {[$core dy] / $rows}]
set spares {}
set groups 0
set skipped {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set tile "c${column}r${row}"
    set x_centre [expr {[$core xMin] + round(($column + 0.5) * $tile_x)}]
    set y_centre [expr {[$core yMin] + round(($row + 0.5) * $tile_y)}]

    # Candidate points on a 9 x 9 lattice in the tile, nearest the centre first
    set candidates {}
    for {set i -4} {$i <= 4} {incr i} {
      for {set j -4} {$j <= 4} {incr j} {
        set x [expr {$x_centre + round($i * $tile_x / 9.0)}]
        set y [expr {$y_centre + round($j * $tile_y / 9.0)}]
        lappend candidates [list [expr {$i * $i + $j * $j}] $x $y]
      }
    }
    set target {}
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance x y
      set row_bottom [free_row $x $y $keepouts $row_boxes $room]
      if {$row_bottom >= 0} {
        set target [list $x $row_bottom]
        break
      }
    }
    if {$target eq {}} {
      lappend skipped $tile
      continue
    }
    lassign $target x y

    # Ties
    set members {}
    set ties {}
    foreach {level master pin} {low sg13g2_tielo L_LO high sg13g2_tiehi L_HI} {
      set tie [odb::dbInst_create $block [$db findMaster $master] "spare_${tile}_tie$level"]
      set net [odb::dbNet_create $block "spare_${tile}_$level"]
      [$tie findITerm $pin] connect $net
      $tie setDoNotTouch 1
      dict set ties $level $net
      lappend members $tie
    }

    # Cells
    foreach {kind master count inputs} $group {
      for {set n 0} {$n < $count} {incr n} {
        set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${tile}_${kind}_$n"]
        foreach {pin level} $inputs {
          [$inst findITerm $pin] connect [dict get $ties $level]
        }
        if {$kind eq "flop"} {
          [$inst findITerm CLK] connect $clock_net
        } else {
          # A dont_touch flop stops the tree builder, so only the gates are kept from repair.
          $inst setDoNotTouch 1
        }
        lappend members $inst
      }
    }
    foreach net [dict values $ties] {
      $net setDoNotTouch 1
    }

    # Start every cell of the group at the target, side by side along the row.
    foreach inst $members {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
    }
    lappend spares {*}$members
    incr groups
  }
}

# LEGALISATION
# A spare group that starts inside a unit's region joins that region, or the legaliser would
# push it to the region's edge.
source [file join [file dirname [info script]] region_members.tcl]

# Only the spares move: every placed cell is locked around the legaliser and released after.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# REPORT
set area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
utl::info FLW 950 [format "Spare cells: %d groups, %d cells, %.0f um2; tiles without room: %s" \
  $groups [llength $spares] $area [expr {[llength $skipped] ? [join $skipped] : "none"}]]
