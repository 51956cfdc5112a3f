set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# ONE CORNER AND MODE
# Each corner and mode is timed in a session of its own, as sign-off times them.
set corner $::env(TIMING_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_$sram_corner.lib
}
read_db $::env(LAYOUT_DB)

# MODE
# The parasitics are read ahead of the SDC, because the port budgets count from the register
# nearest the mean clock arrival, and that register must be chosen on the extracted tree.
set mode $::env(TIMING_MODE)
set ::env(SIGNOFF_MODE) $mode
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# REPORT
puts [format "slack %s %s setup %.3f hold %.3f" $mode $corner [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -path_group clk -fields {slew cap fanout} -digits 3
