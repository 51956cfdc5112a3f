set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tile [expr {round($::env(CLOCK_TILE) * $dbu)}]
set step [expr {round($::env(CLOCK_SPINE_STEP) * $dbu)}]
set ::clock_trunk_cell [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set row_box [[lindex [$block getRows] 0] getBBox]
set ::clock_row_height [expr {[$row_box yMax] - [$row_box yMin]}]

proc clock_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_loads {net} {
  lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? $iterm : [continue]}}
}

# A trunk cell joins the region whose box holds its point, or else the nearest box, into which
# it is pulled, so that legalisation keeps it there. A point in an SRAM or its halo has no
# legal place nearby for a cell of no region: a branch cell that stood there was moved 450 um.
proc trunk_cell {name x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set nearest {}
  set nearest_distance 1e18
  foreach region [$block getRegions] {
    if {[llength [$region getGroups]] == 0} {
      continue
    }
    foreach box [$region getBoundaries] {
      set distance [expr {max(0, [$box xMin] - $x, $x - [$box xMax]) + max(0, [$box yMin] - $y, $y - [$box yMax])}]
      if {$distance < $nearest_distance} {
        set nearest [list $region $box]
        set nearest_distance $distance
      }
    }
  }
  set width [$::clock_trunk_cell getWidth]
  set height $::clock_row_height
  lassign $nearest region box
  set x [expr {max([$box xMin] + $width, min([$box xMax] - $width, $x))}]
  set y [expr {max([$box yMin] + $height, min([$box yMax] - 2 * $height, $y))}]
  set row [expr {round(double($y - [$core yMin]) / $height)}]
  set inst [odb::dbInst_create $block $::clock_trunk_cell $name]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation [expr {$x - $width / 2}] [expr {[$core yMin] + $row * $height}]
  $inst setPlacementStatus PLACED
  [lindex [$region getGroups] 0] addInst $inst
  return $inst
}

proc trunk_net {inst} {
  set net [odb::dbNet_create [ord::get_db_block] [$inst getName]]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

# CLOCK GATES
# Each clock gate is moved to the centre of its registers, so that the tree behind it spans only
# them. Placement had put the lane gates at the corner of their lanes nearest their enables,
# and their trees then ran 1.3 mm to the far corner.
set gated {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set registers [clock_loads $net]
  foreach iterm $registers {
    lassign [clock_center [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $inst setLocation [expr {round($sum_x / [llength $registers]) - [[$inst getMaster] getWidth] / 2}] \
    [expr {round($sum_y / [llength $registers])}]
  lappend gated [$net getName]
}
detailed_placement

# GATED BRANCHES
# The nets behind the clock gates get their trees first, so that the trees of the taps take the
# delay behind each gate as its insertion delay and balance it. These trees are built of buffers
# alone, because the flow copies every clock inverter next to each of its registers before the
# taps' trees are built, which left nets of up to 32 loads. The lane gates' nets, of over 3,000
# registers each, are built in a call of their own. Built with the other 256, one of them came
# out with clusters of two and three registers, three times the cells at the same latency.
set buffers [lsearch -all -inline -glob $::env(CTS_BUF_LIST) *_buf_*]
set large [lmap net $gated {expr {[llength [clock_loads [$block findNet $net]]] > 1000 ? $net : [continue]}}]
set small [lmap net $gated {expr {$net in $large ? [continue] : $net}}]
foreach nets [list $large $small] {
  if {[llength $nets] > 0} {
    clock_tree_synthesis {*}$::env(CTS_ARGS) -buf_list $buffers -clk_nets $nets
  }
}

# CLOCK ROOT
set port [$block findBTerm [get_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]]
set clock_net [$port getNet]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {max([$core yMin], min([$core yMax], ([$port_box yMin] + [$port_box yMax]) / 2))}]
set sinks [clock_loads $clock_net]

# TILES
# Every unit region is cut into tiles of at most CLOCK_TILE a side.
set tiles {}
foreach region [$block getRegions] {
  if {[llength [$region getGroups]] == 0 || [$region getName] eq "outside_units"} {
    continue
  }
  set group [lindex [$region getGroups] 0]
  set part 0
  foreach box [$region getBoundaries] {
    set columns [expr {max(1, int(ceil(double([$box getDX]) / $tile)))}]
    set rows [expr {max(1, int(ceil(double([$box getDY]) / $tile)))}]
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        set x0 [expr {[$box xMin] + $column * [$box getDX] / $columns}]
        set x1 [expr {[$box xMin] + ($column + 1) * [$box getDX] / $columns}]
        set y0 [expr {[$box yMin] + $row * [$box getDY] / $rows}]
        set y1 [expr {[$box yMin] + ($row + 1) * [$box getDY] / $rows}]
        lappend tiles [list "[$region getName]_$part" $group $x0 $y0 $x1 $y1]
        incr part
      }
    }
  }
}

# A sink of a unit joins the tile of its own region that holds it. A sink outside the unit
# regions (the west column, the channels, the SRAM read registers, the spare flops) joins the
# nearest tile if that lies within a quarter tile, or else a tile of a grid of CLOCK_TILE over
# the core: joined to the nearest unit tile, the read registers of the raw SRAMs were the
# latest sinks, 300 um across an SRAM row from their tap. Every SRAM gets a tap of its own at
# its clock pin, which the balance puts ahead of the registers.
set members {}
set sram_taps {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_taps $iterm
    continue
  }
  lassign [clock_center $inst] x y
  set group [$inst getGroup]
  set nearest {}
  set nearest_distance 1e18
  foreach entry $tiles {
    lassign $entry name tile_group x0 y0 x1 y1
    set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
    if {$group ne "NULL" && $tile_group eq $group && $distance == 0} {
      set nearest $name
      set nearest_distance 0
      break
    }
    if {$distance < $nearest_distance} {
      set nearest $name
      set nearest_distance $distance
    }
  }
  if {$nearest_distance > $tile / 4} {
    set nearest [format "outside_%d_%d" [expr {($x - [$core xMin]) / $tile}] [expr {($y - [$core yMin]) / $tile}]]
  }
  dict lappend members $nearest $iterm
}

