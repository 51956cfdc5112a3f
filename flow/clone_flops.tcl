# FLOP CLONING
# A flop in the lanes, the sweep scheduler or the register file that drives more than 32 loads,
# counted through buffers and inverters, is split. Its direct loads are ordered along the
# wider side of their spread and cut into groups of at most 32. The group that holds the load
# with the least slack after global placement stays on the original flop, and every other
# group gets a copy of it, placed at the group's centre. Copies are scan flops and join the
# chains, since the stitch runs after this.
set block [ord::get_db_block]
set limit 32
set unit_pattern {^u_solver\.(g_lane\[[0-9]+\]\.u_lane|u_sched|u_mrf)/}

proc repeater {inst} {
  regexp {^sg13g2_(buf_[0-9]+|inv_[0-9]+|dlygate4sd[0-9]_1)$} [[$inst getMaster] getName]
}

proc loads_behind {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [loads_behind [$output getNet]]
        }
      }
    } else {
      incr count
    }
  }
  return $count
}

proc pin_slack {iterm} {
  set pin [get_pins -quiet [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} {
    return 1e9
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return $slack
}

# CANDIDATES
set candidates {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp $unit_pattern $name] || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    continue
  }
  set q [$inst findITerm Q]
  if {$q eq "NULL" || [$q getNet] eq "NULL"} {
    continue
  }
  if {[loads_behind [$q getNet]] > $limit} {
    lappend candidates $inst
  }
}

# SINK SLACKS
# Slacks are read for every candidate before the first edit, since each edit would make the
# timer update again.
set slacks {}
foreach inst $candidates {
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      dict set slacks $iterm [pin_slack $iterm]
    }
  }
}

# SPLIT
set cloned 0
set unsplit 0
foreach inst $candidates {
  set net [[$inst findITerm Q] getNet]
  set sinks {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    set weight 1
    if {[repeater $sink]} {
      set weight 0
      foreach output [$sink getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr weight [loads_behind [$output getNet]]
        }
      }
    }
    set box [$sink getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend sinks [list $x $y $weight [dict get $slacks $iterm] $iterm]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set groups {}
  set group {}
  set weight 0
  foreach sink [lsort -integer -index $axis $sinks] {
    if {$weight + [lindex $sink 2] > $limit && [llength $group] > 0} {
      lappend groups $group
      set group {}
      set weight 0
    }
    lappend group $sink
    incr weight [lindex $sink 2]
  }
  lappend groups $group
  if {[llength $groups] < 2} {
    incr unsplit
    utl::warn FLW 931 "[$inst getName]: one load carries over $limit loads behind it, not split."
    continue
  }

  set keep 0
  set least 1e9
  for {set g 0} {$g < [llength $groups]} {incr g} {
    foreach sink [lindex $groups $g] {
      if {[lindex $sink 3] < $least} {
        set least [lindex $sink 3]
        set keep $g
      }
    }
  }

  for {set g 0} {$g < [llength $groups]} {incr g} {
    if {$g == $keep} {
      continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone$g"]
    set copy_net [odb::dbNet_create $block "[$net getName]_clone$g"]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set input_net [$iterm getNet]
      if {$pin eq "Q"} {
        [$copy findITerm Q] connect $copy_net
      } elseif {$pin eq "SCD"} {
        [$copy findITerm SCD] connect $copy_net
      } elseif {$input_net ne "NULL" && [$input_net getSigType] ni {POWER GROUND}} {
        [$copy findITerm $pin] connect $input_net
      }
    }
    set sum_x 0
    set sum_y 0
    foreach sink [lindex $groups $g] {
      incr sum_x [lindex $sink 0]
      incr sum_y [lindex $sink 1]
      set load [lindex $sink 4]
      $load disconnect
      $load connect $copy_net
    }
    set count [llength [lindex $groups $g]]
    $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $copy setPlacementStatus PLACED
    incr cloned
  }
}
utl::info FLW 930 "Flop cloning: [llength $candidates] flops over $limit loads, $cloned copies, $unsplit not split."
