set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
  puts "FAIL: $text"
  incr ::failures
}

proc pass {text} {
  puts "ok: $text"
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# FLOW SETTINGS
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
foreach {key wanted} {
  CORE_UTILIZATION_TARGET 63 CORE_ASPECT 1.5 SRAM_HALO 10
  MACRO_WEST_MARGIN 80 MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5
} {
  if {![dict exists $settings $key] || [dict get $settings $key] ne $wanted} {
    fail "flow setting $key is '[expr {[dict exists $settings $key] ? [dict get $settings $key] : {}}]', not '$wanted'"
  }
}
set halo [dict get $settings SRAM_HALO]

# OUTLINE
set core [$block getCoreArea]
set die [$block getDieArea]
set aspect [expr {double([$core dy]) / [$core dx]}]
if {abs($aspect - 1.5) > 0.01} {
  fail [format "core is %.1f x %.1f um, aspect %.3f, not 3:2 with the long edge west" [um [$core dx]] [um [$core dy]] $aspect]
} else {
  pass [format "core %.1f x %.1f um (3:2, long edge west)" [um [$core dx]] [um [$core dy]]]
}

# UTILISATION
# Cells (scan flops as placed) and SRAMs over the core, as sign-off counts it. Fill and decap
# cells are left out. The outline was sized at 63% with the scan flops, and placement repair
# may add up to five points.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilisation [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
if {$utilisation < 62.5 || $utilisation > 68.0} {
  fail [format "utilisation %.1f%% lies outside 62.5 to 68%%" $utilisation]
} else {
  pass [format "utilisation %.1f%% (cells %.0f um2, SRAMs %.0f um2)" $utilisation $cell_area $macro_area]
}

# SRAMS
set orientations {
  u_raw0 R0 u_raw1 R0 u_raw2 MX u_raw3 MX
  u_prod0 R0 u_prod1 R0 u_cal0 R0 u_prod2 MX u_prod3 MX u_cal1 MX
}
set macros {}
set before $failures
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(u_[a-z]+[0-9])[./]u_mem$} $name -> wrapper] || ![dict exists $orientations $wrapper]} {
    fail "macro $name belongs to no SRAM wrapper"
    continue
  }
  lappend macros $inst
  if {[$inst getOrient] ne [dict get $orientations $wrapper]} {
    fail "$name is placed [$inst getOrient], not [dict get $orientations $wrapper]"
  }
  if {![$inst isFixed]} {
    fail "$name is not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[um [expr {[$box xMin] - [$core xMin]}]] < [dict get $settings MACRO_WEST_MARGIN]} {
    fail "$name stands closer than the west margin to the core edge"
  }
}
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$first getName] < [$second getName] && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}
if {[llength $macros] != 10} {
  fail "[llength $macros] SRAMs found, not 10"
} elseif {$failures == $before} {
  pass "10 SRAMs in their orientations, fixed, inside the core and apart"
}

# HALOS
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set margin [expr {round($halo * $dbu)}]
    if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin &&
        [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
      if {$intruders < 5} {
        fail "[$inst getName] lies within $halo um of [$macro getName]"
      }
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "no cell within $halo um of an SRAM"
} elseif {$intruders > 5} {
  fail "$intruders cells in all lie within a halo"
}

# PINS
proc pin_place {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "port $name is missing"
    return {}
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "port $name has [llength $pins] pins"
    return {}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]
}

proc check_edge {names edge} {
  set die [$::block getDieArea]
  set previous {}
  set bad 0
  foreach name $names {
    set place [pin_place $name]
    if {$place eq {}} {
      incr bad
      continue
    }
    lassign $place x y layer
    if {$edge eq "west"} {
      set touching [expr {$x - [$die xMin] < $::dbu}]
      set ordered [expr {$previous eq {} || $y < $previous}]
      set previous $y
    } else {
      set touching [expr {$y - [$die yMin] < $::dbu}]
      set ordered [expr {$previous eq {} || $x > $previous}]
      set previous $x
    }
    if {!$touching} {
      fail "$name is not on the $edge edge"
      incr bad
    }
    if {!$ordered} {
      fail "$name is out of order on the $edge edge"
      incr bad
    }
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
      fail "$name is on $layer"
      incr bad
    }
  }
  return $bad
}

