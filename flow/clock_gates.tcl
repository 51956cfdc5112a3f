# CLOCK GATE COPIES
# The tree builder balances the branch behind every clock gate against the deepest one. The
# gate of each lane drives 3,082 flops over 490 x 1,312 um, so its branch was 10 levels deep.
# Placement lays the 20 flops of each register-file part along the bit columns, over about
# 420 x 640 um, and the builder gave each such part 14 cells in up to 7 levels, stacked in the
# middle of the register file where global routing was short of tracks. A gate is therefore
# split where its loads are more than CLOCK_GATE_LOADS, or more than the fan-out limit of 8
# and spread wider than CLOCK_GATE_SPAN: its loads are cut by halves along the wider side of
# their spread until no cluster is, and each cluster gets a copy of the gate at its centre.
set block [ord::get_db_block]
set gate_loads $::env(CLOCK_GATE_LOADS)
set ::gate_span [expr {round($::env(CLOCK_GATE_SPAN) * [$block getDbUnitsPerMicron])}]
set ::gate_loads $gate_loads

proc span {loads axis} {
  set values [lsort -integer [lmap load $loads {lindex $load $axis}]]
  expr {[lindex $values end] - [lindex $values 0]}
}

proc clusters {loads} {
  set count [llength $loads]
  set axis [expr {[span $loads 0] >= [span $loads 1] ? 0 : 1}]
  if {$count <= $::gate_loads && ($count <= 8 || [span $loads $axis] <= $::gate_span)} {
    return [list $loads]
  }
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {$count / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]]] [clusters [lrange $sorted $half end]]]
}

set split 0
set copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm GCLK] eq "NULL"} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }

  set loads {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set groups [clusters $loads]
  if {[llength $groups] == 1} {
    continue
  }

  # COPIES
  # The first cluster stays on the gate itself, which moves to its centre.
  set cluster 0
  foreach group $groups {
    set x [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    if {$cluster == 0} {
      $inst setLocation $x $y
    } else {
      set copy [odb::dbInst_create $block $master "[$inst getName]_copy$cluster"]
      set copy_net [odb::dbNet_create $block "[$gated getName]_copy$cluster"]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "GCLK"} {
          [$copy findITerm GCLK] connect $copy_net
        } elseif {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          [$copy findITerm $pin] connect $net
        }
      }
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
    incr cluster
  }
  incr split
}
utl::info FLW 960 "Clock gate copies: $split gates split, $copies copies."
