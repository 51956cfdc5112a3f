# Run alone, this script reads the layout itself; check_floorplan.tcl sources it on its own.
if {![info exists ::failures]} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_lef $sram/lef/$macro.lef
  }
  read_def $::env(LAYOUT_DEF)
  set failures 0
  set standalone 1
  proc fail {text} {
    puts "FAIL: $text"
    incr ::failures
  }
  proc pass {text} {
    puts "ok: $text"
  }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UNITS IN THEIR REGIONS
# Both placers hold a group's cells inside its boxes, so on the placed layout every member is
# inside. A share under 90% means that the regions were lost or their members moved.
set least_share 0.90
set wanted {front ingest output cov select root sched mrf}
if {![info exists ::env(UNIT_REGION_LANES)] || $::env(UNIT_REGION_LANES)} {
  foreach inst [$block getInsts] {
    if {[regexp {^u_solver[./]g_lane\[([0-9]+)\][./]} [string map {\\ {}} [$inst getName]] -> lane]} {
      dict set lanes lane$lane 1
    }
  }
  lappend wanted {*}[lsort [dict keys $lanes]]
}
set found {}
foreach region [$block getRegions] {
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set total 0.0
  set inside 0.0
  set count 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set area [expr {double([$box getDX]) * [$box getDY]}]
      set total [expr {$total + $area}]
      incr count
      foreach bound $boxes {
        lassign $bound x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set inside [expr {$inside + $area}]
          break
        }
      }
    }
  }
  set name [$region getName]
  dict set found $name 1
  if {$count == 0} {
    fail "region $name has no members"
    continue
  }
  set share [expr {$inside / $total}]
  set text [format "region %s holds %.1f%% of its %d members' cell area" $name [expr {100 * $share}] $count]
  if {$share < $least_share} {
    fail "$text, under [expr {round(100 * $least_share)}]%"
  } else {
    pass $text
  }
}
foreach name $wanted {
  if {![dict exists $found $name]} {
    fail "no placement region $name"
  }
}

# OUTPUT REGISTERS AT THE RESULT PINS
# Each result output is driven from a flop, through buffers and inverters only, and the flop must
# stand within 150 um of its pin.
set farthest 150.0
set far 0
set worst {}
set worst_distance 0.0
set outputs 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^res_(data\[[0-9]+\]|valid)$} $name]} {
    continue
  }
  incr outputs
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set net [$bterm getNet]
  set flop {}
  while {$net ne "NULL" && $flop eq {}} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?dfrbp} $master]} {
      set flop $driver
    } else {
      break
    }
  }
  if {$flop eq {}} {
    fail "$name is not driven from a flop through buffers alone"
    continue
  }
  set box [$flop getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $pin_y)}]
  if {$distance > $worst_distance} {
    set worst_distance $distance
    set worst "[$flop getName] to $name"
  }
  if {$distance > $farthest} {
    if {$far < 5} {
      fail [format "%s stands %.0f um from %s" [$flop getName] $distance $name]
    }
    incr far
  }
}
if {$outputs != 65} {
  fail "$outputs result outputs found, not 65"
} elseif {$far > 0} {
  fail [format "%d of 65 result output registers stand over %.0f um from their pins, the farthest %.0f um (%s)" \
    $far $farthest $worst_distance $worst]
} else {
  pass [format "65 result output registers within %.0f um of their pins, the farthest %.0f um (%s)" \
    $farthest $worst_distance $worst]
}

if {[info exists standalone]} {
  if {$failures > 0} {
    puts "check_units: $failures failures"
    exit 1
  }
  puts "check_units: all passed"
}
