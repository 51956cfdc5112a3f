# TAP BALANCE
# The tree builder balances the sinks of one tap, never one tap against another, so the taps
# nearer the clock pin than the latest get delay cells ahead of them until the middles of
# their sink latencies line up to about one cell.
set block [ord::get_db_block]
estimate_parasitics -placement

proc tap_sinks {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set output [[$inst getMaster] findMTerm GCLK]
      if {$output eq "NULL" && [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
        set output [lindex [lmap mterm [[$inst getMaster] getMTerms] {expr {[$mterm getIoType] eq "OUTPUT" ? $mterm : [continue]}}] 0]
      }
      if {$output ne "NULL" && [[$iterm getMTerm] getName] ne "E" && [[$iterm getMTerm] getName] ne "SCE"} {
        lappend nets [[$inst findITerm [$output getName]] getNet]
      } else {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc latency_middle {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}
}

set taps {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match clock_tap_* [[$driver getInst] getName]]} {
    dict set taps [[$driver getInst] getName] [tap_sinks $net]
  }
}

set ::clock_delay_cells {}
proc delay_cells {name count} {
  set block [ord::get_db_block]
  set tap [$block findInst $name]
  set input [$tap findITerm A]
  set box [$tap getBBox]
  for {set index 0} {$index < $count} {incr index} {
    set upstream [$input getNet]
    dict incr ::clock_delay_cells $name
    set number [dict get $::clock_delay_cells $name]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)] ${name}_delay_$number]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setOrient [$tap getOrient]
    $cell setPlacementStatus PLACED
    if {[$tap getGroup] ne "NULL"} {
      [$tap getGroup] addInst $cell
    }
    set net [odb::dbNet_create $block ${name}_delay_$number]
    $net setSigType CLOCK
    $input disconnect
    [$cell findITerm A] connect $upstream
    [$cell findITerm X] connect $net
    $input connect $net
  }
}

if {[dict size $taps] == 0} {
  utl::warn FLW 984 "No clock taps to balance."
  return
}

# The SRAM taps aim CLOCK_SRAM_LEAD ahead of the registers, to give the read registers margin.
set srams {}
dict for {name pins} $taps {
  set sram 0
  foreach iterm [[[[$block findInst $name] findITerm X] getNet] getITerms] {
    set sram [expr {$sram || [[[$iterm getInst] getMaster] isBlock]}]
  }
  dict set srams $name $sram
}

# Each round gives every early tap as many cells as its lag behind the latest tap holds whole
# steps, at least one, and the next step is the largest gain per cell that a tap saw, so that
# no tap is pushed far past the latest.
set before {}
dict for {name pins} $taps {
  dict set before $name [latency_middle $pins]
}
set middles $before
set target [tcl::mathfunc::max {*}[dict values [dict filter $middles script {name middle} {expr {![dict get $srams $name]}}]]]
set step $::env(CLOCK_DELAY_STEP)
set added 0
for {set round 0} {$round < 8} {incr round} {
  set counts {}
  dict for {name middle} $middles {
    set lag [expr {$target - ([dict get $srams $name] ? $::env(CLOCK_SRAM_LEAD) : 0.0) - $middle}]
    if {$lag > 0.6 * $step} {
      dict set counts $name [expr {max(1, int($lag / $step))}]
    }
  }
  if {[dict size $counts] == 0} {
    break
  }
  dict for {name count} $counts {
    delay_cells $name $count
    incr added $count
  }
  estimate_parasitics -placement
  set gain 0.0
  dict for {name pins} $taps {
    set middle [latency_middle $pins]
    if {[dict exists $counts $name]} {
      set gain [expr {max($gain, ($middle - [dict get $middles $name]) / [dict get $counts $name])}]
    }
    dict set middles $name $middle
  }
  set step [expr {$gain > 0.0 ? $gain : $step}]
}

set low 1e9
set high -1e9
dict for {name pins} $taps {
  set middle [latency_middle $pins]
  set low [expr {min($low, $middle)}]
  set high [expr {max($high, $middle)}]
  utl::info FLW 982 [format "Clock tap %s: latency middle %.3f ns, now %.3f ns." $name [dict get $before $name] $middle]
}
utl::info FLW 983 [format "Clock taps balanced with %d delay cells in %d rounds: middles %.3f to %.3f ns." $added $round $low $high]
