# ROUTED ECO
# The last slew and timing misses of the routed layout are repaired on its extraction by
# corner, the one that sign-off reads. Only new and resized cells are placed, and only nets
# whose pins changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS BY CORNER
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LAYOUT_PARASITICS)/6_final_$corner.spef
}

# CONSTRAINTS AFTER THE PARASITICS
# The port budgets count from the register nearest the mean clock arrival, so the SDC is read
# again once the extracted tree is in, as sign-off reads it. The flow's post-tree SDC chose that
# register on the tree without wires.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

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
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [eco_pins $net]
  }
}

# REPAIR
source $::env(FASTROUTE_TCL)
global_route -start_incremental


# CLOCK PINS
# A register clock pin whose slew at the slow corner passes ECO_CLOCK_SLEW (150 ps, the
# sign-off bound at typical) gets a cell of its own beside it, fed from its leaf's input. The
# tree builder once hung a read register below an SRAM on a leaf 300 um away above it. The
# new cell has the leaf's sense, a buffer for a buffer and an inverter for an inverter, so
# the register keeps its clock edge, and a leaf of any other kind stops the ECO.
set clock_slew $::env(ECO_CLOCK_SLEW)
set clock_fixes 0
foreach pin [get_pins -hierarchical */CLK] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]
      || [get_property $pin slew_max] <= $clock_slew} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  set leaf_master [expr {$driver eq "NULL" ? "none" : [[[$driver getInst] getMaster] getName]}]
  if {[regexp {^sg13g2_buf_[0-9]+$} $leaf_master]} {
    set master sg13g2_buf_4
    set output X
  } elseif {[regexp {^sg13g2_inv_[0-9]+$} $leaf_master]} {
    set master sg13g2_inv_4
    set output Y
  } else {
    utl::error FLW 943 "[$inst getName]/CLK: clock slew [format %.3f [get_property $pin slew_max]] ns on a leaf that is neither a buffer nor an inverter ($leaf_master)."
  }
  set leaf [$driver getInst]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_clkbuf_$clock_fixes]
  set net [odb::dbNet_create $block eco_clknet_$clock_fixes]
  $net setSigType CLOCK
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm $output] connect $net
  $iterm disconnect
  $iterm connect $net
  utl::info FLW 942 "[$inst getName]: clock slew [format %.3f [get_property $pin slew_max]] ns, own $master from the input of [$leaf getName] ($leaf_master)."
  incr clock_fixes
}
repair_design -slew_margin 10 -cap_margin 10

# Slack is read again after the slew repair, whose buffers can cost a path more than a
# nanosecond.
if {[sta::worst_slack -max] < 0.02} {
  repair_timing -setup -setup_margin 0.02 -skip_last_gasp
}
# Hold from the tone and result-ready inputs was repaired by the flow, after the tree and at
# global routing, with buffers. A delay cell that this repair put on res_ready made the block's timing model read
# that pin 27 ps apart from flat timing, where every other port agrees within 5 ps, so these
# paths are left out of this repair and judged by sign-off as they stand.
set data_inputs [get_ports {tone_valid tone_header[*] tone_data[*] res_ready}]
set_false_path -hold -from $data_inputs
if {[sta::worst_slack -min] < 0.02} {
  repair_timing -hold -hold_margin 0.02
}

# A hold delay cell put at the driver's end of a long net, such as a hop of the raw readout,
# drives the whole wire, so the design rules are repaired once more after the hold repair,
# and hold is repaired again if that took a path below its margin.
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  repair_design -slew_margin 10 -cap_margin 10
  if {[sta::worst_slack -min] < 0.02} {
    repair_timing -hold -hold_margin 0.02
  }
}
unset_path_exceptions -hold -from $data_inputs
eco_figures "after the repair, on estimated wires for the changed nets,"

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
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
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
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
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
