# ROUTED ECO
# The last slew and timing misses of the routed layout are repaired on the sign-off
# command's own parasitics, because the flow's extraction reads setup up to 0.5 ns
# better. Only new and resized cells are placed, and only nets whose pins changed are
# routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# SIGN-OFF PARASITICS
foreach {corner file} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner $::env(SIGNOFF_PARASITICS)/$file.spef
}

proc eco_figures {when} {
  set figures [dict create \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    setup [format %.3f [sta::worst_slack -max]] \
    hold [format %.3f [sta::worst_slack -min]]]
  utl::info FLW 940 "Figures $when the ECO: $figures"
  return $figures
}

proc eco_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}

set figures [eco_figures before]
report_check_types -max_slew -max_capacitance -violators

# BEFORE
remove_fillers
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set pins_before [$net getName] [eco_pins $net]
  }
}

# REPAIR
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
if {[dict get $figures setup] < 0} {
  repair_timing -setup -setup_margin 0.02 -skip_last_gasp
}
if {[dict get $figures hold] < 0} {
  repair_timing -hold -hold_margin 0.02
}

# PLACEMENT OF NEW AND RESIZED CELLS
set changed_insts {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]
      || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed_insts $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# NETS TO ROUTE AGAIN
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_pins $net]} {
    dict set rerouted $name $net
  }
}
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 941 "ECO changed [llength $changed_insts] cells and [dict size $rerouted] nets."

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_figures "after (rerouted nets without parasitics)"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
