# SRAM CLOCK PINS
# The SRAM clock pins are scheduled 0.5 ns ahead of the registers to give the read registers
# margin. The tree builder turns this latency into real skew (-latency_as_skew) and then
# removes it from the constraints.
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
set sram_clocks [get_pins -of_objects $macros -filter "direction == input && name == A_CLK"]
set_clock_latency -0.5 $sram_clocks
utl::info FLW 920 "SRAM clock pins scheduled early: [llength $sram_clocks]."
