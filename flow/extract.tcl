set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# NAME FORMS
# The tree builder escapes the slashes in the names that it makes, the rest of the layout
# keeps them plain, and parasitics can be read in one form only, so every name is made plain.
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

# CUT RESISTANCE
# The technology LEF gives a resistance for Via1 alone. Every cut gets the worst-case figure
# per cut that sign-off extracts with, in ohms.
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}

# EXTRACTION
# One nominal extraction with the kit's rules. The slow corner is taken at maximum RC and the
# fast one at minimum RC, as 12% more and 12% less capacitance on every wire and coupling,
# which the capacitance unit of each corner's file carries. The flat names hold '/', so the
# files divide hierarchy by '|'.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set nominal $::env(SPEF_STEM)_nominal.spef
write_spef $nominal
foreach {corner scale} {typ 1 slow 1.12 fast 0.88} {
  exec sed -e "1,40s/^\\*C_UNIT .*/*C_UNIT $scale PF/" -e "1,40s/^\\*DIVIDER .*/*DIVIDER |/" \
    $nominal > $::env(SPEF_STEM)_$corner.spef
}
file delete $nominal
