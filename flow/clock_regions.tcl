# The tree builder puts its cells into the regions of their sinks only when every clock sink has
# a group. A single sink without one keeps the whole tree outside every region, and the leaves then
# reach into the regions over long wires. The cells outside the unit regions therefore join a region
# of their own, outside_units, for the tree. It is removed after the tree, and then the step's own
# hook (CLOCK_DONE_TCL) runs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outside [$block findRegion outside_units]
set clock_nets [llength [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]]

if {$outside eq "NULL" && $clock_nets > 0} {
  utl::warn FLW 974 "No region outside_units after the tree, so the tree was built without it."
  source $::env(CLOCK_DONE_TCL)
} elseif {$outside eq "NULL"} {
  # UNIT REGION BOXES
  set unit_boxes {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend unit_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }

  # MACRO RINGS
  # The buffer that drives a macro clock pin gets no group, so a ring of rows just outside each
  # halo stays clear of every region, where the legaliser can put that buffer.
  set clearance [expr {round(($::env(SRAM_HALO) + 10.0) * $dbu)}]
  set rings {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [$inst isPlaced]} {
      set box [$inst getBBox]
      lappend rings [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }

  # FREE AREA
  # The core outside the unit regions and the rings, cut into horizontal slabs at every box edge.
  set core [$block getCoreArea]
  set taken [concat [lmap entry $unit_boxes {lrange $entry 0 3}] $rings]
  set edges [list [$core yMin] [$core yMax]]
  foreach box $taken {
    foreach y [list [lindex $box 1] [lindex $box 3]] {
      lappend edges [expr {max([$core yMin], min([$core yMax], $y))}]
    }
  }
  set edges [lsort -integer -unique $edges]
  set slabs {}
  foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
    set spans {}
    foreach box $taken {
      lassign $box x0 box_y0 x1 box_y1
      if {$box_y0 <= $y0 && $box_y1 >= $y1} {
        lappend spans [list $x0 $x1]
      }
    }
    set x [$core xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$x0 > $x} {
        lappend slabs [list $x $y0 [expr {min($x0, [$core xMax])}] $y1]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < [$core xMax]} {
      lappend slabs [list $x $y0 [$core xMax] $y1]
    }
  }

  # Slabs of the same span, one above the other, are joined.
  set free {}
  foreach slab $slabs {
    lassign $slab x0 y0 x1 y1
    set below [lsearch -exact [lmap box $free {lreplace $box 1 1}] [list $x0 $x1 $y0]]
    if {$below >= 0} {
      lset free $below 3 $y1
    } else {
      lappend free $slab
    }
  }

  # OUTSIDE REGION
  set outside [odb::dbRegion_create $block outside_units]
  $outside setRegionType INCLUSIVE
  foreach box $free {
    odb::dbBox_create $outside {*}$box
  }
  set outside_group [odb::dbGroup_create $outside outside_units]

  # MEMBERS
  # A cell that stands in a unit region joins it, as after placement repair. Every other cell
  # joins the outside region, and one that stands in a macro ring gets a box of its own there,
  # so that it keeps its place.
  set joined {}
  set kept 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![$inst isPlaced] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set group $outside_group
    foreach entry $unit_boxes {
      lassign $entry x0 y0 x1 y1 unit_group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set group $unit_group
        break
      }
    }
    if {$group eq $outside_group} {
      foreach ring $rings {
        lassign $ring x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          odb::dbBox_create $outside [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          incr kept
          break
        }
      }
    }
    $group addInst $inst
    dict incr joined [$group getName]
  }
  set counts {}
  dict for {name count} $joined {
    lappend counts "$name $count"
  }
  utl::info FLW 972 [format "Region outside_units: %d boxes and %d macro rings; cells given a region: %s; in a ring, kept in place: %d." \
    [llength $free] [llength $rings] [expr {[llength $counts] ? [join $counts {, }] : {none}}] $kept]
  if {[info exists ::env(CLOCK_TRUNK_TCL)]} {
    source $::env(CLOCK_TRUNK_TCL)
  }
} else {
  # TREE CELLS BY REGION
  set tree {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      set group [$inst getGroup]
      dict incr tree [expr {$group eq "NULL" ? "none" : [$group getName]}]
    }
  }
  set counts {}
  dict for {name count} $tree {
    lappend counts "$name $count"
  }
  utl::info FLW 973 "Clock tree cells by region: [expr {[llength $counts] ? [join $counts {, }] : {none}}]. Region outside_units removed."

  foreach group [$outside getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $outside
  source $::env(CLOCK_DONE_TCL)
}