# TAPS
# A tap stands at the centre of its tile's sinks and drives them all. The tree builder fills in
# the levels below it.
set taps {}
foreach name [dict keys $members] {
  set sum_x 0.0
  set sum_y 0.0
  set tile_sinks [dict get $members $name]
  foreach iterm $tile_sinks {
    lassign [clock_center [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {round($sum_x / [llength $tile_sinks])}]
  set y [expr {round($sum_y / [llength $tile_sinks])}]
  set tap [trunk_cell clock_tap_$name $x $y]
  set net [trunk_net $tap]
  foreach iterm $tile_sinks {
    $iterm disconnect
    $iterm connect $net
  }
  lappend taps [list $name $tap $x $y registers]
}

foreach iterm $sram_taps {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set name [string map {. _} [[$iterm getInst] getName]]
  set tap [trunk_cell clock_tap_$name $x $y]
  set net [trunk_net $tap]
  $iterm disconnect
  $iterm connect $net
  lappend taps [list $name $tap $x $y sram]
}

# SPINE
# The spine runs north from the clock pin, with a cell in each band of CLOCK_SPINE_STEP level
# with the middle of its taps. A spine cell drives only the next one and a hub cell beside it,
# so that the way north carries no side wires. The hub drives a branch cell on each side,
# placed at the centre of the taps of that side, and the SRAM taps of each side have a branch
# of their own. In the last band the spine cell drives the branches itself. A branch drives at
# most seven taps, so that an SRAM clock pin moved onto it later stays within the fanout limit
# of 8.
set bands {}
foreach entry $taps {
  dict lappend bands [expr {max(0, ([lindex $entry 3] - $port_y) / $step)}] $entry
}
set root [trunk_cell clock_root $port_x $port_y]
[$root findITerm A] connect $clock_net
set upstream [trunk_net $root]
set trunk_cells 1
set last_band [lindex [lsort -integer [dict keys $bands]] end]
foreach band [lsort -integer [dict keys $bands]] {
  set entries [lsort -integer -index 2 [dict get $bands $band]]
  set y [expr {round([tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 3}]] / double([llength $entries]))}]
  set spine [trunk_cell clock_spine_$band $port_x $y]
  [$spine findITerm A] connect $upstream
  set upstream [trunk_net $spine]
  set feed $upstream
  incr trunk_cells
  if {$band != $last_band} {
    set hub [trunk_cell clock_hub_$band $port_x $y]
    [$hub findITerm A] connect $upstream
    set feed [trunk_net $hub]
    incr trunk_cells
  }
  set sides {}
  foreach entry $entries {
    set side [expr {[lindex $entry 2] < $port_x ? "west" : "east"}]
    dict lappend sides [expr {[lindex $entry 4] eq "sram" ? "sram_$side" : $side}] $entry
  }
  dict for {side members} $sides {
    set part 0
    while {[llength $members] > 0} {
      set group [lrange $members 0 6]
      set members [lrange $members 7 end]
      set x [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group]))}]
      set branch [trunk_cell clock_branch_${band}_${side}_$part $x $y]
      [$branch findITerm A] connect $feed
      set net [trunk_net $branch]
      foreach entry $group {
        [[lindex $entry 1] findITerm A] connect $net
      }
      utl::info FLW 980 [format "Clock branch %d %s %d at %.0f, %.0f um: %s." $band $side $part \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [join [lmap entry $group {lindex $entry 0}] {, }]]
      incr part
      incr trunk_cells
    }
  }
}

# The tree builder builds the levels below the taps alone. An SRAM's tap drives its pin.
set tap_nets {}
foreach entry $taps {
  set net [[[lindex $entry 1] findITerm X] getNet]
  if {[llength [clock_loads $net]] > 1} {
    lappend tap_nets [$net getName]
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list $tap_nets]]
utl::info FLW 981 [format "Clock trunk: %d gated nets built first, %d taps, %d trunk cells." \
  [llength $gated] [llength $taps] $trunk_cells]
