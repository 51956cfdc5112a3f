set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# ONE CORNER, FUNCTIONAL MODE
# As scripts/report_timing.tcl reads a layout: the corner's extraction first, then the SDC.
set corner $::env(TIMING_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_$sram_corner.lib
}
read_db $::env(LAYOUT_DB)
set ::env(SIGNOFF_MODE) func
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PATHS
# Each entry is a label and the pins that its paths pass through; the worst setup and hold
# path of each is printed with its slack.
foreach {label pins} $::env(PATH_GROUPS) {
  foreach delay {max min} {
    set paths [find_timing_paths -through [get_pins $pins] -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
      puts "FAIL no $delay path through $label"
      exit 1
    }
    set path [lindex $paths 0]
    puts [format "path %s %s %s slack %.3f from %s to %s" $label $corner [dict get {max setup min hold} $delay] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
foreach {label pins} $::env(PATH_GROUPS) {
  report_checks -through [get_pins $pins] -path_delay max -fields {slew cap fanout} -digits 3
  report_checks -through [get_pins $pins] -path_delay min -digits 3
}
