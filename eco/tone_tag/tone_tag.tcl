# TONE TAG ECO
# Release 1.1 on the routed layout of release 1.0, in metal only. A tone word with a nonzero
# tag in header bits [7:4] must decode as a bad word. The tone decode gate of the word
# decoder is found by query, one group of spare gates computes the tag and joins it to the
# gate's channel input, and only the nets whose pins changed are routed.
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set cells_before [llength [$block getInsts]]

proc location {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc fail {message} {
  utl::error FLW 960 $message
}

# HEADER REGISTERS
# The skid buffer's head register holds the header of the word being decoded. The database
# keeps the brackets of bus names escaped.
set header {}
foreach inst [$block getInsts] {
  if {[regexp {^u_pkt_dec/head_header\\?\[([0-9])\\?\]} [$inst getName] -> bit]
      && [[$inst getMaster] isSequential]} {
    dict set header $bit [[$inst findITerm Q] getNet]
  }
}
foreach bit {0 1 4 5 6 7} {
  if {![dict exists $header $bit]} {
    fail "no head_header\[$bit\] register in u_pkt_dec"
  }
}

# TONE DECODE GATE
# A tone is kind 0 with a channel up to 71, which synthesis built as one three-input NOR of
# both kind bits and a channel-bad signal. It is the only gate that reads both kind bits
# straight from the registers.
set kind_loads {}
foreach bit {0 1} {
  foreach iterm [[dict get $header $bit] getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend kind_loads [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }
  }
}
set decode {}
dict for {name pins} $kind_loads {
  if {[llength $pins] == 2} {
    lappend decode [$block findInst $name]
  }
}
if {[llength $decode] != 1} {
  fail "expected one gate on both kind bits, found [llength $decode]"
}
set decode [lindex $decode 0]
if {[[$decode getMaster] getName] ne "sg13g2_nor3_1"} {
  fail "[$decode getName] is a [[$decode getMaster] getName], not a three-input NOR"
}
set channel_pin {}
foreach iterm [$decode getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ni [list [dict get $header 0] [dict get $header 1]]} {
    set channel_pin $iterm
  }
}
set channel_net [$channel_pin getNet]

# The channel input must depend on the channel field head_data[54:48] alone. A channel above
# 71 (binary 1000111) has bit 6 set and one of bits 5 to 3, so it reads bits 54 to 51.
set sources {}
set frontier [list $channel_net]
set visited {}
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    fail "net [$net getName] in the channel cone has no driver"
  }
  set inst [$driver getInst]
  if {[regexp {^u_pkt_dec/head_data\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
    dict set sources $bit 1
    continue
  }
  if {[[$inst getMaster] isSequential] || [dict size $visited] > 40} {
    fail "the channel input of [$decode getName] reaches [$inst getName]"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend frontier [$iterm getNet]
    }
  }
}
if {[lsort -integer [dict keys $sources]] ne {51 52 53 54}} {
  fail "the channel input of [$decode getName] reads head_data bits [lsort -integer [dict keys $sources]]"
}
utl::info FLW 961 "Tone decode gate [$decode getName] at [location $channel_pin], channel input [$channel_net getName] from head_data\[54:51\] over [dict size $visited] nets."

# SPARE GROUP
# The six gates of one group: the tag is NOR(bits 4, 5) NAND NOR(bits 6, 7), and the new
# channel input is NAND(NOT channel_bad, NOT tag), that is channel_bad OR tag. The group
# with the least wire to the pins that it joins is taken, by the sum of distances from the
# group's middle to each of them.
set roles {
  nor2_0  {A h4 B h5 Y low45}
  nor2_1  {A h6 B h7 Y low67}
  nand2_0 {A low45 B low67 Y tagged}
  inv_0   {A tagged Y untagged}
  inv_1   {A channel_bad Y channel_ok}
  nand2_1 {A channel_ok B untagged Y not_tone}
}
set joined [list [[[dict get $header 4] getFirstOutput] getInst] [[[dict get $header 5] getFirstOutput] getInst] \
  [[[dict get $header 6] getFirstOutput] getInst] [[[dict get $header 7] getFirstOutput] getInst] \
  [[$channel_net getFirstOutput] getInst] $decode]
