set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set top [lindex $argv 0]
set netlist [lindex $argv 1]
set keep [lindex $argv 2]
set boxes [lindex $argv 3]
set sources [lrange $argv 4 end]

set_thread_count 4

# LIBRARIES
# As in the layout synthesis, the first Liberty sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef -library $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dl* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# BORDERS
# The unit is the top, and its own submodules stay apart so that each is counted.
if {[llength $keep] > 0} {
  set_keep_hierarchy $keep
}

# DESIGN
set box_options {}
foreach box $boxes {
  lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$sources
link_design $top
read_sdc $::env(SDC_FILE)

synthesize
report_results
report_cell_usage
write_netlist $netlist
