# Each result output must come straight from a register beside its pin. Global placement spreads
# the output stage over its region, which leaves some registers 200 um and more from their pins,
# so each register that drives a result pin (through its port buffer) is put on the row level
# with its pin at the west edge of the region. Detailed placement legalises it there.
apply {{} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [expr {round(3.78 * $dbu)}]
  set moved 0
  set missed {}
  set column 0
  foreach bterm [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$bterm getName]
    if {![string match res_* $name] || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }

    # Back from the pin through buffers and inverters to the register.
    set net [$bterm getNet]
    set register ""
    while {$net ne "NULL" && $register eq ""} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match sg13g2_*df* $master]} {
        set register $driver
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set net "NULL"
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
          }
        }
      } else {
        break
      }
    }
    if {$register eq ""} {
      lappend missed $name
      continue
    }

    # Two columns, so that registers of neighbouring pins share no site.
    set pin_box [$bterm getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    set x [expr {[$core xMin] + $column * [[$register getMaster] getWidth]}]
    $register setLocation $x $y
    $register setPlacementStatus PLACED
    set column [expr {1 - $column}]
    incr moved
  }
  utl::info FLW 915 "Result output registers: $moved put level with their pins[expr {[llength $missed] ? ", no register found for [join $missed]" : ""}]."
}}