set choices {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(c[0-9]+r[0-9]+)_nor2_0$} [$inst getName] -> tile]} {
    continue
  }
  set free 1
  set xs 0
  set ys 0
  foreach kind [dict keys $roles] {
    set spare [$block findInst spare_${tile}_$kind]
    if {$spare eq "NULL"} {
      set free 0
      break
    }
    foreach iterm [$spare getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
      if {[$iterm isInputSignal] && ![string match spare_${tile}_* [[$iterm getNet] getName]]} {
        set free 0
      }
    }
    lassign [location [lindex [$spare getITerms] 0]] x y
    incr xs $x
    incr ys $y
  }
  if {!$free} {
    continue
  }
  set xm [expr {$xs / 6}]
  set ym [expr {$ys / 6}]
  set wire 0
  foreach other $joined {
    set box [$other getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr wire [expr {abs($x - $xm) + abs($y - $ym)}]
  }
  lappend choices [list $wire $tile $xm $ym]
}
if {![llength $choices]} {
  fail "no free group of spare gates"
}
set choices [lsort -integer -index 0 $choices]
foreach choice [lrange $choices 0 2] {
  lassign $choice wire tile xm ym
  utl::info FLW 962 [format "Spare group %s at (%.1f, %.1f) um: %.1f um to the six pins that it joins" \
    $tile [expr {double($xm) / $dbu}] [expr {double($ym) / $dbu}] [expr {double($wire) / $dbu}]]
}
lassign [lindex $choices 0] wire tile

# NETS BEFORE
# The nets that lose or change pins are routed anew. The tag bits keep their wire and get a
# branch to the new load.
set low [$block findNet spare_${tile}_low]
set high [$block findNet spare_${tile}_high]
set rerouted [list $channel_net $low $high]
set branched [list [dict get $header 4] [dict get $header 5] [dict get $header 6] [dict get $header 7]]

proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set itr [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  odb::dbWireShapeItr_begin $itr $wire
  while {[odb::dbWireShapeItr_next $itr $shape]} {
    if {[odb::dbShape_isVia $shape]} {
      set via [odb::dbShape_getTechVia $shape]
      if {$via eq "NULL"} {
        set via [odb::dbShape_getVia $shape]
      }
      lassign [odb::dbShape_getViaXY $shape] x y
      foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
    } else {
      set box [odb::dbShape_getBox $shape]
      lappend shapes [list [[odb::dbShape_getTechLayer $shape] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  odb::delete_dbWireShapeItr $itr
  odb::delete_dbShape $shape
  return [lsort $shapes]
}

set shapes_before {}
foreach net [concat $rerouted $branched] {
  dict set shapes_before [$net getName] [net_shapes $net]
}

# EDIT
# dont_touch is cleared on the taken spares and on their tie nets, without which the
# database refuses to move their pins.
set nets [dict create h4 [dict get $header 4] h5 [dict get $header 5] h6 [dict get $header 6] \
  h7 [dict get $header 7] channel_bad $channel_net]
foreach name {low45 low67 tagged untagged channel_ok not_tone} {
  set net [odb::dbNet_create $block tone_tag_$name]
  $net setSigType SIGNAL
  dict set nets $name $net
}
$low setDoNotTouch 0
$high setDoNotTouch 0
set taken {}
dict for {kind pins} $roles {
  set spare [$block findInst spare_${tile}_$kind]
  $spare setDoNotTouch 0
  foreach {pin role} $pins {
    set iterm [$spare findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect [dict get $nets $role]
  }
  lappend taken $spare
}
$channel_pin disconnect
$channel_pin connect [dict get $nets not_tone]
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach spare $taken {
  utl::info FLW 963 [format "%s (%s) at (%.2f, %.2f) um: %s" [$spare getName] [[$spare getMaster] getName] \
    {*}[lmap c [$spare getLocation] {expr {double($c) / $dbu}}] \
    [join [lmap iterm [$spare getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      string cat [[$iterm getMTerm] getName] = [[$iterm getNet] getName]
    }]]]
}
set touched [concat $rerouted $branched [lmap name {low45 low67 tagged untagged channel_ok not_tone} {dict get $nets $name}]]

# HELD NETS
# Every other routed net becomes a special net for the router, with its shapes as special
# wires, so that it is an obstacle and cannot be moved. Its own wire is detached and put back
# unchanged afterwards.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || $net in $touched} {
    continue
  }
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  odb::dbWireShapeItr_begin $itr $wire
  while {[odb::dbWireShapeItr_next $itr $shape]} {
    if {[odb::dbShape_isVia $shape]} {
      lassign [odb::dbShape_getViaXY $shape] x y
      set via [odb::dbShape_getTechVia $shape]
      if {$via eq "NULL"} {
        odb::dbSBox_create $swire [odb::dbShape_getVia $shape] $x $y NONE
      } else {
        odb::dbSBox_create $swire $via $x $y NONE
      }
    } else {
      set box [odb::dbShape_getBox $shape]
      odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::delete_dbWireShapeItr $itr
  odb::delete_dbShape $shape
  odb::dbWire_detach $wire
  $net setSpecial
  lappend held [list $net $wire]
}
utl::info FLW 964 "[llength $held] nets held as obstacles, [llength $touched] nets to route."

# ROUTE
# The new wire keeps to Metal2 and Metal3, so that the upper masks stay as they are. A tag
# bit with wire above Metal3 gets no layer range, because the router would route it anew.
# Antenna misses are cured by metal alone, because a diode or a repeater is a base-layer
# change.
set held_layers [dict create]
foreach net $touched {
  foreach shape [expr {[dict exists $shapes_before [$net getName]] ? [dict get $shapes_before [$net getName]] : {}}] {
    if {[lindex $shape 0] in {Metal4 Metal5 Via3 Via4}} {
      dict set held_layers [$net getName] 1
    }
  }
}
set_net_routing -layers Metal2-Metal3 [lmap net $touched {
  if {$net in $branched && [dict exists $held_layers [$net getName]]} continue
  $net getName
}]
global_route -critical_nets_percentage 0 -verbose
detailed_route -output_drc $reports/6_0_tone_tag_drc.rpt -bridge_antennas -no_timing -verbose 1

# RELEASE
foreach pair $held {
  lassign $pair net wire
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  odb::dbWire_attach $wire $net
}
foreach net [concat $low $high] {
  $net setDoNotTouch 1
}
foreach spare $taken {
  $spare setDoNotTouch 1
}

# CHECKS
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
  fail "the cell count changed from $cells_before to $cells_after"
}
set changed_layers {}
foreach net $touched {
  set before [expr {[dict exists $shapes_before [$net getName]] ? [dict get $shapes_before [$net getName]] : {}}]
  set after [net_shapes $net]
  set layers {}
  foreach shape [concat $before $after] {
    dict set layers [lindex $shape 0] 1
  }
  foreach layer [dict keys $layers] {
    set b [lsearch -all -inline -index 0 $before $layer]
    set a [lsearch -all -inline -index 0 $after $layer]
    if {$a ne $b} {
      dict lappend changed_layers $layer [$net getName]
    }
  }
  set lengths {}
  foreach shapes [list $before $after] {
    set length 0
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {[string match Metal* $layer]} {
        incr length [expr {max($x1 - $x0, $y1 - $y0)}]
      }
    }
    lappend lengths [expr {double($length) / $dbu}]
  }
  utl::info FLW 965 [format "Net %s: %d shapes and %.1f um of metal before, %d and %.1f um after" \
    [$net getName] [llength $before] [lindex $lengths 0] [llength $after] [lindex $lengths 1]]
}
dict for {layer names} $changed_layers {
  utl::info FLW 966 "Mask $layer changed, on [llength $names] nets: [join $names]"
}

# A tag bit keeps the metal that it had: each old shape must lie under the new shapes of
# its layer, which can split or lengthen a segment where the branch joins.
proc uncovered {shape shapes} {
  set pieces [list [lrange $shape 1 end]]
  foreach other [lsearch -all -inline -index 0 $shapes [lindex $shape 0]] {
    lassign [lrange $other 1 end] ox0 oy0 ox1 oy1
    set left {}
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$ox0 >= $x1 || $ox1 <= $x0 || $oy0 >= $y1 || $oy1 <= $y0} {
        lappend left $piece
        continue
      }
      if {$oy0 > $y0} { lappend left [list $x0 $y0 $x1 $oy0] }
      if {$oy1 < $y1} { lappend left [list $x0 $oy1 $x1 $y1] }
      set ym0 [expr {max($y0, $oy0)}]
      set ym1 [expr {min($y1, $oy1)}]
      if {$ox0 > $x0} { lappend left [list $x0 $ym0 $ox0 $ym1] }
      if {$ox1 < $x1} { lappend left [list $ox1 $ym0 $x1 $ym1] }
    }
    set pieces $left
  }
  return $pieces
}
foreach net $branched {
  set after [net_shapes $net]
  set lost 0
  foreach shape [dict get $shapes_before [$net getName]] {
    if {[lsearch -exact $after $shape] < 0} {
      set pieces [uncovered $shape $after]
      if {[llength $pieces]} {
        utl::warn FLW 967 "[$net getName]: $shape is no longer covered: $pieces"
        incr lost
      }
    }
  }
  if {$lost} {
    fail "[$net getName] lost $lost of its shapes"
  }
}
if {[check_wiring] != 0} {
  fail "the wiring has opens or dead ends"
}

write_db $::env(ECO_RESULT_DB)
