# WIRE ESTIMATES BY CORNER
# The platform's figures are nominal. Sign-off times the slow corner with 12% more and the fast
# one with 12% less capacitance on every wire, so the estimates that drive repair are scaled
# the same way, corner by corner.
source $::env(PLATFORM_DIR)/setRC.tcl

set corner_scale {slow 1.12 fast 0.88}
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set lines [split [read $platform_rc] "\n"]
close $platform_rc

foreach line $lines {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer res cap]} {
    dict for {corner scale} $corner_scale {
      set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
    }
  } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind res cap]} {
    dict for {corner scale} $corner_scale {
      set_wire_rc -corner $corner $kind -resistance $res -capacitance [expr {$cap * $scale}]
    }
  }
}
