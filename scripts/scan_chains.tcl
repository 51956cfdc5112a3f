set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set chains 8
set failures 0

proc fail {text} {
  puts "FAIL: $text"
  incr ::failures
}

proc clean {name} {
  string map {\\ {}} $name
}

proc repeater {inst} {
  regexp {^sg13g2_(buf_[0-9]+|inv_[0-9]+|dlygate4sd[0-9]_1)$} [[$inst getMaster] getName]
}

# Pins that a net reaches through buffers and inverters, with the count of inversions on the way
proc reached {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[reached [$output getNet] [expr {$inverted ^ $flip}]]
        }
      }
    } else {
      lappend found [list $iterm $inverted]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list $bterm $inverted]
  }
  return $found
}

# SCAN FLOPS AND GATES
set scan_flops {}
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    dict set scan_flops [clean [$inst getName]] 0
  } elseif {[string match sg13g2_slgcp* $master]} {
    lappend gates [clean [$inst getName]]
  }
}

# SCAN ENABLE TREE
set enabled {}
foreach entry [reached [[$block findBTerm scan_en] getNet]] {
  lassign $entry pin inverted
  if {[string match *dbITerm* $pin] && [[$pin getMTerm] getName] in {SCE}} {
    if {$inverted} {
      fail "scan_en reaches [clean [[$pin getInst] getName]]/SCE inverted"
    }
    dict set enabled [clean [[$pin getInst] getName]] 1
  }
}
set missing 0
foreach name [concat [dict keys $scan_flops] $gates] {
  if {![dict exists $enabled $name]} {
    incr missing
    if {$missing <= 10} {
      fail "SCE of $name is not driven from scan_en"
    }
  }
}
if {$missing > 0} {
  fail "$missing scan flops or clock gates without scan_en"
}

# CHAINS
set description {}
set lengths {}
for {set k 0} {$k < $chains} {incr k} {
  set scan_in "scan_in\[$k\]"
  set scan_out "scan_out\[$k\]"
  set net [[$block findBTerm $scan_in] getNet]
  set order {}
  set inversions 0
  set ended ""
  while {$ended eq ""} {
    set next ""
    foreach entry [reached $net] {
      lassign $entry pin inverted
      if {[string match *dbBTerm* $pin]} {
        if {[$pin getName] eq $scan_out} {
          set ended $scan_out
          set inversions [expr {$inversions + $inverted}]
        }
      } elseif {[[$pin getMTerm] getName] eq "SCD"} {
        if {$next ne ""} {
          fail "chain $k forks at [lindex $order end]"
        }
        set next [$pin getInst]
        set inversions [expr {$inversions + $inverted}]
      }
    }
    if {$ended ne ""} {
      break
    }
    if {$next eq ""} {
      fail "chain $k stops after [llength $order] flops without reaching $scan_out"
      break
    }
    set name [clean [$next getName]]
    if {![dict exists $scan_flops $name]} {
      fail "chain $k passes $name, which is not a scan flop"
      break
    }
    if {[dict get $scan_flops $name]} {
      fail "chain $k meets $name a second time"
      break
    }
    dict set scan_flops $name 1
    lappend order $name
    set net [[$next findITerm Q] getNet]
  }
  if {[llength $order] > 0 && [string match u_rst_sync* [lindex $order end]]} {
    fail "chain $k ends on the reset synchroniser"
  }
  if {$inversions % 2} {
    fail "chain $k inverts between $scan_in and $scan_out"
  }
  lappend lengths [llength $order]
  lappend description [list $k $scan_in $scan_out $order]
  puts "chain $k: [llength $order] flops, $scan_in to $scan_out"
}

set unchained {}
dict for {name used} $scan_flops {
  if {!$used} {
    lappend unchained $name
  }
}
if {[llength $unchained] > 0} {
  fail "[llength $unchained] scan flops in no chain, such as [lindex $unchained 0]"
}
foreach name [dict keys $scan_flops] {
  if {[string match u_rst_sync* $name]} {
    fail "the reset synchroniser flop $name is a scan flop"
  }
}
set lengths [lsort -integer $lengths]
if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
  fail "chains are not balanced: [lindex $lengths 0] to [lindex $lengths end] flops"
}

# DESCRIPTION
set out [open $::env(SCAN_DESCRIPTION) w]
puts $out "{\"generated\": \"by scripts/scan_chains.tcl (make scan) from [file tail $::env(LAYOUT_DEF)]\","
puts $out " \"design\": \"belper_fpe\", \"scan_enable\": \"scan_en\", \"active\": 1, \"clock\": \"clk\", \"edge\": \"rising\","
puts $out " \"chains\": \["
set last [expr {[llength $description] - 1}]
for {set i 0} {$i <= $last} {incr i} {
  lassign [lindex $description $i] k scan_in scan_out order
  set quoted {}
  foreach name $order {
    lappend quoted "\"[string map {\" \\\"} $name]\""
  }
  puts $out "  {\"chain\": $k, \"scan_in\": \"$scan_in\", \"scan_out\": \"$scan_out\", \"length\": [llength $order],"
  puts $out "   \"flops\": \[[join $quoted {, }]\]}[expr {$i < $last ? {,} : {}}]"
}
puts $out " \]}"
close $out
puts "wrote $::env(SCAN_DESCRIPTION)"

if {$failures > 0} {
  puts "FAIL: $failures scan faults"
  exit 1
}
puts "ok: $chains chains of [lindex $lengths 0] to [lindex $lengths end] flops, every scan flop and clock gate on scan_en"
