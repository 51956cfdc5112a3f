# Units are held to the data flow by placement regions. Both placers keep every cell outside a
# region's group out of its boxes, whatever the region's type, so the regions leave a column on
# the west edge and some room in each band for the units that have none. They stay in place
# while the clock tree is built (flow/clock_regions.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set halo $::env(SRAM_HALO)

# Regions are drawn for UNIT_REGION_FILL of their area in members' cells, and a band that has no
# more room may go up to UNIT_REGION_FILL_LIMIT, never further. Neighbouring regions keep a
# channel between them.
set fill $::env(UNIT_REGION_FILL)
set channel $::env(UNIT_REGION_CHANNEL)

proc unit_cells {pattern} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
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
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {$area / $dbu / $dbu}
}

# Fill at which a band of the given area holds these cells: the drawing fill, or fuller up to the
# limit where the band has no more room.
proc band_fill {name area room} {
  set needed [expr {$room > 0 ? $area / $room : 1e9}]
  set limit $::env(UNIT_REGION_FILL_LIMIT)
  if {$needed > $limit} {
    utl::error FLW 931 [format "Region %s needs %.0f um2 of cells in %.0f um2, %.0f%% full, over the limit of %.0f%%." \
      $name $area $room [expr {100 * $needed}] [expr {100 * $limit}]]
  }
  expr {max($::env(UNIT_REGION_FILL), $needed)}
}

