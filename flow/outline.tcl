source [file join [file dirname [info script]] scan_cells.tcl]

# The outline is computed only until it is frozen in config.mk as DIE_AREA and CORE_AREA.
if {![env_var_exists_and_non_empty CORE_AREA]} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  # AREA WITH SCAN FLOPS
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[scan_candidate $inst]} {
      set twin [$db findMaster [dict get $::scan_twins [$master getName]]]
      set cell_area [expr {$cell_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
    }
  }

  # OUTLINE
  foreach lib [$db getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
      set site [$lib findSite $::env(PLACE_SITE)]
    }
  }
  set site_width [expr {double([$site getWidth]) / $dbu}]
  set row_height [expr {double([$site getHeight]) / $dbu}]
  set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION_TARGET)}]
  set width [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
  set width [expr {ceil($width / $site_width) * $site_width}]
  set height [expr {ceil($width * $::env(CORE_ASPECT) / $row_height) * $row_height}]
  set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
  set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
  set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
  set ::env(DIE_AREA) [format "0 0 %.2f %.2f" [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]
  puts [format "Outline: cells %.0f um2 with scan flops, SRAMs %.0f um2, core %.2f x %.2f um at %s%%" \
    $cell_area $macro_area $width $height $::env(CORE_UTILIZATION_TARGET)]
}