set tone_pins [concat tone_valid tone_ready [bus tone_header 8] [bus tone_data 64]]
set result_pins [concat res_valid res_ready [bus res_data 64]]
set south_pins [concat clk rst_n scan_en [bus scan_in 8] [bus scan_out 8]]
if {[check_edge [concat $tone_pins $result_pins] west] == 0} {
  pass "west pins in order, north to south"
}
if {[check_edge $south_pins south] == 0} {
  pass "south pins in order, west to east"
}

# The tone pins sit beside the SRAM band, the result pins in the southern third.
set band_bottom [$core yMax]
foreach macro $macros {
  set band_bottom [expr {min($band_bottom, [[$macro getBBox] yMin])}]
}
set last_tone [pin_place [lindex $tone_pins end]]
set first_result [pin_place [lindex $result_pins 0]]
if {$last_tone ne {} && [lindex $last_tone 1] < $band_bottom} {
  fail "tone pins reach below the SRAM band"
}
if {$first_result ne {} && [lindex $first_result 1] > [$core yMin] + [$core dy] / 3} {
  fail "result pins reach above the southern third of the core"
}

# ROUTING LAYERS
# Signals on Metal1 to Metal5, the grid on Metal5 and TopMetal1, and nothing on TopMetal2.
set before $failures
set above 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getName] in {TopMetal1 TopMetal2}} {
        incr above
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
        fail "supply net [$net getName] has shapes on TopMetal2"
        break
      }
    }
  }
}
if {$above > 0} {
  fail "$above signal nets are routed above Metal5"
}
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  if {$bterm eq "NULL"} {
    fail "no block pin for $supply"
    continue
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[lsort -unique $layers] ne "TopMetal1"} {
    fail "$supply pins lie on [lsort -unique $layers], not TopMetal1 alone"
  }
}

if {$failures == $before} {
  pass "signals below TopMetal1, supply pins on TopMetal1, nothing on TopMetal2"
}

# SCAN FLOPS
# The spare flops (spare_*_flop_*) stay plain and on no chain, because their D is tied and an
# ECO that takes one up must not break a chain.
set twins {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set scan_flops {}
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $scan_masters} {
    dict set scan_flops [$inst getName] 0
  } elseif {$master in $twins && ![string match u_rst_sync* [string map {\\ {}} [$inst getName]]]
            && ![string match spare_*_flop_* [$inst getName]]} {
    if {$plain < 5} {
      fail "[$inst getName] is still a plain $master"
    }
    incr plain
  }
}
if {$plain == 0} {
  pass "[dict size $scan_flops] scan flops, and no plain flop outside the synchroniser and the spares"
}

# SCAN CHAINS
# Each chain is traced from scan_in through buffers, inverters and scan flops (Q to SCD) to
# scan_out. Repair may drive a link through a pair of inverters, so the polarity is followed.
proc scan_loads {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst $inverted]
      } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master kind]} {
        set polarity [expr {$inverted ^ [string match *inv $kind]}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] $polarity]
          }
        }
      }
    }
  }
  return $found
}

set lengths {}
set inverted_links 0
for {set k 0} {$k < 8} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "scan chain $k forks or stops after $length flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind object inverted
    incr inverted_links $inverted
    if {$kind eq "port"} {
      set end $object
      break
    }
    set name [$object getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      fail "scan chain $k passes $name twice or through a flop that is no scan flop"
      break
    }
    dict set scan_flops $name 1
    incr length
    set net [[$object findITerm Q] getNet]
  }
  if {$end ne "" && $end ne "scan_out\[$k\]"} {
    fail "scan chain $k ends at $end"
  }
  lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained > 0} {
  fail "$unchained scan flops are on no chain"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 1} {
  fail "scan chains are unbalanced: $lengths"
} elseif {$unchained == 0} {
  pass "8 scan chains of $lengths flops, $inverted_links links inverted"
}

# UNITS
# Units stand in placement regions from 2.0's first layout on (UNIT_REGIONS in the flow settings,
# or on make's command line).
if {[info exists ::env(UNIT_REGIONS)]} {
  set regions_on $::env(UNIT_REGIONS)
} elseif {[dict exists $settings UNIT_REGIONS]} {
  set regions_on [dict get $settings UNIT_REGIONS]
} else {
  set regions_on 0
}
if {$regions_on} {
  source [file join [file dirname [info script]] check_units.tcl]
} else {
  puts "note: unit regions are off in the flow settings, so units and output registers are not checked"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
