# Repair removes a port buffer whose only load stands beside the pin, as the reset synchroniser
# does at rst_n. Sign-off asks for a buffer at every port that switches, so the buffers that
# placement put on the ports are kept from here on.
set block [ord::get_db_block]
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
utl::info FLW 914 "Port buffers kept: $kept of [llength [$block getBTerms]] ports."
