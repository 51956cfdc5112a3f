# Setup repair before legalisation, on placement estimates with ideal clocks. The SRAM read
# registers stand at the macro pins by design, so the long wires behind them are buffered
# here instead of waiting for the repair after the clock tree.
repair_timing -setup -skip_last_gasp

# REGION MEMBERS
source [file join [file dirname [info script]] region_members.tcl]
