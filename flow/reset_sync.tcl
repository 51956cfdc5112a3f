# The synchroniser's first stage reads rst_n, which has a 3 ns bound from its pin, but global
# placement draws both stages to the middle of their thousands of loads. They are put on the
# first row beside the rst_n pin instead. The synchronised reset has a full cycle to its loads.
set block [ord::get_db_block]
set pin_box [lindex [[lindex [[$block findBTerm rst_n] getBPins] 0] getBoxes] 0]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set y [[$block getCoreArea] yMin]
foreach inst [$block getInsts] {
  if {[string match u_rst_sync* [string map {\\ {}} [$inst getName]]]} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}
utl::info FLW 913 "Reset synchroniser put beside the rst_n pin."
