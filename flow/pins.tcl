set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Pins are 0.72 um long and lie wholly inside the die, against its edge.
proc place_column {names edge top pitch layer} {
  set y $top
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list [expr {$edge + 0.36}] $y] -pin_size {0.72 0.2}
    set y [expr {$y - $pitch}]
  }
}

proc place_line {names left edge pitch layer} {
  set x $left
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$edge + 0.36}]] -pin_size {0.2 0.72}
    set x [expr {$x + $pitch}]
  }
}

# WEST EDGE
# North to south in the baseband's order, LSB first, on Metal3: the tone pins four tracks
# (1.68 um) apart and the result pins eight (3.36 um).
set west [expr {double([$die xMin]) / $dbu}]
set pitch [expr {8 * 0.42}]
set tone_pitch [expr {4 * 0.42}]
set tone_pins [concat tone_valid tone_ready [bus tone_header 8] [bus tone_data 64]]
set result_pins [concat res_valid res_ready [bus res_data 64]]

# The tone pins are centred on the raw channel, where the tone input registers sit.
set raw_north [[[$block findInst u_raw0.u_mem] getBBox] yMin]
set raw_south [[[$block findInst u_raw2.u_mem] getBBox] yMax]
set centre [expr {($raw_north + $raw_south) / 2.0 / $dbu}]
# The tone pins face the raw channel alone, so that none of them has to turn along an SRAM's edge.
set top [expr {round(($centre + [llength $tone_pins] * $tone_pitch / 2) / 0.42) * 0.42}]
place_column $tone_pins $west $top $tone_pitch Metal3

# The result pins sit in the south-west, beside the rooting engine and the result output.
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set centre [expr {$core_y0 + $core_height / 8}]
set top [expr {round(($centre + [llength $result_pins] * $pitch / 2) / 0.42) * 0.42}]
place_column $result_pins $west $top $pitch Metal3

# SOUTH EDGE
# West to east around the middle of the edge, eight Metal2 tracks apart.
set south [expr {double([$die yMin]) / $dbu}]
set pitch [expr {8 * 0.48}]
set south_pins [concat clk rst_n scan_en [bus scan_in 8] [bus scan_out 8]]
set middle [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set left [expr {round(($middle - [llength $south_pins] * $pitch / 2) / 0.48) * 0.48}]
place_line $south_pins $left $south $pitch Metal2
