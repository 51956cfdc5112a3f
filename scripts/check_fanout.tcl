set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

set limit 32
if {[info exists ::env(FANOUT_LIMIT)]} {
  set limit $::env(FANOUT_LIMIT)
}
set block [ord::get_db_block]

# Units whose flops are held to the limit (lanes, sweep scheduler, matrix register file)
set unit_pattern {^u_solver\.(g_lane\[[0-9]+\]\.u_lane|u_sched|u_mrf)/}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf_[0-9]+|inv_[0-9]+|dlygate4sd[0-9]_1)$} [[$inst getMaster] getName]
}

# Loads behind a net, counted through buffers, inverters and the hold delay cells. Clock and supply nets are not followed.
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [load_count [$output getNet]]
        }
      }
    } else {
      incr count
    }
  }
  incr count [llength [$net getBTerms]]
  return $count
}

# COUNT
set flops 0
set over {}
set worst 0
set worst_name ""
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp $unit_pattern $name] || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    continue
  }
  incr flops
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads [load_count [$iterm getNet]]
    if {$loads > $worst} {
      set worst $loads
      set worst_name "$name/[[$iterm getMTerm] getName]"
    }
    if {$loads > $limit} {
      lappend over [list $loads "$name/[[$iterm getMTerm] getName]"]
    }
  }
}

if {$flops == 0} {
  puts "FAIL: no flop found in the lanes, the sweep scheduler or the matrix register file"
  exit 1
}
puts "flops checked: $flops, limit $limit loads"
puts "largest: $worst loads at $worst_name"
foreach entry [lrange [lsort -integer -decreasing -index 0 $over] 0 49] {
  puts "FAIL: [lindex $entry 1] drives [lindex $entry 0] loads"
}
if {[llength $over] > 0} {
  puts "FAIL: [llength $over] flop outputs over $limit loads"
  exit 1
}
puts "ok: no flop output over $limit loads"
