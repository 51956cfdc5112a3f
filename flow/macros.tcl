set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set halo $::env(SRAM_HALO)
set channel $::env(SRAM_CHANNEL)
set passage $::env(SRAM_PASSAGE)
set spacing $::env(SRAM_SPACING)
set row_height 3.78
set site_width 0.48

# SRAMS BY WRAPPER
# Every block instance must be one of the ten SRAM wrappers' macros, with the master its wrapper calls for.
set wanted {
  u_raw0 RM_IHPSG13_1P_256x64_c2_bm_bist u_raw1 RM_IHPSG13_1P_256x64_c2_bm_bist
  u_raw2 RM_IHPSG13_1P_256x64_c2_bm_bist u_raw3 RM_IHPSG13_1P_256x64_c2_bm_bist
  u_prod0 RM_IHPSG13_1P_256x32_c2_bm_bist u_prod1 RM_IHPSG13_1P_256x32_c2_bm_bist
  u_prod2 RM_IHPSG13_1P_256x32_c2_bm_bist u_prod3 RM_IHPSG13_1P_256x32_c2_bm_bist
  u_cal0 RM_IHPSG13_1P_256x32_c2_bm_bist u_cal1 RM_IHPSG13_1P_256x32_c2_bm_bist
}
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(u_[a-z]+[0-9])[./]u_mem$} $name -> wrapper] || ![dict exists $wanted $wrapper]} {
    utl::error FLW 901 "Macro $name belongs to no SRAM wrapper of the floorplan."
  }
  if {[[$inst getMaster] getName] ne [dict get $wanted $wrapper]} {
    utl::error FLW 902 "Macro $name is a [[$inst getMaster] getName]."
  }
  dict set srams $wrapper $inst
}
if {[dict size $srams] != [dict size $wanted]} {
  utl::error FLW 903 "Found [dict size $srams] of the ten SRAMs: [dict keys $srams]."
}

# ROWS
# Rows 1 and 2 face each other across the raw channel, rows 3 and 4 across the product channel.
# Rows 2 and 3 stand back to back, and only their halos lie between them. Each calibration
# SRAM stands between the product SRAMs of its two paths, so that the phasor read, the
# multipliers and the product writes meet in the middle of the product channel.
set rows {
  {R0 {u_raw0 u_raw1}}
  {MX {u_raw2 u_raw3}}
  {R0 {u_prod0 u_cal0 u_prod1}}
  {MX {u_prod2 u_cal1 u_prod3}}
}
set gaps [list 0 $channel [expr {2 * $halo}] $channel]

proc macro_width {inst} {
  expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# CORRIDOR AND PASSAGE
# A raw row is nearly as wide as the core, so the raw rows stand against the east core edge and
# the free width lies west of them as one corridor. The product rows start at the same x, so
# the corridor runs straight through all four rows, and their last SRAM stands against the east
# edge with a passage west of it. The SRAM rows block Metal1 to Metal4, so the corridor and the
# passage carry every signal between the channels and the rest of the core.
set raw_row [lindex $rows 0 1]
set x [expr {floor(($core_x1 - [macro_width [dict get $srams [lindex $raw_row end]]]) / $site_width) * $site_width}]
foreach name [lreverse [lrange $raw_row 0 end-1]] {
  set x [expr {floor(($x - $spacing - [macro_width [dict get $srams $name]]) / $site_width) * $site_width}]
}
set west $x
set corridor [expr {$west - $core_x0}]
if {$corridor < $::env(SRAM_CORRIDOR)} {
  utl::error FLW 905 [format "The raw rows leave a west corridor of %.1f um, less than %s um, so the core must be at least %.2f um wide." \
    $corridor $::env(SRAM_CORRIDOR) [expr {$core_x1 - $west + $::env(SRAM_CORRIDOR)}]]
}

set places {}
foreach row $rows {
  set names [lindex $row 1]
  set x $west
  foreach name $names {
    set width [macro_width [dict get $srams $name]]
    if {$name eq [lindex $names end]} {
      set last [expr {floor(($core_x1 - $width) / $site_width) * $site_width}]
      set room [expr {$last - $x + $spacing}]
      if {[llength $names] > 2 && $room < $passage} {
        utl::error FLW 904 [format "Row of %s leaves a passage of %.1f um, less than %s um." $names $room $passage]
      }
      set x $last
    }
    dict set places $name $x
    set x [expr {ceil(($x + $width + $spacing) / $site_width) * $site_width}]
  }
}
utl::info FLW 906 [format "SRAM rows from x = %.2f um: west corridor %.1f um, passage %.1f um in the product rows." \
  $west $corridor $room]

set top $core_y1
foreach row $rows gap $gaps {
  lassign $row orient names
  set height [expr {double([[[dict get $srams [lindex $names 0]] getMaster] getHeight]) / $dbu}]
  set y [expr {$top - $gap - $height}]
  set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height) * $row_height}]
  foreach name $names {
    set inst [dict get $srams $name]
    set x [dict get $places $name]
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
    $inst setPlacementStatus FIRM
    puts [format "SRAM %-8s %s at %.2f %.2f" $name $orient $x $y]
  }
  set top $y
}
