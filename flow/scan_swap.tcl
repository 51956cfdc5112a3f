source [file join [file dirname [info script]] scan_cells.tcl]

# Each plain flop is replaced by its scan twin under the same name, with the same connections.
# SCE goes to scan_en, and SCD to the flop's own Q until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![scan_candidate $inst]} {
    continue
  }
  set name [$inst getName]
  set twin [$db findMaster [dict get $::scan_twins [[$inst getMaster] getName]]]
  $inst rename "${name}__plain"
  set flop [odb::dbInst_create $block $twin $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm disconnect
    [$flop findITerm [[$iterm getMTerm] getName]] connect $net
  }
  set q [$flop findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "${name}__q"]
  }
  [$flop findITerm SCD] connect [$q getNet]
  [$flop findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
utl::info FLW 910 "Scan swap: $swapped flops replaced by their scan twins."
