set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(LAYOUT_DB)

# TIMING
# Slow corner, functional mode, the routed parasitics. The SDC takes the port budgets from the
# built tree.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

# Each stage lies within 15% of the period of its lane's longest. STAGE_SHARE replaces the
# share for a run that must fail.
set share 0.15
if {[info exists ::env(STAGE_SHARE)]} {
  set share $::env(STAGE_SHARE)
}
set period [get_property [get_clocks clk] period]
set margin [expr {$share * $period}]
set block [ord::get_db_block]
set failures 0

# STAGES
# A stage is named by the register rank that it feeds, in the leader and the three followers
# alike: the rotation ranks 1 to 10, the two gain ranks and the rounded output. Rank 0 is
# loaded from the register file and is not a rotator stage.
set stages {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    continue
  }
  if {![regexp {^u_solver\.g_lane\[([0-9]+)\]\.u_lane/(?:u_lead|g_follow\[[0-9]\]\.u_follow)\.([a-z_]+)((?:\[[0-9]+\])*)\$} $name -> lane register index]} {
    continue
  }
  set ranks [regexp -all -inline {[0-9]+} $index]
  switch -regexp -- $register {
    {^[xy]_rank$} {
      if {[lindex $ranks 0] == 0} {
        continue
      }
      set stage "rank [lindex $ranks 0]"
    }
    {^part_(high|low)$} {
      set stage "gain [lindex $ranks 0]"
    }
    {^out_[xy]$} {
      set stage "output"
    }
    default {
      continue
    }
  }
  dict lappend stages $lane $stage "$name/D"
}

if {[dict size $stages] == 0} {
  puts "FAIL: no rotator stage registers found"
  exit 1
}

# WORST PATH OF EACH STAGE
# The worst path is read as the period less the endpoint's slack, so stages are compared
# at equal clock and setup time.
dict for {lane list} $stages {
  set worst {}
  foreach {stage pin_name} $list {
    set pin [get_pins -quiet [list $pin_name]]
    if {$pin eq ""} {
      puts "FAIL: pin $pin_name not found by the timer"
      incr failures
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e6} {
      continue
    }
    if {![dict exists $worst $stage] || $slack < [dict get $worst $stage]} {
      dict set worst $stage $slack
    }
  }
  if {[dict size $worst] == 0} {
    puts "FAIL: lane $lane has no timed stage"
    incr failures
    continue
  }
  set least 1e9
  dict for {stage slack} $worst {
    if {$slack < $least} {
      set least $slack
      set longest $stage
    }
  }
  puts [format "lane %s: longest stage %s, %.3f ns" $lane $longest [expr {$period - $least}]]
  foreach stage [lsort -dictionary [dict keys $worst]] {
    set slack [dict get $worst $stage]
    set gap [expr {$slack - $least}]
    set verdict ok
    if {$gap > $margin} {
      set verdict FAIL
      incr failures
    }
    puts [format "  %-8s %.3f ns, %.3f ns below the longest %s" $stage [expr {$period - $slack}] $gap $verdict]
  }
}

if {$failures > 0} {
  puts "FAIL: $failures stages more than [format %.4f $margin] ns below their lane's longest, or not timed"
  exit 1
}
puts "ok: every rotator stage within [format %.4f $margin] ns ([format %.0f [expr {100 * $share}]]% of [format %.2f $period] ns) of its lane's longest"
