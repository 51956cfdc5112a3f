set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# MARKS
# The spare gates that the ECO took, the nets that it routed and the cells of the logic that
# they join, each set in a colour of its own, over the cells without any other wire.
foreach pattern $::env(IMAGE_CELLS) {
  select -type Inst -name $pattern -highlight 0
}
foreach pattern $::env(IMAGE_NETS) {
  select -type Net -name $pattern -highlight 1
}
foreach pattern $::env(IMAGE_LOGIC) {
  select -type Inst -name $pattern -highlight 2
}
save_image -area $::env(IMAGE_AREA) -width 1000 -display_option {Nets/Power false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Ground false} $::env(IMAGE)
exit
