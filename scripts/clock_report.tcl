set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# ONE CORNER
# Each corner is read in a session of its own, in the functional mode.
set corner $::env(CLOCK_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_$sram_corner.lib
}
# An extracted layout is read from the layout tool's database, whose names match its SPEF. Read
# from the DEF, a name with a slash in it is taken as a path through the hierarchy, and the SPEF
# of every unit's nets went unread.
if {[info exists ::env(LAYOUT_DB)] && $::env(LAYOUT_DB) ne ""} {
  read_db $::env(LAYOUT_DB)
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $sram/lef/$macro.lef
  }
  read_def $::env(LAYOUT_DEF)
}

# PARASITICS
# An extracted layout is read with its own corner's SPEF. A layout without one is estimated
# from placement, with the wire capacitance scaled as sign-off scales its extraction.
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF)
  set parasitics "SPEF"
  report_parasitic_annotation
} else {
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  set platform_rc [open $platform/setRC.tcl]
  foreach line [split [read $platform_rc] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer res cap]} {
      set_layer_rc -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
    } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind res cap]} {
      set_wire_rc $kind -resistance $res -capacitance [expr {$cap * $scale}]
    }
  }
  close $platform_rc
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# The latencies are the tree's own, so the constraints' OCV derates are taken off.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# SINKS
# Every flop's clock pin and every SRAM clock pin, at the rising edge.
proc latency_range {pins} {
  set low 1e9
  set high -1e9
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6 || $arrival <= 0.0} {
      puts "FAIL: [get_full_name $pin] has no clock arrival"
      incr ::unclocked
      continue
    }
    if {$arrival < $low} {
      set low $arrival
      set first [get_full_name $pin]
    }
    if {$arrival > $high} {
      set high $arrival
      set last [get_full_name $pin]
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  list $count $low $high [expr {$sum / $count}] $first $last
}

set unclocked 0
set srams {}
set sram_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [get_pins "[$inst getName]/A_CLK"]
    dict set sram_names [$inst getName] 1
  }
}
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $sram_names [file dirname [get_full_name $pin]]]} {
    lappend registers $pin
  }
}

# REPORT
puts "clock report: $corner corner, func mode, $parasitics, [expr {[info exists ::env(LAYOUT_DB)] && $::env(LAYOUT_DB) ne {} ? $::env(LAYOUT_DB) : $::env(LAYOUT_DEF)}]"
set failed 0
foreach {label pins} [list registers $registers SRAMs $srams] {
  set range [latency_range $pins]
  if {$range eq {}} {
    puts "FAIL: no $label clock pins with an arrival"
    incr failed
    continue
  }
  lassign $range count low high mean first last
  puts [format "latency %s %s: %d pins, %.3f to %.3f ns, mean %.3f ns, skew %.3f ns (earliest %s, latest %s)" \
    $corner $label $count $low $high $mean [expr {$high - $low}] $first $last]
}
if {$unclocked > 0 || $failed > 0} {
  exit 1
}
