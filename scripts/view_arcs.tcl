# LAYOUT
foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# CONSTRAINTS
# The timing view's own SDC is read, so that the period, derates and port budgets match the
# model. Ports are then moved to the point at which the model's tables are read.
set ::env(SCAN_ENABLE_FREE) 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# The SPEF names its hierarchy with '|', since the flat instance names hold '/'.
set divider [lindex [exec grep -m1 DIVIDER $::env(LAYOUT_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(LAYOUT_SPEF)
sta::set_path_divider /

set slew [expr {$::env(PORT_SLEW)}]
set load [expr {$::env(PORT_LOAD)}]
set period [get_property [get_clocks clk] period]
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]
set inputs [get_ports $::env(COMPARED_INPUTS)]
set outputs [get_ports $::env(COMPARED_OUTPUTS)]
set_input_delay -clock clk 0 $inputs
set_output_delay -clock clk 0 $outputs
puts "point slew $slew load $load"

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side {*}$args -group_path_count 1]
  if {![llength $paths]} {
    error "no $side path [join $args]"
  }
  return [get_property [lindex $paths 0] slack]
}

# ARCS
# Setup is the period less the slack and hold is the negative hold slack, both with the
# input delay at 0. Clock-to-output is the arrival at the port with an output delay of 0.
proc report_arcs {label} {
  global inputs outputs period
  foreach port $inputs {
    set name [get_full_name $port]
    puts [format "arc %s %s setup %.4f" $label $name [expr {$period - [worst max -from $port]}]]
    puts [format "arc %s %s hold %.4f" $label $name [expr {-[worst min -from $port]}]]
  }
  foreach port $outputs {
    set name [get_full_name $port]
    puts [format "arc %s %s late %.4f" $label $name [expr {$period - [worst max -to $port]}]]
    puts [format "arc %s %s early %.4f" $label $name [worst min -to $port]]
  }
}

report_arcs ocv

# The block's derates are taken off to show what the clock-to-output arcs of the model hold.
unset_timing_derate
report_arcs nominal
