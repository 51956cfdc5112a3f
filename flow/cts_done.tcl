# Port budgets count from the mean arrival at the registers, which the SDC can take only once
# the tree exists. The flow's own repair after the tree is skipped (SKIP_CTS_REPAIR_TIMING),
# and the repair runs here against the constraints read again. Reading them again makes the
# clock ideal, so it is propagated once more.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_BALANCE_TCL)]} {
  source $::env(CLOCK_BALANCE_TCL)
}
source $::env(SRAM_CLOCK_TCL)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
