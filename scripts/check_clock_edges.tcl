set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# CLOCK SINKS
# Every register, clock gate and SRAM of the design captures on the rising edge of clk, so
# each clock pin must see an even number of inverters on its way up to the clock pin of the
# block. The walk passes buffers, inverters and the clock gates' GCLK to CLK arc, and fails
# on any other driver, since its sense is not known here.
proc clock_sense {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne $::clock_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "no driver on [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_inv_[0-9]+$} $master]} {
      set inverted [expr {!$inverted}]
      set input A
    } elseif {[regexp {^sg13g2_buf_[0-9]+$} $master]} {
      set input A
    } elseif {[regexp {^sg13g2_slgcp_[0-9]+$} $master]} {
      set input CLK
    } else {
      return "driver [$inst getName] ($master) of unknown sense"
    }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      return "[$inst getName]/$input unconnected"
    }
  }
  return [expr {$inverted ? "falling" : "rising"}]
}

set counts [dict create registers 0 gates 0 srams 0]
set failures 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*df* $master]} {
    set kind registers
    set pin CLK
  } elseif {[string match sg13g2_slgcp_* $master]} {
    set kind gates
    set pin CLK
  } elseif {[string match RM_IHPSG13_1P_* $master]} {
    set kind srams
    set pin A_CLK
  } else {
    continue
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    puts "FAIL [$inst getName]/$pin: not connected"
    incr failures
    continue
  }
  set sense [clock_sense $iterm]
  if {$sense ne "rising"} {
    puts "FAIL [$inst getName]/$pin: $sense"
    incr failures
    continue
  }
  dict incr counts $kind
}

puts [format "sinks on the rising edge: %d registers, %d clock gates, %d SRAMs" \
  [dict get $counts registers] [dict get $counts gates] [dict get $counts srams]]
if {$failures > 0 || [dict get $counts registers] == 0} {
  puts "FAIL $failures clock pins not on the rising edge of clk"
  exit 1
}
puts "ok every clock pin on the rising edge of clk"
