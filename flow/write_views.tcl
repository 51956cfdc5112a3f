# ABSTRACT
if {[info exists ::env(ABSTRACT_LEF)]} {
  read_db $::env(LAYOUT_DB)
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
  exit
}

# PHYSICAL NETLIST
# Fill, antenna diodes and ties stay in, with their supply pins, for the chip's physical checks.
if {[info exists ::env(PHYSICAL_NETLIST)]} {
  read_db $::env(LAYOUT_DB)
  write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST)
  exit
}

foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_DB)

# MODE CONSTRAINTS
# Each mode is resolved as sign-off reads it, after the clock tree and on the corner's
# parasitics, so the port budgets count from the register nearest the mean clock arrival.
if {[info exists ::env(MODE_SDC)]} {
  unset -nocomplain ::env(SCAN_ENABLE_FREE)
  set ::env(SIGNOFF_MODE) $::env(MODE)
  read_spef $::env(LAYOUT_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(BLOCK_SDC)
  write_sdc -no_timestamp -digits 4 $::env(MODE_SDC)
  exit
}

# TIMING
# Only one corner's libraries are read, because with several corners loaded the model gives
# the fast corner the slow corner's clock-to-output.
# The scan enable is left free, so that the model holds the functional and the shift paths.
set ::env(SCAN_ENABLE_FREE) 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

# The model adds the source latency to the tree's insertion delay.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(TIMING_NAME) -cell_name $::env(DESIGN) $::env(TIMING_VIEW)
