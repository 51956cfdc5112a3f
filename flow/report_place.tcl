set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $reports

# SLOW CORNER
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $results/3_place.odb

# Sign-off view of the functional mode: scan_en held at 0.
set ::env(SIGNOFF_MODE) func
unset -nocomplain ::env(SCAN_ENABLE_FREE)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# TIMING
report_worst_slack -max -digits 3 > $reports/place_timing.rpt
report_tns -digits 3 >> $reports/place_timing.rpt
report_worst_slack -min -digits 3 >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $reports/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_timing.rpt

# CONGESTION
source [file join [file dirname [info script]] fastroute.tcl]
global_route -verbose -congestion_report_file $reports/place_congestion.rpt -allow_congestion
