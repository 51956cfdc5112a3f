source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set chains 8
set buffer_master [$db findMaster sg13g2_buf_2]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc port_buffer {block master name bterm} {
  set buffer [odb::dbInst_create $block $master $name]
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# FLOPS BY PLACE
# Eight columns of equal count; each chain runs north in the west half of its column and
# back south in the east half, so that it starts and ends near the scan pins on the south edge.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [dict values $::scan_twins]} {
    lappend flops [list {*}[centre $inst] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

for {set k 0} {$k < $chains} {incr k} {
  set column [lrange $flops [expr {$k * $count / $chains}] [expr {($k + 1) * $count / $chains - 1}]]
  set half [expr {[llength $column] / 2}]
  set chain [concat \
    [lsort -integer -index 1 [lrange $column 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $column $half end]]]

  # HEAD
  # scan_in read nothing until now, so the port got no buffer in placement: it gets one here.
  set bterm [$block findBTerm "scan_in\[$k\]"]
  set buffer [port_buffer $block $buffer_master "scan_in${k}_buffer" $bterm]
  [$buffer findITerm A] connect [$bterm getNet]
  set previous [odb::dbNet_create $block "scan_chain${k}_head"]
  [$buffer findITerm X] connect $previous

  # CHAIN
  foreach entry $chain {
    set flop [lindex $entry 2]
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$flop findITerm Q] getNet]
  }

  # TAIL
  # scan_out was tied low. A port buffer that drives it from the tie cell is kept and rewired,
  # otherwise the port gets a buffer of its own. A tie cell left without loads is removed.
  set bterm [$block findBTerm "scan_out\[$k\]"]
  set port_net [$bterm getNet]
  set driver [driver_of $port_net]
  if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set tie_net $port_net
    $bterm disconnect
    set net [odb::dbNet_create $block "scan_chain${k}_tail"]
    $bterm connect $net
    set buffer [port_buffer $block $buffer_master "scan_out${k}_buffer" $bterm]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $net
  }
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  utl::info FLW 911 "Scan chain $k: [llength $chain] flops."
}

# The port buffers came after the power grid.
global_connect
