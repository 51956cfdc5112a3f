# ABSTRACT
if {[info exists ::env(ABSTRACT_LEF)]} {
  read_db $::env(LAYOUT_DB)
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
  exit
}

# TIMING
# Only one corner's libraries are read, because with several corners loaded the model gives
# the fast corner the slow corner's clock-to-output.
foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_DB)

# The scan enable is left free, so that the model holds the functional and the shift paths.
set ::env(SCAN_ENABLE_FREE) 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

# The model adds the source latency to the tree's insertion delay.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(TIMING_NAME) -cell_name $::env(DESIGN) $::env(TIMING_VIEW)
