# SRAM CLOCK PINS
# Each SRAM clock pin is moved up the built tree to the nearest tap of the same polarity that
# is at least SRAM_LEAD ahead of its own leaf, to give the read registers margin. A latency
# asked of the tree builder instead made it delay every other sink with inverter chains.
set sram_lead 0.45
set sram_moves 0
estimate_parasitics -placement
report_worst_slack -max

# An SRAM whose clock already arrives SRAM_LEAD ahead of the registers' mean latency, as from
# a tap of its own, stays where it is.
set sram_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    dict set sram_names [$inst getName] 1
  }
}
set register_sum 0.0
set register_count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $sram_names [get_name [get_cells -of_objects $pin]]]} {
    set register_sum [expr {$register_sum + [get_property $pin arrival_max_rise]}]
    incr register_count
  }
}
set register_mean [expr {$register_sum / $register_count}]

foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set clock_pin [$inst findITerm A_CLK]
  set leaf_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
  if {$register_mean - $leaf_arrival >= $sram_lead} {
    puts [format "SRAM clock %s: %.3f ns, %.3f ns ahead of the registers, kept" $name $leaf_arrival [expr {$register_mean - $leaf_arrival}]]
    continue
  }
  set net [$clock_pin getNet]
  set inverted 0
  set tap NULL
  while {$tap eq "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set repeater [$driver getInst]
    set master [[$repeater getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
      break
    }
    set inverted [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
    set input [$repeater findITerm A]
    set net [$input getNet]
    set arrival [get_property [get_pins [$repeater getName]/A] arrival_max_rise]
    if {!$inverted && $leaf_arrival - $arrival >= $sram_lead} {
      set tap $net
    }
  }
  if {$tap eq "NULL"} {
    utl::warn FLW 921 "$name: no tap $sram_lead ns ahead of its clock leaf, left in place."
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $tap
  incr sram_moves
  puts [format "SRAM clock %s: leaf %.3f ns, tap %s at %.3f ns" $name $leaf_arrival [$tap getName] $arrival]
}

estimate_parasitics -placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    set pin [get_pins [$inst getName]/A_CLK]
    puts [format "SRAM clock %s: now %.3f ns" [$inst getName] [get_property $pin arrival_max_rise]]
  }
}
utl::info FLW 920 "SRAM clock pins moved to an earlier tap: $sram_moves."
