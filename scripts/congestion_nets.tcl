# Nets through the overfull gcells of a global-route congestion report, sorted by the structure
# that drives them. A net driven by a buffer or inverter of a repair is traced back to the cell
# that the buffer serves.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

set report [open $::env(CONGESTION_REPORT)]
set gcells 0
set crossings {}
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr gcells
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      lappend crossings [string map {net: "" \\ ""} $source]
    }
  }
}
close $report
if {$gcells == 0} {
  puts "gcells 0"
  exit
}

proc origin {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list port [$net getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$net getSigType] eq "CLOCK" || ![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return [list $master [string map {\\ ""} [$inst getName]]]
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return [list $master [string map {\\ ""} [$inst getName]]]
    }
    set net $input
  }
  return [list repeater [$net getName]]
}

# STRUCTURES
set structures {
  {clock tree}                  {^CLOCK }
  {register-file storage bits}  {u_mrf/g_part\[[0-9]+\]\.value}
  {register-file read strobes}  {u_mrf/g_read\[[0-9]+\]\.strobe}
  {register-file permute strobes} {u_mrf/permute_strobe}
  {register-file other flops}   {^SIGNAL sg13g2_s?df\S* u_solver\.u_mrf/}
  {register-file logic}         {u_solver\.u_mrf/}
  {sweep scheduler}             {u_solver\.u_sched/}
  {rotator lanes}               {u_solver\.g_lane}
  {scan enable}                 {port scan_en}
}
set counts {}
foreach net_name $crossings {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "Error: net $net_name of the report is not in the layout"
    exit 1
  }
  set key "[$net getSigType] [join [origin $net]]"
  set kind other
  foreach {name pattern} $structures {
    if {[regexp $pattern $key]} {
      set kind $name
      break
    }
  }
  dict incr counts $kind
}
puts "gcells $gcells, net crossings [llength $crossings]"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "%-32s %5d %5.1f%%" $kind $count [expr {100.0 * $count / [llength $crossings]}]]
}