proc region {name x0 y0 x1 y1 cells {extra {}}} {
  if {[llength $cells] == 0} {
    utl::error FLW 933 "Region $name has no members."
  }
  if {$x1 <= $x0 || $y1 <= $y0} {
    utl::error FLW 934 [format "Region %s has no room: %.1f %.1f %.1f %.1f um." $name $x0 $y0 $x1 $y1]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set limit $::env(UNIT_REGION_FILL_LIMIT)
  set area [cell_area $cells]
  set boxes [concat [list [list $x0 $y0 $x1 $y1]] $extra]
  set room 0.0
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set room [expr {$room + ($bx1 - $bx0) * ($by1 - $by0)}]
  }
  set share [expr {$area / $room}]
  if {$share > $limit + 0.001} {
    utl::error FLW 931 [format "Region %s holds %.0f um2 of cells in %.0f um2, %.0f%% full, over the limit of %.0f%%." \
      $name $area $room [expr {100 * $share}] [expr {100 * $limit}]]
  }
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    odb::dbBox_create $region [expr {round($bx0 * $dbu)}] [expr {round($by0 * $dbu)}] \
      [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  utl::info FLW 932 [format "Region %-12s %7.1f %7.1f %7.1f %7.1f um, %6d cells, %8.0f um2, %.0f%% full." \
    $name $x0 $y0 $x1 $y1 [llength $cells] $area [expr {100 * $share}]]
  foreach box $extra {
    utl::info FLW 939 [format "Region %-12s also %7.1f %7.1f %7.1f %7.1f um." $name {*}$box]
  }
}

# MEMBERS
# Members are found by instance name. The raw write path (the tone word, path and slot registers
# that drive the raw SRAMs) leaves the ingest for the raw channel, and only the result output's
# last stage goes to the result pins. Its readout logic stays by the raw SRAMs whose words it reads.
# The ingest spans the whole product channel, so the tie cells and read registers of the product
# and calibration SRAMs join it. Outside its group they were pushed into the passage and the raw
# channel, up to 400 um from the pins that they serve.
set raw_path [unit_cells {^u_ingest[./]a_(word|path|slot)(\[|\$)}]
set ingest [concat [unit_cells {^u_ingest[./](?!a_(word|path|slot)(\[|\$))}] [unit_cells {^u_(prod|cal)[0-9][./]}]]
set front [concat [unit_cells {^u_pkt_dec[./]}] $raw_path]
set cov [unit_cells {^u_cov[./]}]
set mrf [unit_cells {^u_solver[./]u_mrf[./]}]
set sched [unit_cells {^u_solver[./]u_sched[./]}]
set root [unit_cells {^u_root[./]}]
set select [unit_cells {^u_select[./]}]
set output [unit_cells {^u_out[./](res_|spare_)}]
set hop [unit_cells {^u_out[./]readout_hop_}]
set lanes {}
foreach inst [unit_cells {^u_solver[./]g_lane\[[0-9]+\][./]}] {
  regexp {g_lane\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> lane
  dict lappend lanes $lane $inst
}

# Output registers by name stem, so that a renamed register shows in the log.
set stems {}
foreach inst $output {
  regsub {(\[[0-9]+\])?(\$.*)?$} [string map {\\ {}} [$inst getName]] {} stem
  dict incr stems $stem
}
set matched {}
dict for {stem count} $stems {
  lappend matched "$stem $count"
}
utl::info FLW 935 "Result output stage: [llength $output] cells, [join $matched {, }]."
utl::info FLW 936 "Raw write path: [llength $raw_path] cells of the ingest."

# SRAM BAND
# The raw channel lies between rows 1 and 2, the product channel between rows 3 and 4.
proc sram_box {name} {
  set inst [[ord::get_db_block] findInst $name.u_mem]
  if {$inst eq "NULL"} {
    utl::error FLW 937 "No SRAM $name.u_mem."
  }
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}
set raw_y0 [expr {[lindex [sram_box u_raw2] 3] + $halo}]
set raw_y1 [expr {[lindex [sram_box u_raw0] 1] - $halo}]
set product_y0 [expr {[lindex [sram_box u_prod2] 3] + $halo}]
set product_y1 [expr {[lindex [sram_box u_prod0] 1] - $halo}]
set band_bottom [lindex [sram_box u_prod2] 1]
foreach name {u_raw0 u_raw1 u_raw2 u_raw3 u_prod0 u_prod1 u_prod3 u_cal0 u_cal1} {
  set band_bottom [expr {min($band_bottom, [lindex [sram_box $name] 1])}]
}
set band_bottom [expr {$band_bottom - $halo}]

# RESULT PINS
set pin_y0 1e9
set pin_y1 -1e9
foreach bterm [$block getBTerms] {
  if {[string match res_* [$bterm getName]]} {
    set box [$bterm getBBox]
    set pin_y0 [expr {min($pin_y0, double([$box yMin]) / $dbu)}]
    set pin_y1 [expr {max($pin_y1, double([$box yMax]) / $dbu)}]
  }
}

# RAW CHANNEL
# The packet decoder, the tone input registers and the raw write path stand at the west end of
# the channel, facing the tone pins.
set height [expr {$raw_y1 - $raw_y0}]
set width [expr {[cell_area $front] / ([band_fill front [cell_area $front] [expr {$height * ($core_x1 - $core_x0)}]] * $height)}]
region front $core_x0 $raw_y0 [expr {$core_x0 + $width}] $raw_y1 $front

# PRODUCT CHANNEL
# The ingest spans the product SRAMs, whose writes it makes, and the calibration SRAMs between them.
region ingest $core_x0 $product_y0 $core_x1 $product_y1 $ingest

# WEST COLUMN
# The output stage stands on the west edge beside the result pins, within 150 um of each of
# them. The column above and below it, 20 um wider, belongs to no region, and carries the result
# path and the readout hop down the west side.
set output_height [expr {$pin_y1 - $pin_y0}]
set output_width [expr {max(10.0, [cell_area $output] / ($fill * $output_height))}]
if {$output_width + $core_x0 > 150.0} {
  utl::error FLW 938 [format "Output stage region is %.0f um wide, and its far side lies over 150 um from the pins." $output_width]
}
region output $core_x0 $pin_y0 [expr {$core_x0 + $output_width}] $pin_y1 $output
set west [expr {$core_x0 + $output_width + 20.0}]
set width [expr {$core_x1 - $west}]

# The readout hop stands in the column halfway between the SRAM band and the output stage, so
# that neither leg of the raw readout is longer than about 1 mm. Left free, its index and valid
# registers went to the passages beside the calibration SRAMs, over 2 mm from the output stage
# that compares them. It is drawn at half the drawing fill for the buffers of its long wires.
set hop_height [expr {[cell_area $hop] / (0.5 * $fill * $output_width)}]
set hop_y0 [expr {($band_bottom + $pin_y1 - $hop_height) / 2}]
region hop $core_x0 $hop_y0 [expr {$core_x0 + $output_width}] [expr {$hop_y0 + $hop_height}] $hop

# FILL BELOW THE SRAM BAND
# The units below the SRAM band fill most of it, so their regions share one fill: the drawing
# fill, or the band's own where that is higher. The lanes count here with or without regions of
# their own, because they must find room beside the strip either way.
set lane_total 0.0
dict for {lane cells} $lanes {
  set lane_total [expr {$lane_total + [cell_area $cells]}]
}
set south_area [expr {[cell_area $root] + [cell_area $select]}]
set strip_area [expr {[cell_area $mrf] + [cell_area $sched]}]
set below_area [expr {[cell_area $cov] + $south_area + $strip_area + $lane_total}]
set below_height [expr {$band_bottom - $core_y0 - 3 * $channel}]
set south_height [expr {$south_area / ($fill * ($width - $channel))}]
set middle_height [expr {$below_height - $south_height - [cell_area $cov] / ($fill * $width)}]
set vertical [expr {$south_height + $::env(UNIT_REGION_LANES) * 2 * $middle_height}]
set room [expr {$width * $below_height - $channel * ($vertical + $strip_area / ($fill * $middle_height))}]

# The passage beside cal1 was 7% full in the first trial, so the covariance band reaches up into
# it, towards the product read registers that it takes its words from. It keeps the macro clock
# rings free.
set passage_x0 [expr {[lindex [sram_box u_cal1] 2] + $halo + $channel}]
set passage_x1 [expr {[lindex [sram_box u_prod3] 0] - $halo - $channel}]
set passage_y0 [expr {$band_bottom - $channel}]
set passage_y1 [expr {$product_y0 - $channel}]
set passage_room [expr {max(0.0, ($passage_x1 - $passage_x0) * ($passage_y1 - $passage_y0))}]
set room [expr {$room + $passage_room}]

# The register file has the block's highest pin density, so the strip of the register file and
# the scheduler is drawn at UNIT_REGION_STRIP_FILL where the band is fuller than that, and the
# other units below the band share the room that it leaves.
set fill [band_fill below $below_area $room]
set strip_fill $::env(UNIT_REGION_STRIP_FILL)
if {$strip_fill < $fill} {
  set fill [band_fill below [expr {$below_area - $strip_area}] [expr {$room - $strip_area / $strip_fill}]]
} else {
  set strip_fill $fill
}

# COVARIANCE BAND
# It stands across the core under the product SRAMs that it reads.
set area [cell_area $cov]
set height [expr {($area - $fill * $passage_room) / ($fill * $width)}]
set passage {}
if {$passage_room > 0} {
  set passage [list [list $passage_x0 $passage_y0 $passage_x1 $passage_y1]]
}
region cov $west [expr {$band_bottom - $channel - $height}] $core_x1 [expr {$band_bottom - $channel}] $cov $passage
set middle_y1 [expr {$band_bottom - 2 * $channel - $height}]

# SOUTH BAND
# The selector stands at the west end towards the result pins, the rooting engine east of it
# under the register file.
set height [expr {$south_area / ($fill * ($width - $channel))}]
set select_width [expr {[cell_area $select] / ($fill * $height)}]
region select $west $core_y0 [expr {$west + $select_width}] [expr {$core_y0 + $height}] $select
region root [expr {$west + $select_width + $channel}] $core_y0 $core_x1 [expr {$core_y0 + $height}] $root
set middle_y0 [expr {$core_y0 + $height + $channel}]

# MIDDLE BAND
# The register file is a strip in the middle, with the scheduler at its north end, and the lanes
# take turns to its west and east, stacked where there are more than two. Lanes stand against
# the strip, so the room that they leave lies on the outer side. With UNIT_REGION_LANES at 0 the
# lanes get no region and placement puts them beside the strip by their wires alone.
set height [expr {$middle_y1 - $middle_y0}]
set lane_area 0.0
dict for {lane cells} $lanes {
  set lane_area [expr {max($lane_area, [cell_area $cells])}]
}
if {$::env(UNIT_REGION_LANES)} {
  set per_side [expr {([dict size $lanes] + 1) / 2}]
  set lane_height [expr {($height - ($per_side - 1) * $channel) / $per_side}]
  set room [expr {($width - 2 * $channel) * ($height - max(1, $per_side - 1) * $channel)}]
} else {
  set room [expr {$width * ($height - $channel)}]
}
set middle_fill [band_fill middle [expr {$strip_area + $lane_total}] $room]
set strip_fill [expr {min($strip_fill, $middle_fill)}]
set strip_width [expr {$strip_area / ($strip_fill * ($height - $channel))}]
set strip_x0 [expr {$west + ($width - $strip_width) / 2}]
set strip_x1 [expr {$strip_x0 + $strip_width}]
set sched_height [expr {[cell_area $sched] / ($strip_fill * $strip_width)}]
region sched $strip_x0 [expr {$middle_y1 - $sched_height}] $strip_x1 $middle_y1 $sched
region mrf $strip_x0 $middle_y0 $strip_x1 [expr {$middle_y1 - $sched_height - $channel}] $mrf

if {$::env(UNIT_REGION_LANES)} {
  set lane_fill [band_fill lanes $lane_area [expr {($width - 2 * $channel - $strip_width) / 2 * $lane_height}]]
  set lane_width [expr {$lane_area / ($lane_fill * $lane_height)}]
  set index 0
  foreach lane [lsort -integer [dict keys $lanes]] {
    set y1 [expr {$middle_y1 - ($index / 2) * ($lane_height + $channel)}]
    if {$index % 2 == 0} {
      set x1 [expr {$strip_x0 - $channel}]
      set x0 [expr {max($west, $x1 - $lane_width)}]
    } else {
      set x0 [expr {$strip_x1 + $channel}]
      set x1 [expr {min($core_x1, $x0 + $lane_width)}]
    }
    region lane$lane $x0 [expr {$y1 - $lane_height}] $x1 $y1 [dict get $lanes $lane]
    incr index
  }
}
