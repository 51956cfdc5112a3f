# Plain flop and its scan twin. The synchroniser stays out of the chains.
set ::scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set ::scan_excluded {u_rst_sync.*}

proc scan_candidate {inst} {
  if {![dict exists $::scan_twins [[$inst getMaster] getName]]} {
    return 0
  }
  foreach pattern $::scan_excluded {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  return 1
}
