set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [dict get {func 6.25 shift 40.0} $mode]

# CORE CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# OCV
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# SCAN ENABLE
# Layout runs with SCAN_ENABLE_FREE set so that the shift paths get hold repair in the same pass.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  # scan_en is 0 in func and 1 in shift: each mode times only its own data inputs of the scan flops.
  set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
}

# DATA SLEW
# The library's own 2.5 ns limit let routed nets of 90 to 230 fF hang on single-strength
# cells with 1.3 to 1.9 ns slews, so the limit is tightened to make repair buffer them.
set_max_transition 0.75 [current_design]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set tone_inputs [get_ports {tone_valid tone_header[*] tone_data[*] res_ready}]
set result_outputs [get_ports {tone_ready res_valid res_data[*]}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

if {$mode eq "func"} {
  set_input_delay {*}$outside -max 2.5 $tone_inputs
  set_output_delay {*}$outside -max 2.8 $result_outputs
} else {
  set_input_delay {*}$outside -max [expr {0.40 * $period}] $tone_inputs
  set_output_delay {*}$outside -max [expr {0.448 * $period}] $result_outputs
}
set_input_delay {*}$outside -min 0.0 $tone_inputs
set_output_delay {*}$outside -min 0.0 $result_outputs

set_input_delay {*}$outside -max [expr {0.40 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.40 * $period}] $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# RESET
# rst_n is asynchronous and reaches only the synchroniser: its delay is bounded instead of clocked, and it has no hold check.
set_max_delay 3.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
