if {[info exists ::env(UNIT_REGION_STRIP_PADDING)] && $::env(UNIT_REGION_STRIP_PADDING) > 0} {
  set_placement_padding -instances [get_cells [lmap inst [[[ord::get_db_block] findGroup mrf] getInsts] {$inst getName}]] -right 0
}
source [file join [file dirname [info script]] read_registers.tcl]
source [file join [file dirname [info script]] output_registers.tcl]
source [file join [file dirname [info script]] reset_sync.tcl]
source [file join [file dirname [info script]] clone_flops.tcl]
if {$::env(CLOCK_GATE_LOADS) > 0} {
  source [file join [file dirname [info script]] clock_gates.tcl]
}
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
