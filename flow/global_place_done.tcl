source [file join [file dirname [info script]] read_registers.tcl]
source [file join [file dirname [info script]] reset_sync.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
