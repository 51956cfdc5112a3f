# Clock to A_DOUT takes 5.2 to 5.4 ns of the 6.25 ns period at the slow corner, and the read
# register must stand at its pin. Global placement pulls it towards its readers instead, so
# each register that A_DOUT drives is put on the first row past the halo, straight across from
# its pin. Detailed placement legalises it there, and the long wire moves behind the register.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
set moved 0
set missed 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set pins_north [expr {[$macro getOrient] eq "MX"}]
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {![string match A_DOUT* [[$pin getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

    # Buffers that placement put behind A_DOUT go along with the register.
    set nets [list $net]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || $cell eq $macro} {
          continue
        }
        set master [$cell getMaster]
        if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        } elseif {[[$load getMTerm] getName] ne "D"} {
          incr missed
          continue
        } else {
          incr moved
        }
        set y [expr {$pins_north ? [$box yMax] + $halo : [$box yMin] - $halo - [$master getHeight]}]
        $cell setLocation [expr {$x - [$master getWidth] / 2}] $y
        $cell setPlacementStatus PLACED
      }
    }
  }
}
utl::info FLW 912 "SRAM read registers: $moved put at their A_DOUT pins, $missed other readers of A_DOUT left alone."
