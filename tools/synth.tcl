set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set netlist [lindex $argv 0]
set sources [lrange $argv 1 end]

set_thread_count 8

# LIBRARIES
# The first Liberty sets the units, so the SRAM views come last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef -library $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# Scan flops come in after the floorplan, so synthesis maps to the plain flops only.
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dl* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# REGISTERS
# Fan-out copies in the lanes and the scheduler look equal to synthesis and must survive it.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# UNITS
# The units keep their borders. Flat synthesis built the covariance multipliers as slow chains
# and missed the clock by 5.7 ns, where kept borders missed it by 0.5 ns. The borders also give
# the cell count of each unit.
set_keep_hierarchy {fpe_pkt_dec fpe_ingest fpe_ctrl fpe_cov fpe_sched fpe_mrf fpe_lane fpe_root fpe_select fpe_out}

# DESIGN
read_rtl -top belper_fpe {*}$sources
link_design belper_fpe
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize
report_results
report_checks -path_delay max -group_path_count 3 -digits 3
report_cell_usage
write_netlist $netlist
