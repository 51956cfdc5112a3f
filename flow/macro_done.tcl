# The flow runs its macro placer even with every SRAM fixed, and that placer leaves soft
# blockages over whole pin channels. They are removed, so the read registers and the channel
# logic can sit at the SRAM pins. The halos stay as cut rows.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [$blockage getInstance] ne "NULL"} {
    odb::dbBlockage_destroy $blockage
  }
}

source [file join [file dirname [info script]] pins.tcl]
