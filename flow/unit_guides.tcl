# Global placement puts the lanes in the south band, far from the register file, and the
# result output under the SRAM band, far from the result pins. These guides draw the middle
# and south bands as the floorplan has them. The regions are guides, not fences, so clock and
# repair buffers and every unguided unit may still use them.
# The flow sources this script inside a procedure, and the procedures below share these.
global dbu fill channel
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]

proc unit_cells {pattern} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  expr {$area / $::dbu / $::dbu}
}

# Regions are drawn for 72% of their area in cells, about the placement density, and no region
# may be fuller. Neighbouring regions keep a 20 um channel between them.
set fill 0.72
set channel 20.0

proc guide {name x0 y0 x1 y1 cells} {
  set area [cell_area $cells]
  set share [expr {$area / (($x1 - $x0) * ($y1 - $y0))}]
  if {$share > $::fill + 0.005} {
    utl::error FLW 931 [format "Guide %s holds %.0f um2 of cells in %.0f um2, %.0f%% full." \
      $name $area [expr {($x1 - $x0) * ($y1 - $y0)}] [expr {100 * $share}]]
  }
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType SUGGESTED
  odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  utl::info FLW 932 [format "Guide %s at %.0f %.0f %.0f %.0f um, %d cells, %.0f%% full." \
    $name $x0 $y0 $x1 $y1 [llength $cells] [expr {100 * $share}]]
}

# UNITS
# Only the queue and the output registers of the result output are guided. Its readout
# requests answer the ingest within a cycle and stay by the raw SRAMs, and the return
# register finds its own place between those SRAMs and the queue.
set cov_cells [unit_cells {^u_cov[./]}]
set mrf_cells [unit_cells {^u_solver[./]u_mrf[./]}]
set root_cells [unit_cells {^u_root[./]}]
set queue_cells [unit_cells {^u_out[./](queue_|write_pointer|read_pointer|res_|credit_return|report_done)}]
set lanes {}
foreach inst [unit_cells {^u_solver[./]g_lane\[[0-9]+\][./]}] {
  regexp {g_lane\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> lane
  dict lappend lanes $lane $inst
}

# SRAM BAND
set band_bottom [expr {double([$core yMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_bottom [expr {min($band_bottom, double([[$inst getBBox] yMin]) / $dbu - $::env(SRAM_HALO))}]
  }
}

# COVARIANCE BUILDER
# It stands across the top of the middle band, under the product SRAMs that it reads.
set cov_height [expr {[cell_area $cov_cells] / ($fill * $core_width)}]
set cov_y0 [expr {$band_bottom - $channel - $cov_height}]
guide cov $core_x0 $cov_y0 $core_x1 [expr {$band_bottom - $channel}] $cov_cells

# SOUTH BAND
# The queue stands at the west end, level with the result pins, and the rooting engine fills
# the rest of the band. The band is at least as high as the pin column.
set pin_y0 1e9
set pin_y1 -1e9
foreach bterm [$block getBTerms] {
  if {[string match res_* [$bterm getName]]} {
    set box [$bterm getBBox]
    set pin_y0 [expr {min($pin_y0, double([$box yMin]) / $dbu)}]
    set pin_y1 [expr {max($pin_y1, double([$box yMax]) / $dbu)}]
  }
}
set south_area [expr {[cell_area $root_cells] + [cell_area $queue_cells]}]
set south_y1 [expr {max($core_y0 + $south_area / ($fill * $core_width), $pin_y1 + $channel)}]
set queue_y0 [expr {max($core_y0, $pin_y0 - $channel)}]
set queue_y1 [expr {min($south_y1, $pin_y1 + $channel)}]
set queue_width [expr {[cell_area $queue_cells] / ($fill * ($queue_y1 - $queue_y0))}]
guide result_queue $core_x0 $queue_y0 [expr {$core_x0 + $queue_width}] $queue_y1 $queue_cells
guide root [expr {$core_x0 + $queue_width + $channel}] $core_y0 $core_x1 $south_y1 $root_cells

# MIDDLE BAND
# The register file is a vertical strip in the middle, and the lanes take turns to the west
# and east of it, stacked where there are more than two.
set middle_y0 [expr {$south_y1 + $channel}]
set middle_y1 [expr {$cov_y0 - $channel}]
set middle_height [expr {$middle_y1 - $middle_y0}]
set strip_width [expr {[cell_area $mrf_cells] / ($fill * $middle_height)}]
set strip_x0 [expr {($core_x0 + $core_x1 - $strip_width) / 2}]
set strip_x1 [expr {$strip_x0 + $strip_width}]
guide mrf $strip_x0 $middle_y0 $strip_x1 $middle_y1 $mrf_cells

set sides [list [list $core_x0 [expr {$strip_x0 - $channel}]] [list [expr {$strip_x1 + $channel}] $core_x1]]
set per_side [expr {([dict size $lanes] + 1) / 2}]
set lane_height [expr {($middle_height - ($per_side - 1) * $channel) / $per_side}]
set index 0
foreach lane [lsort -integer [dict keys $lanes]] {
  lassign [lindex $sides [expr {$index % 2}]] x0 x1
  set y1 [expr {$middle_y1 - ($index / 2) * ($lane_height + $channel)}]
  guide lane$lane $x0 [expr {$y1 - $lane_height}] $x1 $y1 [dict get $lanes $lane]
  incr index
}
